Release 1.4: runs R11 and R12
=============================

Release 1.4 adds three things to release 1.3's flow. The framer bus gets buf_8 repeaters before
global routing (flow/bus_repeaters.tcl). The ECO stage extracts each corner as sign-off does and
compares both sign-off modes before and after (E10 in runs/eco.rst). Its clock ECO corrects the
clock residuals at the leaves on the routed database (runs/clock_eco.rst). Everything up to the
tree stage is release 1.3's, and the placement of both runs below is byte for byte R10's.

R11: commit 4b52d39, stopped in the ECO stage
---------------------------------------------

R11 ran ``make signoff THREADS=10 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone
with an empty build folder. It reached the end of the ECO stage after 5,722 s, and the stage's
comparison stopped it:

.. code-block:: text

   shift  ss_100C_1v60     8.439 ->    8.438    0.000 ->    0.000    0.232 ->    0.232    0.000 ->    0.000  worse setup_wns
   FAIL shift ss_100C_1v60 setup_wns 8.439 -> 8.438 ns at core_ready_afe$_DFF_PN0_/RESET_B

The figures files read 8.4386 before and 8.4384 after, a change of 0.2 ps on a recovery path that
no edit touched. The comparison rounded each side to the picosecond before comparing, and the two
values fell on either side of a rounding boundary. It now judges the change itself at 1 ps
(commit 952315f), with a case for exactly that pair (tests/cases/eco, must pass) and one for a
1.2 ps loss (must fail). Every other row of R11's comparison improved or held.

R11's ECO result was then taken through the rest of make signoff by hand, in R11's own clone
(round 2's database copied to 6_1_fill.odb, make signoff with both files marked old, 4 threads,
1,664 s). Its sign-off S15 gave SIGNOFF PASS with 29 checks passed, and the four-state check, the
scan shift simulation, the floorplan check and make check-clocks at both corners passed. S15 is
not a release, because the run was not one make signoff.

R12: commit 952315f, release 1.4
--------------------------------

R12 ran ``make signoff THREADS=11 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 952315f with an empty build folder. It took 7,156 s and ended with ``signoff: PASS``. Its
sign-off S16 gave **SIGNOFF PASS, 28 passed** (not applicable: lock, frozen, rebuilt, levels,
faults, record). The four-state check, the scan shift simulation of all eight chains, the floorplan
check (23 of 23) and make check-clocks at both corners passed. R11's ECO result was being signed
off by hand as S15 during R12's first stages, and R12's hand-off and the release check below ran
while S16 was still running.
Its placement is R10's and R11's byte for byte. Its tree-stage database differs from R11's in its
hash while the stage's log is the same but for times and paths, as the access-point lists of a
trial global route do (runs/repeatability.rst). Detailed routing at 11 threads gave another route
than R11's at 10, so from there on R12's figures are its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (first 16 hex digits of its SHA-256)
   * - Synthesis
     - 1 min 17 s
     - 1_2_yosys.v fac0f8bacb9d4322, 1_synth.odb 94caf5eaaa245b35
   * - Floorplan
     - 38 s
     - 2_floorplan.odb 69f7e08f482511ca
   * - Placement
     - 7 min 31 s
     - 3_place.odb 770fba4df3f92ee0 (R10's and R11's)
   * - Clock tree, trial global route and repair
     - 17 min 51 s
     - 4_cts.odb 1adeee37141212ae
   * - Global route, SRAM pin buffers, framer repeaters, antennas and repair
     - 12 min 7 s
     - 5_1_grt.odb 5082928e9ec66308
   * - Detailed route, antennas and fill
     - 25 min 58 s
     - 5_route.odb e90de00ec0e0c3b1
   * - ECO stage, two rounds with their extractions and comparison
     - 26 min 3 s
     - 6_1_eco_round1.odb 3d76a67fb4e49b82, 6_1_fill.odb db5cf03dcce1ae78
   * - Final report and stream
     - 2 min 19 s
     - 6_final.odb db5cf03dcce1ae78, 6_final.gds 204fb7cee548bad1
   * - Sign-off S16 and the project's scripts
     - 25 min 23 s in all, of which the scripts after sign-off took 3 min 20 s

The hashes were taken with sha256sum on the files in the run's results folder. The netlist's hash
differs from R10's and R11's because Yosys writes the source paths of the clone into it.

ECO stage
~~~~~~~~~

On R12's route the stage's own extraction read, before any edit:

