# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**Sign-off: SIGNOFF PASS (S16 on release run R12).** Release 1.4 is the layout of run R12, built by
one `make signoff THREADS=11 CLOCK_THREADS=6` from a clean checkout of commit 952315f with an empty
build folder (runs/release_1_4.rst). Setup and hold are met in both modes at every corner, and
clock-pin slew, DRC, LVS, antennas, slew, capacitance, IR drop, crossings and equivalence pass. The
project's own checks pass too, make check-clocks at both corners included, so nothing is pending
and `signoff run --release` gave SIGNOFF PASS with 29 checks passed.

The release commit's flow is main's. Main adds only records and documents to it.

![Routed layout](runs/routed.png)

## Targets

Figures are from the release run R12 and its sign-off S16, with the project's scripts run by the
same `make signoff` (runs/release_1_4.rst). Figures that rest on the SRAM's typical-only Liberty,
scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Measured (R12) |
|---|---|---|
| Throughput, cycles per symbol | at most 10 (TAPS) | 10 |
| Adaptation delay, cycles | at most 6 x TAPS (60) | 30 |
| Standard cells | 100,000 ceiling, sign-off bar 1.5 times | 93,869 after flow synthesis, 104,787 placed with taps and diodes |
| Starting utilization | 46% | 46.44% at the floorplan, 49.42% routed |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | func +0.348 ns, shift +8.406 ns, TNS 0 |
| Hold at ss and ff | met | func and shift +0.232 ns at ss; func +0.064 and shift +0.054 ns at ff |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 3.170 to 3.461 ns, clk_afe 3.209 to 3.372, pclk 3.187 to 3.358 |
| Skew at port and pass-through flops | at most 0.6 ns, latest minus earliest | clk_dsp 0.291 ns, clk_afe 0.163, pclk 0.171 at ss; at most 0.096 at ff |
| Skew of all unscheduled flops with them | at most 0.6 ns, latest minus earliest | clk_dsp 0.493 ns, clk_afe 0.236, pclk 0.210 at ss; at most 0.180 at ff |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | lane_products +0.246 ns at ss and +0.107 at ff against +0.20, SRAM groups -0.043 to +0.190 against 0; latest sink 3.709 ns |
| SRAM clocked with its captures | within 0.3 ns | 0.126 to 0.190 ns at ss (u_delay0 0.171, u_lms_v 0.190), at most 0.074 at ff |
| Hold buffers | under 8% of standard-cell area | 0.14% |
| Static IR drop | 3% per rail | 0.35% (6.38 mV), worst rail, at the workload's power (111.6 mW) |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) |
| Antennas | clean | clean |
| Clock-pin slew at typical | at most 150 ps | 140.0 ps, no pin over |
| Slew and capacitance | Liberty and SDC limits | clean; worst slew 0.971 ns at place24867/A, off the framer bus; worst framer bus slew 0.504 ns (aim 0.8) |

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

The first sign-off of R5, R6 and R7 (S7, S9 and S11) failed only on a pending row with nothing left
under it. The table gives the sign-off that followed on the same database once that row was gone.

## Using it

