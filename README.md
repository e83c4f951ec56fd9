# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**Sign-off: SIGNOFF PASS (S12 on release run R7).** Release 1.2 is the layout of run R7, built by
one `make signoff` from a clean checkout of commit 8c76b0f and signed off again as S12 on the same
database once the closed clocks row was taken off the pending list (runs/release.rst). Setup and
hold are met in both modes at every corner, and clock-pin slew, DRC, LVS, antennas, slew,
capacitance, IR drop, crossings and equivalence pass. The project's own clock check (make
check-clocks) still fails on two of its targets, 76 clk_dsp flops outside 0.3 ns of the mean and the
u_lms_v SRAM group at 0.483 ns; they stand with their figures below and in signoff/pending.

![Routed layout](runs/routed.png)

## Targets

Figures are from the release run R7 and its sign-off (S11, and S12 on the same database), with the
project's scripts run by the same `make signoff` (runs/release.rst). Figures that rest on the
SRAM's typical-only Liberty, scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Measured (R7) |
|---|---|---|
| Throughput, cycles per symbol | at most 10 (TAPS) | 10 |
| Adaptation delay, cycles | at most 6 x TAPS (60) | 30 |
| Standard cells | 100,000 ceiling, sign-off bar 1.5 times | 93,869 after flow synthesis, 104,946 placed with taps and diodes |
| Starting utilization | 46% | 46.44% at the floorplan, 49.30% routed |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | func +0.057 ns, shift +8.437 ns, TNS 0 |
| Hold at ss and ff | met | func +0.242 ns and shift +0.261 ns at ss, +0.042 ns at ff |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 3.121 to 3.355 ns, clk_afe 3.157 to 3.300, pclk 3.009 to 3.157 |
| Skew of unscheduled flops | mean plus or minus 0.3 ns | clk_dsp 76 of 5,201 outside (mean 3.270, latest 3.647 ns; miss); clk_afe and pclk pass |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | lane_products +0.247 ns at ss and +0.107 at ff against +0.20 (pass); latest sink 3.681 ns (pass) |
| SRAM clocked with its captures | within 0.3 ns | 0.087 to 0.189 ns at ss for five macros, u_lms_v 0.483 (miss); 0.033 to 0.187 at ff |
| Hold buffers | under 8% of standard-cell area | 0.14% |
| Static IR drop | 3% per rail | 0.34% (6.05 mV), worst rail, at the workload's power (109.8 mW) |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) |
| Antennas | clean | clean |
| Clock-pin slew at typical | at most 150 ps | 139.9 ps, no pin over |
| Slew and capacitance | Liberty and SDC limits | clean |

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
| `make views synth floorplan place cts route gds` | The flow stage by stage, each redone when its inputs' content changes |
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
| Specification, interface description, review table, integration notes | Written. The integration notes give R7's insertion and parasitics figures; pin positions and chain lengths are unchanged from R2 |
| Reference model and bench cases | Bit-exact with the RTL on eleven bench runs |
| RTL at full size | Complete and frozen at TAPS = 10 (doc/specification.rst, Sizing) |
| Sign-off lock, design, size, bench, coverage, mutants | Pass. Coverage 99.7% of lines and 98.6% of branches; mutants 28 of 30 and 17 of 20 in control, the five survivors explained in tb/README.rst |
| Four-state check | Pass (tests/fourstate, R7) |
| Scan chains and shift mode | Eight chains, 257 to 921 flops, every scan port buffered. The scan shift simulation passes on R7. Shift holds scan_en and test_mode at 1 (design review R8) |
| Clock tree and skew schedule | The project's own tree in quarters (runs/clock_tree_quarters.rst), with clkbuf_16 side by side on every stage over 0.15 pF and leaves of at most 250 um (runs/clock_stages.rst); each SRAM clock pin has a sized buffer of its own that is a leaf of the tree, and clock-gate clones drive at most 12 registers (runs/clock_leaves.rst). Sign-off's clock items pass (S12). Insertion windows of all three clocks, clk_afe and pclk skew, the schedule and the 4.0 ns ceiling pass; 76 clk_dsp skew outliers and the u_lms_v SRAM group at ss are open (make check-clocks, R7): the late end is clock-gate clones below a heavy stage, and u_lms_v's latest captures hang on a bottom stage 430 um away across the macro. Run R8 (far bottom parts at their own centre) closed u_lms_v at 0.198 ns and had 36 outliers, but its lower padding put two windows below 3.0 ns, so R7 stays the release (runs/release.rst) |
| SRAM pins, antennas, electrical | Buffers at the SRAM inputs and far outputs before global routing, and a repair with a 30% slew margin after the diodes (runs/sram_pins.rst, runs/release.rst): antennas, slew and capacitance pass (S12) |
| Routing, GDS | Done (R7): no DRC, no overflow, no antenna net |
| Full sign-off in both modes | S12 on R7: SIGNOFF PASS, 28 checks passed (runs/release.rst) |
| ECO round after routing | Not in make (signoff/pending, eco_stage), and R7 leaves it nothing to fix (S12 passes with no violation). The router stops on its own routed wires (DRT-1010), or, with those nets unrouted, does not converge around the kept wires; as a full reroute (E5 on a copy of R5, 57 minutes) the round took the slew misses from 115 pins to 6 but raised the clock-pin slew to 168.2 ps (runs/eco.rst) |
| Hand-off views | make handoff built and checked on R7 with S12's parasitics (doc/integration.rst) |
| Outline | Die 2305.98 x 1735.36 um (4,001,705 um2, aspect 1.3288), core 2285.74 x 1713.60 um; the locked goals pass |

CI runs `make test` (about 15 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, then the flow through global placement with the flow, early and floorplan checks.

Figures in this file come from run R7, made by `make signoff` from commit 8c76b0f, and its
sign-off S11 and S12.
