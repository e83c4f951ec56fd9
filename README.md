# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**Sign-off: release 1.5, SIGNOFF PASS.** Release run R21 is one `make signoff` of commit 03b698e
from a clean clone (11 threads): **SIGNOFF PASS, 28 passed (S19)**, and the four-state
check, the reset domain check, the scan shift simulation, the floorplan check and make check-clocks
all pass. `signoff run --release` on R21's database and GDS, at commit c070366 with the power sources of the new outline: **SIGNOFF PASS, 29 passed**. The hand-off views were
rebuilt from R21 (doc/integration.rst). Records: runs/release_1_5.rst.

Release 1.5 carries the RTL corrected after release 1.4: the lane term is 21 bits wide, an APB
write to an entering slot stands, a reset's assertion reaches another domain only as a
synchronized level, and presetn leaves the APB handshakes' requests and acknowledges alone, so an
access cut off by presetn never answers the next one.

The picture is R21's final database.

![Routed layout](runs/routed.png)

## Targets

Figures are from the release run R12 and its sign-off S16 (release 1.4), and from the release run
R21 and its sign-off S19 (release 1.5), each with the project's scripts run by the same
`make signoff` (runs/release_1_4.rst, runs/release_1_5.rst). Figures that rest on the SRAM's
typical-only Liberty, scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Release 1.4 (R12, S16) | Release 1.5 (R21, S19) |
|---|---|---|---|
| Throughput, cycles per symbol | at most 10 (TAPS) | 10 | 10 |
| Adaptation delay, cycles | at most 6 x TAPS (60) | 30 | 30 |
| Standard cells | 100,000 ceiling, sign-off bar 1.5 times | 93,869 after flow synthesis, 104,787 placed with taps and diodes | 94,311 after flow synthesis, 107,255 placed |
| Starting utilization | 46% | 46.44% at the floorplan, 49.42% routed | 46.38% at the floorplan, 49.49% routed |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | func +0.348 ns, shift +8.406 ns, TNS 0 | func +0.271 ns, shift +5.927 ns, TNS 0 |
| Hold at ss and ff | met | func and shift +0.232 ns at ss; func +0.064 and shift +0.054 ns at ff | func +0.140 and shift +0.190 ns at ss; func and shift +0.021 ns at ff |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 3.170 to 3.461 ns, clk_afe 3.209 to 3.372, pclk 3.187 to 3.358 | clk_dsp 3.088 to 3.424 ns, clk_afe 3.194 to 3.296, pclk 3.127 to 3.452 |
| Skew at port and pass-through flops | at most 0.6 ns, latest minus earliest | clk_dsp 0.291 ns, clk_afe 0.163, pclk 0.171 at ss; at most 0.096 at ff | clk_dsp 0.336 ns, clk_afe 0.102, pclk 0.325 at ss; at most 0.121 at ff |
| Skew of all unscheduled flops with them | at most 0.6 ns, latest minus earliest | clk_dsp 0.493 ns, clk_afe 0.236, pclk 0.210 at ss; at most 0.180 at ff | clk_dsp 0.485 ns, clk_afe 0.213, pclk 0.325 at ss; at most 0.183 at ff |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | lane_products +0.246 ns at ss and +0.107 at ff against +0.20, SRAM groups -0.043 to +0.190 against 0; latest sink 3.709 ns | lane_products +0.249 ns at ss and +0.104 at ff, SRAM groups -0.167 to +0.109; latest sink 3.651 ns |
| SRAM clocked with its captures | within 0.3 ns | 0.126 to 0.190 ns at ss (u_delay0 0.171, u_lms_v 0.190), at most 0.074 at ff | 0.102 to 0.196 ns at ss (u_delay0 0.196), at most 0.075 at ff |
| Hold buffers | under 8% of standard-cell area | 0.14% | 0.12% (87 cells) |
| Static IR drop | 3% per rail | 0.35% (6.38 mV), worst rail, at the workload's power (111.6 mW) | 0.34% (6.08 mV) at 110.8 mW |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | clean, as for R12 |
| Antennas | clean | clean | clean |
| Clock-pin slew at typical | at most 150 ps | 140.0 ps, no pin over | 138.0 ps |
| Slew and capacitance | Liberty and SDC limits | clean; worst slew 0.971 ns at place24867/A, off the framer bus; worst framer bus slew 0.504 ns (aim 0.8) | clean; worst slew 0.953 ns at u_tracker3.energy[4] (D pin), off the framer bus; worst framer bus slew 0.556 ns at ANTENNA_4558/DIODE over 1,891 load pins, none above 0.6 ns (own script on S19's slow parasitics, walking through buffers and hold delay cells) |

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
| not released | a54e392 | R19 | none | stopped by the ECO comparison (func ff setup 4.987 to 4.937 ns, shift ss hold 0.1732 to 0.1727 ns, both far above any margin) |
| not released | 81b3856 | R20 | none | stopped by hand before its ECO stage, which had R19's inputs |
| not released | 03b698e | R22 (R19's route) | S18 | SIGNOFF PASS, 28 passed; every project check passes |
| 1.5 | 03b698e | R21 | S19 | SIGNOFF PASS, 28 passed; every project check passes; `signoff run --release` (at c070366) SIGNOFF PASS, 29 passed |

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
| Specification, interface description, review table, integration notes | Written, and amended for the corrected RTL (four-phase handshakes that presetn leaves alone, reset levels, entering-slot writes, the phase wander of clk_afe after enable is cleared and set again: less than F/2 - 1 clk_dsp cycles, 53.3 ns at F = 10). The integration notes give release 1.5's figures (make handoff on R21 with S19's parasitics) |
| Reference model and bench cases | Bit-exact with the RTL on twelve bench runs, among them extremes (full-scale lane products), entering (APB writes to the entering slot after a tracker shift) and apbcoef with coefficient accesses cut by presetn (28 trials, 15 errors on f161afa's RTL, none now) |
| RTL at full size | Complete at TAPS = 10 (doc/specification.rst, Sizing). Corrected after release 1.4: 21-bit lane terms, APB writes to an entering slot stand, reset assertions reach other domains only as synchronized levels, and presetn no longer lowers a handshake's request or acknowledge, so a cut coefficient access completes in clk_dsp and its answer is dropped. Each correction has a test that failed on the RTL before it and passes now |
| Sign-off lock, design, size, bench, coverage, mutants | Pass (S19). Mutants: the three survivors in control (the snapshot load condition inverted, coef_launch stuck at 1 as the request fields' load condition, core_ready never reset) are explained in tb/README.rst |
| Reset assertion crossings | The reset domain check (tests/reset_domains) reported 67 registers (291 bits) on release 1.4's RTL and reports none now. It does not judge flops without an asynchronous reset, among them the APB handshakes' requests and acknowledges, which presetn leaves alone on purpose; a request that presetn meets at its arming edge may or may not rise, which the specification states is a valid handshake either way. The ordering of a reset against the three-stage FIFO synchronizers rests on reasoning (specification, Resets), not on a simulation |
| Four-state check | Pass (tests/fourstate, R12 and R21) |
| Scan chains and shift mode | Eight chains, every scan port buffered. The scan shift simulation passes on R12 and R21. Shift holds scan_en and test_mode at 1 (design review R8) |
| Clock tree and skew schedule | The project's own tree in quarters with trimmed root padding; each root is now trimmed together with the size of its last pad, which landed clk_dsp at 3.185 ns against its target of 3.18 in R21 (R16: 3.348 against 3.29). After routing the clock ECO corrects the residuals at the leaves (runs/clock_eco.rst). In R21 every item of make check-clocks passes at ss and ff with S19's parasitics (Targets above). The thinnest margins are pclk's latest port register at 3.452 ns (0.048 ns inside 3.5) and clk_dsp's at 3.424 ns |
| Output pins | Every output pin but scan_out is driven by a buf_8 beside it, and the framer bus gets buf_8 repeaters in the framer channel before global routing. Worst framer bus slew 0.556 ns at ss in R21 (own script on S19's parasitics, 1,891 load pins through buffers and hold delay cells, none above 0.6 ns) |
| SRAM pins, antennas, electrical | Antennas, slew and capacitance pass (S19). The worst slew of the design is 0.953 ns against 1.0 at u_tracker3.energy[4] in R21, a margin of 0.047 ns |
| Routing, GDS | Done (R21): no DRC, no overflow, no antenna net |
| Full sign-off in both modes | S19 on R21: SIGNOFF PASS, 28 passed (runs/release_1_5.rst). `signoff run --release` on R21 (at c070366, power sources of the new outline): SIGNOFF PASS, 29 passed |
| ECO stage after routing | In make (flow/eco.tcl, flow/clock_eco.tcl, flow/eco.mk). Its comparison fails the stage on a setup or hold WNS lower by 1 ps that ends under 0.45 ns (setup) or 0.10 ns (hold); R18 and R19 had been stopped on figures far above that (tests/cases/eco holds R19's case). In R21 the route gave func setup +0.241 ns at ss and hold +0.021 ns at ff, and the stage left +0.271 and +0.021 ns |
| afe_up on the frame-start path | afe_up, the synchronized rst_afe_n, masks each FIFO's rd_has2 and so sits on the frame-start path into the SRAM addresses. R21 meets setup there without an ECO repair, but gating the frame start once in frame_sequencer would take it off that path. Not done, since no RTL change beyond the corrections was made |
| Repeatability | Every stage of R7 rerun at 8 threads gives R7's database byte for byte (runs/repeatability.rst). Detailed routing depends on the thread count: R21 routed at 11 threads and R19 at 7, so their figures differ slightly (func setup at ss +0.271 and +0.241 ns). Rebuild R21 with `make signoff THREADS=11` |
| Hand-off views | make handoff on R21 with S19's parasitics (doc/integration.rst) |
| Outline | R21: die 2308.28 x 1738.08 um, core and macro placement as the floorplan check states (23 of 23 pass); the locked goals pass |

CI runs `make test` (about 17 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, the reset domain check, the ECO comparison's fault cases, then the flow through
global placement with the flow, early and floorplan checks.

Figures in this file come from release run R12 (`make signoff` from commit 952315f) and its
sign-off S16, and from release run R21 (`make signoff THREADS=11` from a clean clone of commit
03b698e) and its sign-off S19 (runs/release_1_5.rst).
