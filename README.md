# Bodkin-XPIC

Bodkin-XPIC is the 2x2 cross-polarization interference canceller and space-diversity equalizer of a
microwave backhaul modem. It takes four complex sample streams (antennas A and B, polarizations H
and V), filters each through a T/2-spaced complex FIR lane for each output polarization, adapts the
taps by decision-directed LMS with the accumulators in SRAM, follows each input's delay with a tap
centroid tracker, and sends one equalized symbol pair per symbol on AXI4-Stream. It is one flat
block, `bodkin_xpic`, of about 50,000 sky130hd cells (trial synthesis) and six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, clocked at 75 MHz, with TAPS = 10 (7.5 Mbaud).

**The design is not signed off.** It has been taken through detailed placement, and the clock tree,
scan stitching and routing are in progress. The open items are listed below and in signoff/pending.

![Placed layout](runs/placed.png)

## Targets

Figures are from the run named in the last column (runs/README.rst). Figures that rest on the SRAM's
typical-only Liberty, scaled by 1.3 and 0.8, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per symbol | at most 12 (TAPS) | 10 | bench workload, signoff --only bench |
| Adaptation delay, cycles | at most 6 x TAPS | 30 | bench workload, signoff --only bench |
| Standard cells | about 40,000 (sign-off bar 80,000 x 1.5) | 49,605 trial synthesis | runs/trial_synthesis.rst |
| Starting utilization | 46% | 46.43% at the floorplan | make check-clocks on the floorplan of P2 |
| Setup at ss, 1.60 V, 100 C with OCV | met on all clocks | clk_dsp -0.555 ns after placement (ideal clocks), -0.01 ns after the tree, -0.643 ns at global route; clk_afe +27.8, pclk +16.8 | runs P4, C5, G2 |
| Hold at ss and ff | met | +0.05 ns at ff after global route, estimated | run G2 |
| Insertion at port and pass-through flops | 3.0 to 3.5 ns | clk_dsp 4.2 to 4.6 ns, clk_afe 3.17 to 3.26, pclk 3.08 to 3.34 on the first clock-tree trial (placement parasitics) | make check-clocks |
| Skew of unscheduled flops | mean plus or minus 0.3 ns | not yet measured | |
| Scheduled groups | within 0.3 ns of plan, no sink above 4.0 ns | not yet measured | |
| Hold buffers | under 8% of standard-cell area | 0.40% on the first clock-tree trial | make check-clocks |
| Static IR drop | 3% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet run | |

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
| Reference model and bench cases | Bit-exact with the RTL on ten bench runs |
| RTL at full size | Complete, lint-clean at TAPS 10, 12 and 14 |
| Sign-off lock, design, bench, coverage | Pass |
| Mutants | Pass: 28 of 30 and 17 of 20 in control. The five survivors are explained in tb/README.rst |
| Four-state check | Pass (tests/fourstate) |
| Flow through placement | Done. clk_dsp WNS -0.555 ns at ss with ideal clocks (run P4) |
| Scan chains, clock tree | In progress. The first trial misses the insertion window (clk_dsp at 4.2 to 4.6 ns) |
| Routing, GDS | Open. Global route G2 has no overflow but misses setup by 0.64 ns, so detailed routing has not started (runs/README.rst) |
| Full sign-off in both modes | Not run, so nothing in signoff/pending has been judged by a full run |
| Scan shift simulation | Written (tests/scan_shift). Passes on the first clock-tree database, eight chains of 257 to 921 flops. Not yet run on a routed netlist |
| Hand-off views (LEF, Liberty, SPEF) | Open |
| RTL freeze and outline | Not declared |

CI runs `make test` (about 17 minutes on this machine): sign-off's lock, design, bench, coverage and
mutants checks, then the flow through global placement with the flow, early and floorplan checks.

Figures in this file come from commit e3525bb and the runs it names.
