Clock ECO on the routed database
================================

Release run R10 missed two of the project's clock targets at the slow corner, both from the same
cause. The tree stage's second SRAM pass delayed eight of u_delay0's capture leaves to match its
clk1 pin, which sat 3.529 ns deep on the trial route and 3.745 ns deep after extraction. That left
the u_delay0 group at 0.394 ns (limit 0.3) and the clk_dsp spread of all unscheduled flops at
0.749 ns (limit 0.6), from u_tracker2.energy[16] at 3.012 ns to u_delay0.p0_rdata[1] at 3.761 ns.
Five ways of predicting those nets better at the tree stage had failed (runs/clock_calibration.rst),
so the residuals are now corrected after routing, on extracted parasitics, as a step of the ECO
stage (flow/clock_eco.tcl, called from flow/eco.tcl). The specification's section on the clock
tree lists the edits, aims and guards.

Development on R10
------------------

The step was developed in one OpenROAD session on R10's final database with sign-off S14's SPEFs
at both corners, which the stage's own extraction reproduces byte for byte (E10 in
runs/eco.rst). The step's figures before any edit equal make check-clocks on S14 to the last
digit. Each trial below ran the whole step and judged the result on the estimate, without routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_dsp spread at ss (ns)
     - u_delay0 group at ss (ns)
     - Finding
   * - X1
     - Pins re-hung, captures and flops moved between leaves
     - 0.550
     - 0.361
     - u_delay0's clk1 from 3.745 to 3.436 ns, but captures read up to 4.3 ns after earlier trials
   * - X2
     - Extraction read back after every trial that touched a shared net
     - 0.519
     - 0.136
     - All aims met, but clk_dsp_leaf_267 was moved 190 um from its registers
   * - X3
     - Slew guard on every sink, buffer half way to its new tap
     - 0.520
     - 0.163 (offset +0.250)
     - No tap passed the tap-load check for clk1, so the captures were pulled towards the late pin
   * - X4
     - SRAM buffer beside its new tap (pin slew up to 0.4 ns), leaf delays below the leaf
     - 0.519
     - 0.182 (offset +0.153)
     - All aims met, 10 edits, 406 s

X1 showed the main hazard of the step. A trial that changes a shared tree net leaves it on the
placement estimate, and the registers below read up to 0.8 ns late until the extraction is read
back. From X2 on, the step reads both SPEFs again whenever a trial has touched a net above a leaf,
and estimates only the nets that kept edits changed. A delay for an early leaf now goes between
the leaf and its registers, so no net above the leaf changes at all.

X4's ten edits, in the order the step made them:

.. code-block:: text

   u_delay0_u_sram_u_macro_clk1_clkbuf hung on clk_dsp_skew_1_4227681 as clkbuf_8 (was clkbuf_8 on clk_dsp_tree_0_0_1_2_net), 1 sinks from 3.745..3.745 to 3.474..3.474 ns, target 3.429
   u_delay2_u_sram_u_macro_clk1_clkbuf hung on u_delay2_u_sram_u_macro_clk1_clkbuf_delay_net as clkbuf_4 (was clkbuf_8 on u_delay2_u_sram_u_macro_clk1_clkbuf_delay_routed_net), 1 sinks from 3.458..3.458 to 3.338..3.338 ns, target 3.284
   took out clk_dsp_skew_1_3427674 ahead of clk_dsp_leaf_270, 2 registers from 3.627..3.627 to 3.437..3.437 ns
   clk_dsp_leaf_267 hung on clk_dsp_tree_0_0_1_5_net as clkbuf_8 (was clkbuf_16 on clk_dsp_tree_0_0_1_2_net), 5 sinks from 3.665..3.666 to 3.516..3.516 ns, target 3.482
   took out clk_dsp_skew_1_3527675 ahead of clk_dsp_leaf_269, 1 registers from 3.677..3.677 to 3.482..3.482 ns
   put clk_dsp_leaf_263_eco_delay1 (clkbuf_4) below clk_dsp_leaf_263, 1 registers from 3.366..3.366 to 3.567..3.567 ns
   took out sram_skew_93321_routed_0 ahead of clk_dsp_leaf_41, 10 registers from 3.392..3.393 to 3.262..3.264 ns
   u_lms_v.p1_rdata[18]$_DFF_P_/CLK from 3.490 to 3.207 ns (target 3.274), clk_dsp_leaf_13_net to clk_dsp_leaf_15_net
   removed clk_dsp_leaf_13, its last load moved
   put clk_dsp_leaf_176_eco_delay2 (clkbuf_4) below clk_dsp_leaf_176, 4 registers from 3.012..3.012 to 3.242..3.242 ns