You need the tools of this machine: Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), KLayout, Magic, Netgen, Python 3 with NumPy, ImageMagick, the
sky130A kit in $PDK_ROOT, and the `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks, then the flow through global placement with the flow, floorplan and early sign-off checks |
| `tb/run_bench.sh` | Builds the testbench with Verilator and runs its twelve runs |
| `tests/fourstate/run.sh` | Four-state Icarus check that no control output is unknown after reset |
| `tests/scan_shift/run.sh [DB]` | Traces the eight scan chains and shifts a pattern through each |
| `python3 -m model.make_cases` | Writes the bench cases in tests/cases from the reference model |
| `python3 -m model.selftest` | Checks the model's number formats and convergence |
| `make views synth floorplan place cts route eco gds` | The flow stage by stage, each redone when its inputs' content changes. `eco` extracts the routed database at both corners as sign-off does, corrects the clock residuals at the leaves, repairs slew, capacitance and hold, routes only what it changed, in two rounds, and fails on a clock set that it cannot bring inside its limit or on a lower WNS in either sign-off mode (`ECO_THREADS`, and `ECO_HOLD_MARGIN` in ns, `ECO_SLEW_MARGIN` and `ECO_CAP_MARGIN` in percent, all 0 by default) |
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
| Specification, interface description, review table, integration notes | Written. The integration notes give R12's insertion, ports and parasitics figures (make handoff on R12) |
| Reference model and bench cases | Bit-exact with the RTL on eleven bench runs |
| RTL at full size | Complete and frozen at TAPS = 10 (doc/specification.rst, Sizing) |
| Sign-off lock, design, size, bench, coverage, mutants | Pass. Coverage 99.7% of lines and 98.6% of branches; mutants 28 of 30 and 17 of 20 in control, the five survivors explained in tb/README.rst |
| Four-state check | Pass (tests/fourstate, R12) |
| Scan chains and shift mode | Eight chains, 257 to 921 flops, every scan port buffered. The scan shift simulation passes on R12. Shift holds scan_en and test_mode at 1 (design review R8) |
| Clock tree and skew schedule | The project's own tree in quarters (runs/clock_tree_quarters.rst) with clkbuf_16 side by side on heavy stages (runs/clock_stages.rst), far bottom parts at their own centre and loads that count the way round a macro (runs/clock_calibration.rst); trimmed root padding; each SRAM clock pin has a sized buffer that is a leaf of the tree, balanced a second time on a trial global route. After routing, the ECO stage's clock ECO corrects the residuals at the leaves on its own extraction (runs/clock_eco.rst). In R12 every item of make check-clocks passes at ss and ff with S16's parasitics: clk_dsp skew of all unscheduled flops 0.493 ns (R10 0.749), u_delay0 group 0.171 ns (R10 0.394), all SRAM groups at most 0.190 ns. Open: the clk_dsp port window reaches 3.461 ns, inside the 3.0 to 3.5 ns limit but 0.039 ns from it where 0.05 ns was aimed at. The clock ECO has no edit for port registers, and in R11 the same latest registers (u_axis.slots[3][*]) read 3.459 ns before and after the stage. Skew is measured as the requirements state it, latest minus earliest (runs/clock_measure.rst) |
| Output pins | Every output pin but scan_out is driven by a buf_8 beside it (runs/clock_calibration.rst), and the framer bus gets 197 buf_8 repeaters in the framer channel before global routing, no segment over 790 um (doc/specification.rst, Floorplan). Worst framer bus slew 0.504 ns at ss in R12 against 0.962 ns in R10 (own script on S16's parasitics, 1,093 load pins, none above 0.6 ns); the pass-through budgets hold (+3.20 and +3.36 ns) |
| SRAM pins, antennas, electrical | Buffers at the SRAM inputs and far outputs before global routing, and a repair with a 30% slew margin after the diodes (runs/sram_pins.rst): antennas, slew and capacitance pass (S16). The worst slew of the design, 0.971 ns against 1.0, is now at place24867/A, a repair buffer off the framer bus (open, a margin of 0.029 ns) |
| Routing, GDS | Done (R12): no DRC, no overflow, no antenna net |
| Full sign-off in both modes | S16 on R12: SIGNOFF PASS, 28 checks passed (runs/release_1_4.rst). `signoff run --release` on R12: SIGNOFF PASS, 29 passed |
| ECO stage after routing | In make (flow/eco.tcl, flow/clock_eco.tcl, flow/eco.mk). It extracts each corner as sign-off does and equals sign-off's figures on R10 in all eight (E10, runs/eco.rst). Its clock ECO corrects the clock residuals at the leaves in two rounds (runs/clock_eco.rst): on R10's routed database (E14) the clk_dsp spread went from 0.749 to 0.514 ns and the u_delay0 group from 0.394 to 0.185 ns, with every clock item passing at ss and ff, func setup from +0.325 to +0.414 ns and no WNS lower. In the release run R12 it made ten edits in round 1 and two in round 2, brought u_lms_v from 0.317 to 0.190 ns, and no WNS went lower (runs/release_1_4.rst). The fault case in tests/cases/clock_eco (an SRAM pin behind two delay cells) stops the stage and names the group (E12) |
| Repeatability | Every stage of R7 rerun from R7's own inputs at 8 threads, from another path, gives R7's database byte for byte, and sign-off's 12 slack figures equal R7's. Only access-point lists inside the global-route database differ between runs, and detailed routing ignores them (runs/repeatability.rst). The other clean build of R7's flow (15 cells fewer) could not be compared stage by stage, since its files are not on this machine |
| Hand-off views | make handoff built and checked on R12 with S16's parasitics (doc/integration.rst) |
| Outline | Die 2305.98 x 1735.36 um (4,001,705 um2, aspect 1.3288), core 2285.74 x 1713.60 um; the locked goals pass |

CI runs `make test` (about 15 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, then the flow through global placement with the flow, early and floorplan checks.

Figures in this file come from run R12, made by `make signoff` from commit 952315f, and its
sign-off S16.