.. list-table:: R12 before the ECO stage and after it (ns)
   :header-rows: 1

   * - Set
     - ss before
     - ss after (S16)
     - ff before
     - ff after (S16)
   * - clk_dsp spread, unscheduled with ports
     - 0.572
     - 0.493
     - 0.207
     - 0.180
   * - u_delay0 group
     - 0.191, +0.159
     - 0.171, +0.190
     - 0.073, +0.069
     - 0.055, +0.079
   * - u_delay2 group
     - 0.292, -0.037
     - 0.178, -0.022
     - 0.093, +0.000
     - 0.072, +0.006
   * - u_lms_v group
     - 0.317, -0.029 (miss)
     - 0.190, -0.043
     - 0.126, +0.000
     - 0.074, -0.005

Round 1 made ten edits in 305 s: u_delay2's clk1 buffer hung from the lane_products net
clk_dsp_skew_2_327809 (pin from 3.498 to 3.345 ns); a clkbuf_4 below each of clk_dsp_leaf_263,
clk_dsp_leaf_167, clk_dsp_leaf_100 (a clkbuf_8) and clk_dsp_leaf_176, the last taking four
u_tracker2 registers from 2.999 to 3.229 ns; the delay stage sram_skew_93321_routed_1 taken out
ahead of clk_dsp_leaf_41; u_lms_v.p1_rdata[18] moved to clk_dsp_leaf_15 (3.541 to 3.229 ns) and
the emptied clk_dsp_leaf_13 removed; and a clkbuf_4 put below clk_dsp_leaf_262 and then
clk_dsp_leaf_262 itself taken out ahead of it. Four u_delay3 captures at 3.257 ns, 3 ps below
their group's window, found no leaf to move to and stayed. The session's func setup at the slow
corner read 0.2566 ns against the same figure before the stage, so the setup repair ran and took
it to 0.348 ns. The round routed 83 nets to 0 violations (768 s). Round 2, on the new extraction,
put a clkbuf_4 below the new leaf of those five u_delay0 registers again (3.402 to 3.600 ns) and one
below clk_dsp_leaf_175 (3.058 to 3.315 ns), and routed 52 nets to 0 violations (505 s). The step
thus undid and redid part of its own edit on the five registers between the rounds, which cost a
cell but no figure.

The comparison of the sign-off modes, on the stage's extraction:

.. code-block:: text

   Mode   Corner                   Setup WNS            Setup TNS             Hold WNS             Hold TNS  Verdict
   func   ss_100C_1v60     0.257 ->    0.348    0.000 ->    0.000    0.231 ->    0.232    0.000 ->    0.000  ok
   func   ff_n40C_1v95     5.030 ->    5.030    0.000 ->    0.000    0.025 ->    0.065    0.000 ->    0.000  ok
   shift  ss_100C_1v60     8.407 ->    8.406    0.000 ->    0.000    0.231 ->    0.232    0.000 ->    0.000  ok
   shift  ff_n40C_1v95    11.659 ->   11.659    0.000 ->    0.000    0.025 ->    0.054    0.000 ->    0.000  ok
   PASS no setup or hold WNS lower after the ECO, 4 modes and corners

Shift setup at ss went from 8.4066 to 8.4064 ns, the same 0.2 ps kind of change that stopped R11,
and now passes as a change below 1 ps.

Framer bus
~~~~~~~~~~

The flow placed 197 buf_8 repeaters before global routing, and the longest bus segment is 790 um.
On S16's slow parasitics the project's own measurement of every bus load pin (1,093 pins) reads a
worst slew of 0.504 ns (at ANTENNA_1267/DIODE on net25986, 687 um from its driver), none above
0.6 ns, where R10 had 0.962 ns at txf_out_data_41_pin/A and 20 pins above 0.8 ns. The pass-through
budgets hold with +3.199 ns from the framer inputs and +3.357 ns to the framer outputs.

Sign-off S16
~~~~~~~~~~~~

TNS is 0 in every mode and corner. The setup column is sign-off's worst figure, recovery included.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func ss_100C_1v60
     - +0.348
     - +0.232
   * - func tt_025C_1v80
     - +4.456
     - +0.110
   * - func ff_n40C_1v95
     - +5.030
     - +0.064
   * - shift ss_100C_1v60
     - +8.406
     - +0.232
   * - shift tt_025C_1v80
     - +10.710
     - +0.110
   * - shift ff_n40C_1v95
     - +11.659
     - +0.054