.. list-table:: X4 on R10, before on S14's parasitics and after on the estimate (ns)
   :header-rows: 1

   * - Set
     - ss before
     - ss after
     - ff before
     - ff after
   * - clk_dsp spread, unscheduled with ports
     - 0.749
     - 0.519
     - 0.275
     - 0.176
   * - clk_afe spread
     - 0.236
     - 0.236
     - 0.074
     - 0.074
   * - pclk spread
     - 0.277
     - 0.277
     - 0.108
     - 0.108
   * - u_delay0 group, spread and offset
     - 0.394, +0.192
     - 0.182, +0.153
     - 0.149, +0.080
     - 0.063, +0.066
   * - u_delay2 group
     - 0.239, -0.023
     - 0.209, -0.025
     - 0.086, +0.003
     - 0.086, +0.002
   * - u_lms_v group
     - 0.288, -0.043
     - 0.178, -0.055
     - 0.114, -0.004
     - 0.068, -0.008

The other three SRAM groups were not touched and stay at 0.131 to 0.157 ns at ss. Setup WNS at ss
(+0.325 ns) and hold WNS at ff (+0.035 ns with func.sdc) were the same after the edits in that
session.

Stage runs on R10's routed database
-----------------------------------

Each of these ran ``make eco`` from a copy of R10's 5_route.odb in a work folder of its own, with
a snapshot of the working tree.

E11 stopped after the clock step: the repair that follows it stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, because the step had swapped and added cells outside the
resizer. The stage now estimates again after the edits and reads the extraction back over the
nets that they left alone (commit c2e3325).

E12 is the fault case in tests/cases/clock_eco: u_delay1's clk1 pin behind two clkdlybuf4s50_1
cells, 1.7 ns late. The step made its ten edits elsewhere, found no remedy for the chain, and the
stage stopped as it must:

.. code-block:: text

   Error: eco.tcl, 95 ECO: the clock ECO leaves SRAM group u_delay1.u_sram.u_macro spread 1.677 offset +0.085 at slow; SRAM group u_delay1.u_sram.u_macro spread 0.652 offset +0.043 at fast
   clock_eco: PASS, the clock ECO stopped on u_delay1.u_sram.u_macro

E13 is the first whole stage: both rounds, with routing. Round 1 made X4's ten edits, found no
hold to repair at its margin of 0.0374 ns, unrouted 14 touched nets and 72 kept nets with a
clipped pin, and routed them to 0 violations and 0 antenna nets (962 s at 6 threads, 436 s of it
in the router). Round 2 measured the routed result on its own extraction, found every set inside
its aim and made no edit:

.. list-table:: E13 after routing, on the stage's extraction (ns)
   :header-rows: 1

   * - Set
     - ss
     - ff
   * - clk_dsp spread, unscheduled with ports
     - 0.514 (3.067 to 3.581)
     - 0.175
   * - u_delay0 group, spread and offset
     - 0.181, +0.153 (clk1 at 3.506)
     - 0.062, +0.065
   * - u_delay2 group
     - 0.211, -0.025
     - 0.086, +0.003
   * - u_lms_v group
     - 0.179, -0.055
     - 0.069, -0.008

make check-clocks on E13's result with those parasitics passed every item at both corners. The
port windows stayed at 3.146 to 3.419 ns (clk_dsp), 3.207 to 3.373 (clk_afe) and 3.127 to 3.380
(pclk). The worst register clock-pin slew at tt_025C_1v80, on a tt extraction of the same
database, was 143.8 ps at u_lane_1_h.coef[168], the same pin and figure as S14 on R10.

