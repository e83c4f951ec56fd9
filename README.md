# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**Sign-off: not signed off on the current RTL.** The RTL was corrected after release 1.4: the lane
term is 21 bits wide, an APB write to an entering slot stands, and a reset's assertion reaches
another domain only as a synchronized level. Its layout R16 (commit d88373b, R15's route with the
ECO stage of d88373b, runs/release_1_5.rst) gives **SIGNOFF PASS, 28 passed (S17)**, and the
four-state check, the reset domain check, the scan shift simulation and the floorplan check pass.
make check-clocks misses one item: the clk_dsp port registers reach 3.563 ns against the 3.0 to
3.5 ns window, which stands in signoff/pending. R16 is therefore not a release, and it is not one
make signoff from a clean clone.

Release 1.4 (run R12, commit 952315f, S16: SIGNOFF PASS, every project check passing,
runs/release_1_4.rst) remains the last release. Its hand-off carries release 1.4's RTL, without
the corrections above.

The picture is R16's final database.

![Routed layout](runs/routed.png)

## Targets

Figures are from the release run R12 and its sign-off S16, and from run R16 of the current RTL and
its sign-off S17, with the project's scripts run by the
same `make signoff` (runs/release_1_4.rst, runs/release_1_5.rst). Figures that rest on the SRAM's typical-only Liberty,
scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Release 1.4 (R12, S16) | Current RTL (R16, S17) |
|---|---|---|---|
| Throughput, cycles per symbol | at most 10 (TAPS) | 10 | 10 |
| Adaptation delay, cycles | at most 6 x TAPS (60) | 30 | 30 |
| Standard cells | 100,000 ceiling, sign-off bar 1.5 times | 93,869 after flow synthesis, 104,787 placed with taps and diodes | 94,597 after flow synthesis, 105,890 placed |
| Starting utilization | 46% | 46.44% at the floorplan, 49.42% routed | 46.40% at the floorplan, 49.39% routed |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | func +0.348 ns, shift +8.406 ns, TNS 0 | func +0.074 ns, shift +6.042 ns, TNS 0 |
| Hold at ss and ff | met | func and shift +0.232 ns at ss; func +0.064 and shift +0.054 ns at ff | func +0.214 and shift +0.342 ns at ss; func +0.046 and shift +0.037 ns at ff |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 3.170 to 3.461 ns, clk_afe 3.209 to 3.372, pclk 3.187 to 3.358 | **clk_dsp 3.273 to 3.563 ns (missed)**, clk_afe 3.191 to 3.292, pclk 3.191 to 3.370 |
| Skew at port and pass-through flops | at most 0.6 ns, latest minus earliest | clk_dsp 0.291 ns, clk_afe 0.163, pclk 0.171 at ss; at most 0.096 at ff | clk_dsp 0.290 ns, clk_afe 0.101, pclk 0.179 at ss; at most 0.107 at ff |
| Skew of all unscheduled flops with them | at most 0.6 ns, latest minus earliest | clk_dsp 0.493 ns, clk_afe 0.236, pclk 0.210 at ss; at most 0.180 at ff | clk_dsp 0.493 ns, clk_afe 0.208, pclk 0.221 at ss; at most 0.158 at ff |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | lane_products +0.246 ns at ss and +0.107 at ff against +0.20, SRAM groups -0.043 to +0.190 against 0; latest sink 3.709 ns | lane_products +0.259 ns at ss and +0.107 at ff, SRAM groups -0.098 to +0.096; latest sink 3.834 ns |
| SRAM clocked with its captures | within 0.3 ns | 0.126 to 0.190 ns at ss (u_delay0 0.171, u_lms_v 0.190), at most 0.074 at ff | 0.061 to 0.183 ns at ss, at most 0.082 at ff |
| Hold buffers | under 8% of standard-cell area | 0.14% | 0.19% |
| Static IR drop | 3% per rail | 0.35% (6.38 mV), worst rail, at the workload's power (111.6 mW) | 0.33% (5.94 mV) at 110.7 mW |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | clean |
| Antennas | clean | clean | clean |
| Clock-pin slew at typical | at most 150 ps | 140.0 ps, no pin over | 137.5 ps |
| Slew and capacitance | Liberty and SDC limits | clean; worst slew 0.971 ns at place24867/A, off the framer bus; worst framer bus slew 0.504 ns (aim 0.8) | clean; worst slew 0.911 ns at ANTENNA_39/DIODE; worst framer bus slew 0.500 ns over 1,206 load pins, none above 0.6 ns (own script on S17's slow parasitics, walking through buffers and hold delay cells; a walk through buffers alone stops at the hold delay cells and saw only 303 pins) |

## Release history

| Release | Commit | Run | Sign-off | Verdict |
|---|---|---|---|---|
| 1.0, first issue | fef1d40 | R4 | S6 | SIGNOFF OPEN, 25 passed (antenna, clocks, electrical open); superseded by R5 |
| 1.0 | 610fe96 | R5 | S8 | SIGNOFF OPEN, 26 passed (clocks, electrical open) |
| 1.1 | f99810e | R6 | S10 | SIGNOFF OPEN, 27 passed (clocks open) |
| 1.2 | 8c76b0f | R7 | S12 | SIGNOFF PASS, 28 passed; clock check misses skew (0.633 ns) and u_lms_v (0.483 ns) |
| not released | 241cc61 | R8 | S13 | failed only on its pending clocks row; clock check misses two windows |
| not released | 494b73c | R9 | none | stopped in global routing (RSZ-3006) |
| 1.3 | 5836a29 | R10 | S14 | SIGNOFF PASS, 28 passed; clock check misses skew (0.749 ns) and u_delay0 (0.394 ns) |
| not released | 4b52d39 | R11 | S15 | stopped by the ECO stage's comparison (0.2 ps across a rounding boundary); S15 on its ECO result, completed by hand, SIGNOFF PASS |
| 1.4 | 952315f | R12 | S16 | SIGNOFF PASS, 28 passed; every project check passes |
| not released | cfed9db | R13 | none | stopped in global routing (GRT-0116, 74 overflow along the north SRAMs) |
| not released | 37fa01e | R14 | on its own database | SIGNOFF FAIL, 27 passed (13 bench runs); pclk window missed |
| not released | 72f7148 | R15 | on its own database | func setup -0.032 ns after the ECO stage; clk_dsp window missed |
| not released | d88373b | R16 (R15's route) | S17 | SIGNOFF PASS, 28 passed; clk_dsp window missed (signoff/pending) |
| not released | f9cb66b | R18 (R15's route) | none | stopped by the ECO comparison (func ff setup 5.092 to 5.084 ns) after a root-pad edit fitted the clk_dsp window; the edit was taken out of main again |

The first sign-off of R5, R6 and R7 (S7, S9 and S11) failed only on a pending row with nothing left
under it. The table gives the sign-off that followed on the same database once that row was gone.

## Using it

You need the tools of this machine: Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), KLayout, Magic, Netgen, Python 3 with NumPy, ImageMagick, the
sky130A kit in $PDK_ROOT, and the `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks, the reset domain check, the ECO comparison's fault cases, then the flow through global placement with the flow, floorplan and early sign-off checks |
| `tb/run_bench.sh` | Builds the testbench with Verilator and runs its twelve runs |
| `tests/fourstate/run.sh` | Four-state Icarus check that no control output is unknown after reset |
| `tests/reset_domains/run.sh` | Lists every register whose logic takes a register that another reset clears at once (a reset assertion crossing unsynchronized), after checking that a bad case fails |
| `tests/scan_shift/run.sh [DB]` | Traces the eight scan chains and shifts a pattern through each |
| `python3 -m model.make_cases` | Writes the bench cases in tests/cases from the reference model |
| `python3 -m model.selftest` | Checks the model's number formats and convergence |
| `make views synth floorplan place cts route eco gds` | The flow stage by stage, each redone when its inputs' content changes. `eco` extracts the routed database at both corners as sign-off does, corrects the clock residuals at the leaves, repairs slew, capacitance and hold, routes only what it changed, in two rounds, and fails on a clock set that it cannot bring inside its limit or on a WNS in either sign-off mode that goes lower and ends under 0.45 ns for setup or 0.10 ns for hold (tests/cases/eco) (`ECO_THREADS`, and `ECO_HOLD_MARGIN` in ns, `ECO_SLEW_MARGIN` and `ECO_CAP_MARGIN` in percent, all 0 by default, and `ECO_SETUP_MARGIN`, the setup slack at ss that its repair aims at when the route missed it, 0.15 ns by default) |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command in both modes and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff` | Hand-off views in build/handoff from the final database and the parasitics of the last `make signoff`: GDS, LEF, netlists, SPEF per corner, an SDC per mode and a Liberty model per mode and corner, each checked as it is read at the top level |
| `make check-clocks` | Insertion, skew, scheduled offsets, hold-buffer area and utilization (signoff/scripts) |
| `make picture` | The layout picture runs/routed.png from the final database |
| `make early`, `make check-floorplan` | Early sign-off and the floorplan check on the placed database |
| `scripts/trial_synth.sh TAPS` | Trial cell count at one TAPS value |

`make` keeps its results under build/, which you can point at another disk with a symbolic link.

## Documents

- doc/specification.rst: the specification, with the frame schedule, number formats, floorplan,
  clock tree and skew schedule
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/integration.rst: integration notes for the top level: clocks and insertion, pins and budgets,
  resets, scan, power and IR drop, hand-off files
- doc/design_review.rst: the review of the plan and the tests that cover each finding
- runs/README.rst: the table of runs and their records
- tb/README.rst, model/README.rst: the testbench and the reference model

## Closed and open

| Item | State |
|---|---|
| Specification, interface description, review table, integration notes | Written, and amended for the corrected RTL (four-phase handshakes, reset levels, entering-slot writes, the statements that the design did not bear out). The integration notes give release 1.4's figures (make handoff on R12), since the current RTL is not released |
| Reference model and bench cases | Bit-exact with the RTL on twelve bench runs, among them extremes (full-scale lane products) and entering (APB writes to the entering slot after a tracker shift) |
| RTL at full size | Complete at TAPS = 10 (doc/specification.rst, Sizing). Corrected after release 1.4: 21-bit lane terms (bench run extremes), APB writes to an entering slot stand (bench run entering), reset assertions reach other domains only as synchronized levels (reset domain check), each test failing on release 1.4's RTL and passing now |
| Sign-off lock, design, size, bench, coverage, mutants | Pass. Coverage 99.72% of lines and 98.72% of branches; mutants 30 of 30 and 18 of 20 in control, the survivors (snapshot_ack and core_ready never reset) explained in tb/README.rst |
| Reset assertion crossings | The reset domain check (tests/reset_domains) reported 67 registers (291 bits) on release 1.4's RTL and reports none now: every flop is cleared at once only by its own domain's reset, other resets arrive as synchronized levels, and the APB handshakes are four-phase with held data unreset. The check does not judge the 2,767 flops without an asynchronous reset, and the ordering of a reset against the three-stage FIFO synchronizers rests on reasoning (specification, Resets), not on a simulation |
| Four-state check | Pass (tests/fourstate, R12 and R16) |
| Scan chains and shift mode | Eight chains, 257 to 921 flops, every scan port buffered. The scan shift simulation passes on R12 and R16. Shift holds scan_en and test_mode at 1 (design review R8) |
| Clock tree and skew schedule | The project's own tree in quarters (runs/clock_tree_quarters.rst) with clkbuf_16 side by side on heavy stages (runs/clock_stages.rst), far bottom parts at their own centre and loads that count the way round a macro (runs/clock_calibration.rst); trimmed root padding; each SRAM clock pin has a sized buffer that is a leaf of the tree, balanced a second time on a trial global route. After routing, the ECO stage's clock ECO corrects the residuals at the leaves on its own extraction (runs/clock_eco.rst). In R12 every item of make check-clocks passes at ss and ff with S16's parasitics: clk_dsp skew of all unscheduled flops 0.493 ns (R10 0.749), u_delay0 group 0.171 ns (R10 0.394), all SRAM groups at most 0.190 ns. Open: the clk_dsp port window reached 3.461 ns in R12, 0.039 ns inside the limit, and 3.563 ns in R16, outside it (signoff/pending), with the same latest registers u_axis.slots[3][*]. The tree stage's pad trim lands up to 0.06 ns past its target (R14 pclk, R15 clk_dsp), and the clock ECO has no edit for port registers. Skew is measured as the requirements state it, latest minus earliest (runs/clock_measure.rst) |
| Output pins | Every output pin but scan_out is driven by a buf_8 beside it (runs/clock_calibration.rst), and the framer bus gets 197 buf_8 repeaters in the framer channel before global routing, no segment over 790 um (doc/specification.rst, Floorplan). Worst framer bus slew 0.504 ns at ss in R12 against 0.962 ns in R10 (own script on S16's parasitics, 1,093 load pins, none above 0.6 ns); the pass-through budgets hold (+3.20 and +3.36 ns) |
| SRAM pins, antennas, electrical | Buffers at the SRAM inputs and far outputs before global routing, and a repair with a 30% slew margin after the diodes (runs/sram_pins.rst): antennas, slew and capacitance pass (S16). The worst slew of the design, 0.971 ns against 1.0, was at place24867/A in R12 (a margin of 0.029 ns); in R16 it is 0.911 ns at ANTENNA_39/DIODE |
| Routing, GDS | Done (R12, R16): no DRC, no overflow, no antenna net. R13 overflowed along the north SRAMs until the SRAM rows were snapped away from the core edge |
| Full sign-off in both modes | S16 on R12: SIGNOFF PASS, 28 checks passed (runs/release_1_4.rst). `signoff run --release` on R12: SIGNOFF PASS, 29 passed. S17 on R16 (current RTL): SIGNOFF PASS, 28 passed; `signoff run --release` was not run on R16, because check_clocks is pending |
| ECO stage after routing | In make (flow/eco.tcl, flow/clock_eco.tcl, flow/eco.mk). It extracts each corner as sign-off does and equals sign-off's figures on R10 in all eight (E10, runs/eco.rst). Its clock ECO corrects the clock residuals at the leaves in two rounds (runs/clock_eco.rst): on R10's routed database (E14) the clk_dsp spread went from 0.749 to 0.514 ns and the u_delay0 group from 0.394 to 0.185 ns, with every clock item passing at ss and ff, func setup from +0.325 to +0.414 ns and no WNS lower. In the release run R12 it made ten edits in round 1 and two in round 2, brought u_lms_v from 0.317 to 0.190 ns, and no WNS went lower (runs/release_1_4.rst). The fault case in tests/cases/clock_eco (an SRAM pin behind two delay cells) stops the stage and names the group (E12). Since d88373b it repairs setup at ss to at least ECO_SETUP_MARGIN: on R15's route (R16) func setup went from -0.071 to +0.074 ns, where the earlier aim of 15 ps above the route's own figure left R15 at -0.032 ns |
| Repeatability | Every stage of R7 rerun from R7's own inputs at 8 threads, from another path, gives R7's database byte for byte, and sign-off's 12 slack figures equal R7's. Only access-point lists inside the global-route database differ between runs, and detailed routing ignores them (runs/repeatability.rst). The other clean build of R7's flow (15 cells fewer) could not be compared stage by stage, since its files are not on this machine |
| Hand-off views | make handoff built and checked on R12 with S16's parasitics (doc/integration.rst). Not built on R16, which is not released |
| Outline | R12: die 2305.98 x 1735.36 um (4,001,705 um2, aspect 1.3288). Current RTL (R16): die 2308.74 x 1738.08 um (4,012,775 um2, aspect 1.3283), core 2288.50 x 1716.32 um; the locked goals pass |

CI runs `make test` (about 15 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, the reset domain check, then the flow through global placement with the flow,
early and floorplan checks.

Figures in this file come from release run R12 (`make signoff` from commit 952315f) and its
sign-off S16, and for the current RTL from run R16 (commit d88373b, R15's route) and its sign-off
S17 (runs/release_1_5.rst).
