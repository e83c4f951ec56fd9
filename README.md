# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**The design is not signed off.** It has been routed and streamed (run R2), and the whole sign-off
has run on it in both modes (runs/signoff_first.rst). func meets setup and hold at every corner,
DRC, LVS and IR drop are clean, and the open items are listed below and in signoff/pending.
The RTL is frozen.

![Routed layout](runs/routed.png)

## Targets

Figures are from the run named in the last column (runs/README.rst). S3 is the sign-off run of
the committed configuration on the routed database of R2. Figures that rest on the SRAM's
typical-only Liberty, scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per symbol | at most 12 (TAPS) | 10 | S3 bench |
| Adaptation delay, cycles | at most 6 x TAPS | 30 | S3 bench |
| Standard cells | about 40,000 (sign-off bar 80,000 x 1.5) | 93,869 after flow synthesis, 49,605 trial synthesis | S3 size, runs/trial_synthesis.rst |
| Starting utilization | 46% | 46.44% at the floorplan, 49.25% routed | make check-clocks, S3 |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | func +0.263 ns; shift -6.22 ns, scan_en into the pclk and clk_afe flops (a conflict in the plan, runs/signoff_first.rst) | S3 |
| Hold at ss and ff | met | func +0.187 ns at ss and +0.014 ns at ff; shift +0.215 and +0.008 ns | S3 |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 3.808 to 4.078 ns (miss), clk_afe 2.883 to 3.032 (miss), pclk 3.18 to 3.39 | make check-clocks on R2, extracted |
| Skew of unscheduled flops | mean plus or minus 0.3 ns | clk_dsp 97 of 5,201 flops outside (latest 5.226 ns against a mean of 4.019); clk_afe and pclk pass | make check-clocks on R2 |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | lane_products +0.468 ns at ss and +0.168 at ff against +0.40 (pass); 2,801 sinks above 4.0 ns (miss) | make check-clocks on R2 |
| SRAM clocked with its captures | within 0.3 ns | 0.186 to 0.289 ns at ss | make check-clocks on R2 |
| Hold buffers | under 8% of standard-cell area | 0.15% | make check-clocks on R2 |
| Static IR drop | 3% per rail | 0.34% (6.06 mV), worst rail, at the workload's power | S3 |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | S3 |
| Antennas | clean | 13 nets into SRAM inputs over the ratio | S3 |
| Clock-pin slew at typical | at most 150 ps | 391 ps, 2,329 flops over | S3 |
| Slew and capacitance | Liberty and SDC limits | 1,627 pins over 1 ns at ss (mostly antenna diodes), 2 over capacitance | S3 |

## Using it

You need the tools of this machine: Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME), KLayout, Magic, Netgen, Python 3 with NumPy, the sky130A kit in
$PDK_ROOT, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks, then the flow through global placement with the flow, floorplan and early sign-off checks |
| `tb/run_bench.sh` | Builds the testbench with Verilator and runs its ten runs |
| `tests/fourstate/run.sh` | Four-state Icarus check that no control output is unknown after reset |
| `tests/scan_shift/run.sh [DB]` | Traces the eight scan chains and shifts a pattern through each |
| `python3 -m model.make_cases` | Writes the bench cases in tests/cases from the reference model |
| `python3 -m model.selftest` | Checks the model's number formats and convergence |
| `make views synth floorplan place cts route gds` | The flow stage by stage, each redone when its inputs' content changes |
| `make picture` | The layout picture runs/routed.png from the final database (OpenROAD's image, reduced by ImageMagick) |
| `make handoff` | Hand-off views from the final database in build/handoff: GDS, LEF, netlists, SPEF, an SDC per mode and a Liberty model per corner |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command in both modes and the project's own checks |
| `make check-clocks` | Insertion, skew, scheduled offsets, hold-buffer area and utilization (signoff/scripts) |
| `make early`, `make check-floorplan` | Early sign-off and the floorplan check on the placed database |
| `scripts/trial_synth.sh TAPS` | Trial cell count at one TAPS value |

`make` keeps its results under build/, which you can point at another disk with a symbolic link.

## Documents

- doc/specification.rst: the specification, with the frame schedule, number formats, floorplan and
  clocking
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review of the plan and the tests that cover each finding
- runs/README.rst: the table of runs and their records
- tb/README.rst, model/README.rst: the testbench and the reference model

## Closed and open

| Item | State |
|---|---|
| Specification, interface description, review table | Written |
| Reference model and bench cases | Bit-exact with the RTL on eleven bench runs |
| RTL at full size | Complete and frozen at TAPS = 10 (doc/specification.rst, Sizing) |
| Sign-off lock, design, size, bench, coverage, mutants | Pass. Coverage 99.7% of lines and 98.6% of branches; mutants 28 of 30 and 17 of 20 in control, the five survivors explained in tb/README.rst |
| Four-state check | Pass on the RTL (tests/fourstate) |
| Flow through placement | Done. clk_dsp -0.14 ns at ss with ideal clocks before the tree (run P7) |
| Scan chains | Eight chains, 257 to 921 flops. The scan shift simulation passes on the routed netlist (tests/scan_shift) |
| Clock tree and skew schedule | Built, with gates at leaf depth. SRAM groups and the schedule pass at both corners. Insertion window, skew outliers, sinks above 4.0 ns and clock-pin slew are open (make check-clocks, signoff/pending) |
| Routing, GDS | Done (run R2): no DRC, no overflow, 13 antenna nets open |
| Full sign-off in both modes | Run three times (runs/signoff_first.rst). func setup and hold, shift hold, DRC, LVS, IR, crossings, equivalence, gate-level simulation and power pass; shift setup, antenna, electrical and clocks are open |
| Hand-off views | make handoff writes them from R2: GDS (122 MB), LEF (365 signal pins on met2 and met3, supplies on met5), netlists with and without supplies (110,457 cells), SPEF (one extraction corner, as the platform's rules have one), an SDC per mode that reads back unchanged, and a Liberty model per corner, each written in a session of its own (clk_dsp insertion 3.307 to 5.049 ns at ss) |
| Outline | Die 2305.98 x 1735.36 um (4,001,705 um2), core 2285.74 x 1713.60 um, from 46% and 4:3 on the frozen netlist |

CI runs `make test` (about 17 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, then the flow through global placement with the flow, early and floorplan checks.

Figures in this file come from the routed database of run R2, made from commit 9792da4 with the
stream fix that follows it, and from its sign-off runs.