The stage itself failed on its comparison of the sign-off modes:

.. code-block:: text

   Mode   Corner                   Setup WNS            Setup TNS             Hold WNS             Hold TNS  Verdict
   func   ss_100C_1v60     0.325 ->    0.317    0.000 ->    0.000    0.201 ->    0.201    0.000 ->    0.000  worse setup_wns
   func   ff_n40C_1v95     5.001 ->    5.001    0.000 ->    0.000    0.037 ->    0.058    0.000 ->    0.000  ok
   shift  ss_100C_1v60     8.417 ->    8.417    0.000 ->    0.000    0.201 ->    0.201    0.000 ->    0.000  ok
   shift  ff_n40C_1v95    11.683 ->   11.686    0.000 ->    0.000    0.037 ->    0.054    0.000 ->    0.000  ok
   FAIL func ss_100C_1v60 setup_wns 0.325 -> 0.317 ns at u_delay2.u_sram.u_macro/addr0[6]

The worst path is the same before and after, from accumulate_first to u_delay2's addr0[6]. No
cell on it changed and its own net kept its 247 wire segments, but the 0.32 pF net of _085976_
gained 3 fF, which added 5 ps there and 8 ps along the path. The rerouted nets changed the
coupling of their neighbours. The stage now repairs setup on the functional constraints (test
controls held, so that only sign-off's paths count) to 15 ps above the sign-off modes' worst slack
before the stage, whenever the session reads less than 5 ps above it (commit 4b52d39).

E14 ran the stage of commit 4b52d39 on the same database, at 4 threads with the release run
sharing the machine (1,697 s in all). Round 1 made the same ten edits. The setup check read func
setup at the slow corner at 0.3250 ns, within 5 ps of the reference, so the repair resized one
cell on the path into u_delay2's addr0[6] and took the session's figure to 0.411 ns. The round
routed 86 nets to 0 violations (628 s in the router, 1,229 s for the round). Round 2 found every
set inside its aims, func setup at 0.4142 ns, and nothing to repair, so it passed the database
through. The comparison and both clock checks passed:

.. code-block:: text

   Mode   Corner                   Setup WNS            Setup TNS             Hold WNS             Hold TNS  Verdict
   func   ss_100C_1v60     0.325 ->    0.414    0.000 ->    0.000    0.201 ->    0.201    0.000 ->    0.000  ok
   func   ff_n40C_1v95     5.001 ->    5.001    0.000 ->    0.000    0.037 ->    0.058    0.000 ->    0.000  ok
   shift  ss_100C_1v60     8.417 ->    8.417    0.000 ->    0.000    0.201 ->    0.201    0.000 ->    0.000  ok
   shift  ff_n40C_1v95    11.683 ->   11.686    0.000 ->    0.000    0.037 ->    0.054    0.000 ->    0.000  ok
   PASS no setup or hold WNS lower after the ECO, 4 modes and corners
   clock_skew ss_100C_1v60: PASS
   clock_skew ff_n40C_1v95: PASS

.. list-table:: E14 against R10, on the stage's extraction (ns)
   :header-rows: 1

   * - Set
     - R10 ss
     - E14 ss
     - R10 ff
     - E14 ff
   * - clk_dsp spread, unscheduled with ports
     - 0.749
     - 0.514
     - 0.275
     - 0.176
   * - clk_dsp spread, ports and pass-through
     - 0.273
     - 0.272
     - 0.091
     - 0.091
   * - u_delay0 group
     - 0.394
     - 0.185
     - 0.149
     - 0.063
   * - u_delay2 group
     - 0.239
     - 0.211
     - 0.086
     - 0.086
   * - u_lms_v group
     - 0.288
     - 0.179
     - 0.114
     - 0.069

E13 and E14 were judged on the stage's own extraction, which equals sign-off's on R10 (E10). The
release run that follows builds on a different route, since the framer bus repeaters change
global routing, so its figures come from its own sign-off (runs/release_1_4.rst).
