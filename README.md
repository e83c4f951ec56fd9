# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**Sign-off: SIGNOFF PASS (S14 on release run R10).** Release 1.3 is the layout of run R10, built by
one `make signoff THREADS=8 CLOCK_THREADS=6` from a clean checkout of commit 5836a29 with an empty
build folder (runs/release_1_3.rst). Setup and hold are met in both modes at every corner, and
clock-pin slew, DRC, LVS, antennas, slew, capacitance, IR drop, crossings and equivalence pass. The
project's own clock check (make check-clocks) still fails two of its targets at the slow corner:
the clk_dsp skew of 0.749 ns against 0.6 and the u_delay0 SRAM group at 0.394 ns against 0.3. They
stand with their figures below and in signoff/pending, so the block is not yet signed off against
its targets, and `signoff run --release` was not run.

Main differs from the release commit by the ECO stage between routing and the final database
(commit bfc00e1), a fault case of the clock check and documents. On R10's routed database that
stage adds one hold buffer (runs/release_1_3.rst), so `make signoff` on main builds R10's layout
with that buffer, which has not been signed off.

![Routed layout](runs/routed.png)

## Targets

Figures are from the release run R10 and its sign-off S14, with the project's scripts run by the
same `make signoff` (runs/release_1_3.rst). Figures that rest on the SRAM's typical-only Liberty,
scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Measured (R10) |
|---|---|---|
| Throughput, cycles per symbol | at most 10 (TAPS) | 10 |
| Adaptation delay, cycles | at most 6 x TAPS (60) | 30 |
| Standard cells | 100,000 ceiling, sign-off bar 1.5 times | 93,869 after flow synthesis, 105,426 placed with taps and diodes |
| Starting utilization | 46% | 46.44% at the floorplan, 49.41% routed |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | func +0.325 ns, shift +8.417 ns, TNS 0 |
| Hold at ss and ff | met | func and shift +0.201 ns at ss, +0.037 ns at ff |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 3.146 to 3.418 ns, clk_afe 3.207 to 3.373, pclk 3.127 to 3.380 |
| Skew at port and pass-through flops | at most 0.6 ns, latest minus earliest | clk_dsp 0.273 ns, clk_afe 0.166, pclk 0.253 at ss; at most 0.098 at ff |
| Skew of all unscheduled flops with them | at most 0.6 ns, latest minus earliest | clk_dsp 0.749 ns at ss (miss; R7 0.633, R8 0.563), clk_afe 0.236, pclk 0.277; at most 0.275 at ff |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | lane_products +0.249 ns at ss and +0.107 at ff against +0.20, SRAM groups -0.043 to +0.192 against 0 (pass); latest sink 3.761 ns (pass) |
| SRAM clocked with its captures | within 0.3 ns | 0.131 to 0.288 ns at ss for five macros (u_lms_v 0.288), u_delay0 0.394 (miss); 0.044 to 0.149 at ff |
| Hold buffers | under 8% of standard-cell area | 0.14% |
| Static IR drop | 3% per rail | 0.35% (6.37 mV), worst rail, at the workload's power (111.2 mW) |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) |
| Antennas | clean | clean |
| Clock-pin slew at typical | at most 150 ps | 143.8 ps, no pin over |
| Slew and capacitance | Liberty and SDC limits | clean; worst slew 0.962 ns at the input of the pin buffer txf_out_data_41_pin (R7: 0.995 ns at the pin txf_out_data[58]) |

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
| `tb/run_bench.sh` | Builds the testbench with Verilator and runs its eleven runs |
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
| Specification, interface description, review table, integration notes | Written. The integration notes give R10's insertion, ports and parasitics figures (make handoff on R10) |
| Reference model and bench cases | Bit-exact with the RTL on eleven bench runs |
| RTL at full size | Complete and frozen at TAPS = 10 (doc/specification.rst, Sizing) |
| Sign-off lock, design, size, bench, coverage, mutants | Pass. Coverage 99.7% of lines and 98.6% of branches; mutants 28 of 30 and 17 of 20 in control, the five survivors explained in tb/README.rst |
| Four-state check | Pass (tests/fourstate, R10) |
| Scan chains and shift mode | Eight chains, 257 to 921 flops, every scan port buffered. The scan shift simulation passes on R10. Shift holds scan_en and test_mode at 1 (design review R8) |
| Clock tree and skew schedule | The project's own tree in quarters (runs/clock_tree_quarters.rst) with clkbuf_16 side by side on heavy stages (runs/clock_stages.rst), far bottom parts at their own centre and loads that count the way round a macro (runs/clock_calibration.rst); trimmed root padding; each SRAM clock pin has a sized buffer that is a leaf of the tree, and the SRAM groups are balanced a second time on a trial global route at the tree stage. Sign-off's clock items pass (S14). The three windows, the port-register skews, the schedule, u_lms_v and the 4.0 ns ceiling pass; the clk_dsp skew of all unscheduled flops (0.749 ns) and the u_delay0 SRAM group (0.394 ns) are open (make check-clocks, R10): the second SRAM pass matched u_delay0's captures to a clock pin that came out late after extraction. Skew is measured as the requirements state it, latest minus earliest (runs/clock_measure.rst) |
| Output pins | Every output pin but scan_out is driven by a buf_8 beside it (runs/clock_calibration.rst). Worst output pin slew 0.068 ns at ss in R10 against 0.635 ns in R7 (own script on sign-off's parasitics); the pass-through and stream budgets hold (+3.08 and +2.77 ns) |
| SRAM pins, antennas, electrical | Buffers at the SRAM inputs and far outputs before global routing, and a repair with a 30% slew margin after the diodes (runs/sram_pins.rst): antennas, slew and capacitance pass (S14). The worst slew, 0.962 ns against 1.0, is the input of a pin buffer at the end of the framer bus's long wire |
| Routing, GDS | Done (R10): no DRC, no overflow, no antenna net |
| Full sign-off in both modes | S14 on R10: SIGNOFF PASS, 28 checks passed (runs/release_1_3.rst). `signoff run --release` not run, since check_clocks stays open |
| ECO round after routing | In make from commit bfc00e1 (flow/eco.tcl, runs/eco.rst). On R7 with a 0.1 ns hold margin it added 39 to 40 hold buffers and routed 153 nets to 0 violations in about 13 minutes at 4 threads, and sign-off's timing checks passed on the result. With nothing to repair it passes the database through unchanged. R10 was built before it joined make; on R10's database it adds one hold buffer |
| Repeatability | Every stage of R7 rerun from R7's own inputs at 8 threads, from another path, gives R7's database byte for byte, and sign-off's 12 slack figures equal R7's. Only access-point lists inside the global-route database differ between runs, and detailed routing ignores them (runs/repeatability.rst). The other clean build of R7's flow (15 cells fewer) could not be compared stage by stage, since its files are not on this machine |
| Hand-off views | make handoff built and checked on R10 with S14's parasitics (doc/integration.rst) |
| Outline | Die 2305.98 x 1735.36 um (4,001,705 um2, aspect 1.3288), core 2285.74 x 1713.60 um; the locked goals pass |

CI runs `make test` (about 15 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, then the flow through global placement with the flow, early and floorplan checks.

Figures in this file come from run R10, made by `make signoff` from commit 5836a29, and its
sign-off S14.