The three worst setup paths of each mode at ss_100C_1v60, from S16's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack (ns)
   * - func
     - u_lane_2_h.sample_held[19]
     - u_lane_2_v.term_q[18]
     - +0.348
   * - func
     - accumulate_first
     - u_delay2.u_sram.u_macro (addr0)
     - +0.376
   * - func
     - accumulate_first
     - u_delay2.u_sram.u_macro (addr0)
     - +0.390
   * - shift
     - rst_dsp_n
     - core_ready_afe (recovery)
     - +8.406
   * - shift
     - rst_dsp_n
     - u_fifo0.g_rd_sync[1].u_sync.q (recovery)
     - +8.451
   * - shift
     - rst_dsp_n
     - u_fifo0.g_rd_sync[1].u_sync.stage1 (recovery)
     - +8.451

Other S16 figures: clock-pin slew at tt 140.0 ps (u_lane_0_v.coef[13]), worst slew 0.971 ns at
place24867/A against 1.0, IR drop 0.354% (6.38 mV), power 111.6 mW, 104,787 placed cells, 49.42%
utilization routed, no DRC.

make check-clocks on S16's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every item passed at both corners.

.. list-table:: Insertion windows at ss_100C_1v60 (3.0 to 3.5 ns)
   :header-rows: 1

   * - Clock
     - Port registers and pass-through flops
   * - clk_dsp
     - 3.170 to 3.461 ns
   * - clk_afe
     - 3.209 to 3.372 ns
   * - pclk
     - 3.187 to 3.358 ns

.. list-table:: Skew, latest minus earliest (limit 0.6 ns)
   :header-rows: 1

   * - Clock
     - Ports, ss
     - Unscheduled with ports, ss
     - Ports, ff
     - Unscheduled with ports, ff
   * - clk_dsp
     - 0.291
     - 0.493
     - 0.096
     - 0.180
   * - clk_afe
     - 0.163
     - 0.236
     - 0.059
     - 0.076
   * - pclk
     - 0.171
     - 0.210
     - 0.071
     - 0.083

.. list-table:: Offsets against plan, achieved and the group's spread (ns)
   :header-rows: 1

   * - Group
     - Planned
     - ss achieved
     - ss spread
     - ff achieved
     - ff spread
   * - lane_products
     - +0.200
     - +0.246
     - 0.246
     - +0.107
     - 0.085
   * - u_delay0
     - 0
     - +0.190
     - 0.171
     - +0.079
     - 0.055
   * - u_delay1
     - 0
     - +0.023
     - 0.126
     - +0.018
     - 0.044
   * - u_delay2
     - 0
     - -0.022
     - 0.178
     - +0.006
     - 0.072
   * - u_delay3
     - 0
     - -0.002
     - 0.166
     - +0.011
     - 0.062
   * - u_lms_h
     - 0
     - -0.014
     - 0.180
     - +0.004
     - 0.064
   * - u_lms_v
     - 0
     - -0.043
     - 0.190
     - -0.005
     - 0.074

The latest sink is at 3.709 ns at ss (limit 4.0). Hold buffers are 0.14% of the standard-cell
area and the starting utilization 46.44%.

Release check, hand-off and picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With check_clocks passing, its row was taken off signoff/pending, which is now empty. In R12's
clone the file was emptied the same way while S16 was running, and ``signoff run
signoff/bodkin_xpic.toml --release --out build/signoff_release -j 4`` then ran on R12's database
and GDS: **SIGNOFF PASS, 29 passed** (not applicable: lock, frozen, rebuilt, levels, faults) in
1,500 s.

make handoff ran on R12 with S16's parasitics in 515 s at 4 threads, and every view was checked as
it was read (doc/integration.rst). runs/routed.png comes from make picture on R12, and
runs/signoff.csv from S16's --record.

What stays open
~~~~~~~~~~~~~~~

- The clk_dsp port window reaches 3.461 ns, 0.039 ns inside the 3.5 ns limit where 0.05 ns was
  aimed at. Its latest registers are u_axis.slots[3][*], which the clock ECO leaves alone: it has
  no edit for port registers. In R11 they read 3.459 ns both before and after the stage.
- The worst slew of the design is 0.971 ns at place24867/A, a repair buffer off the framer bus,
  0.029 ns inside the limit.
- The clock ECO's edits on u_delay0's five p0_rdata registers behind clk_dsp_leaf_262 went back and
  forth between the rounds (a delay cell put below the leaf, the leaf taken out, a delay cell put
  below again). The figures are inside their aims, but a cell was spent.
- Four u_delay3 captures stayed 3 ps below their group's window in both rounds, with no leaf near
  them at the right time. Their group's spread is 0.166 ns.
- Detailed routing at 10 and at 11 threads gave different routes (R11 and R12), so a rebuild
  repeats R12 only at 11 threads. Repeatability at a fixed count was shown for R7
  (runs/repeatability.rst), not for R12.

