Clock tree, scan chains and repair after the tree
=================================================

These runs take the placed database into the ORFS clock-tree stage with the project's own hooks:
flow/pre_cts.tcl (scan stitching, SRAM clock pins, scan-enable tree) before the tree builder, and
flow/cts.tcl (SRAM clock pins, trunk buffer, leaf balancing, root padding, skew schedule, repair)
after it. Figures are at ss_100C_1v60 and ff_n40C_1v95 with the flow's SDC, 5% derates and
placement parasitics. Insertion is the mean of early and late arrival at each register's clock pin.
Runs C1 and C2 used the placement of commit b734363 (120,119 cells), and C3 to C5 the placement of
commit e3525bb (96,642 cells). Eight threads were used throughout.

Stock tree (C1)
---------------

The stock tree builder gave clk_dsp a mean insertion of 5.00 ns at the slow corner, with register
arrivals spread from 4.0 to 5.5 ns. Two causes stood out in the clock path:

.. code-block:: text

   1.01    1.01 ^ clk_dsp (in)
   0.79    1.80 ^ clkbuf_0_clk_dsp/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   0.38    3.32 ^ u_lane_0_h.u_bank_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
   ...
   0.34    4.20 ^ _198796_/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The port drives about 1.1 mm of unbuffered wire to the root buffer at the sinks' centroid, and the
lanes' coefficient banks sit behind two levels of clock gates, each with its own two-level subtree.
The tree builder balanced those branches with 48 delay buffers and still left about 1 ns of spread.

Scan enable was a second problem. repair_design buffered its 6,356 loads as one chain of about 45
buffers along the net's Steiner tree, so the flow's SDC (scan_en free, a quarter period of input
delay) saw it arrive 25 ns after the edge, -7.85 ns of slack.

Fixes: a clkbuf_16 now stands beside each clock port and drives the trunk west along the centre
band; leaves whose registers arrive more than 0.25 ns ahead of the late tenth get a buffer in
front of their driver, round by round; scan enable gets its own tree of buf_8 in tiles of 60, 180
and 540 um before repair. Taking the buffers out of the gated subtrees was also tried on the C1
database and made the spread worse (some gates then drove 50 to 90 registers, up to 9.2 ns), so it
was dropped.

Balanced tree without a schedule (C2, C3)
-----------------------------------------

With the trunk buffer and leaf balancing, clk_dsp came to 4.57 ns (C2) and 4.39 ns (C3) at the slow
corner, with the registers from 0.15 ns below to 0.6 ns above the mean, the top of that range being
the scheduled group of C4. clk_afe and pclk were padded at the root with clkbuf_2 cells to a mean
of 3.21 ns. Repair after the tree left the lane product registers failing:

.. code-block:: text

   final |  2 | 200 | 40 | 2 | 46 | +0.1% | -0.107 | -0.1 | -0.2 | 3 | u_lane_3_v.term_i\[19\]$_DFF_PN0_/D
   u_lane_3_v.term_q[18]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   16.75   17.03   -0.28 (VIOLATED)

The second line is after detailed placement. In C2 (older RTL) repair stalled at -0.415 ns on the
same registers. The SRAM groups first came out with up to 0.58 ns between a macro's clock pin and
its captures. A first attempt to delay the early capture leaves measured stale arrivals and added
four buffers on each, which moved u_lms_v's macro along with its captures (0.675 ns). The
measurement now forces a timing update, and only leaves whose loads are all registers are delayed.

Skew schedule (C4, C5)
----------------------

The product registers take the complex multiply from the held operands, and feed only the 26-bit
prefix add of the accumulator, which has several nanoseconds to spare. They form the one scheduled
group, ``lane_products`` (u_lane_*.term_*, 320 registers) in flow/skew_schedule.csv, with +0.50 ns
planned. The lane accumulators get no offset. Each leaf that clocks the group gets clock buffers in
front of the group's pins alone until it reaches the plan.

.. list-table::
   :header-rows: 1

   * - Corner
     - Planned (ns)
     - Achieved mean (ns)
     - Min (ns)
     - Max (ns)
   * - ss_100C_1v60
     - +0.50
     - +0.537
     - +0.452
     - +0.648
   * - ff_n40C_1v95
     - +0.50
     - +0.237
     - +0.194
     - +0.277

The fast corner shrinks the offset as expected for cell delay, and its smallest value lies 0.006 ns
outside the 0.3 ns band around the plan.

C4 closed setup after the tree (-0.01 ns after detailed placement, 289 hold buffers, hold +0.04 ns
at the fast corner), but global routing stopped at once:

.. code-block:: text

   [ERROR GRT-0029] Pin wire28094/X does not have geometries below the max routing layer (met4).

wire28094 was a sky130_fd_sc_hd__probe_p_8, whose pin is on met5. The CTS stage sets the platform's
dont-use list only after the PRE hook, so repair_design in flow/pre_cts.tcl could use it. The hook
now sets that list itself, and C5 is the same run with that change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C3
     - C4
   * - clk_dsp mean insertion, ss (ns)
     - 5.00
     - 4.38
     - 4.39
   * - clk_dsp register spread about the mean, ss (ns)
     - about -1.0 to +0.5
     - -0.15 to +1.23
     - -0.17 to +0.61
   * - Port registers, ss (ns)
     - not measured
     - 4.25 to 4.62
     - 4.25 to 4.62
   * - clk_afe and pclk port registers, ss (ns)
     - not padded
     - 3.08 to 3.34
     - 3.08 to 3.34
   * - Widest SRAM group, ss (ns)
     - not measured
     - 0.675 (u_lms_v)
     - 0.614 (u_lms_v)
   * - Setup WNS after repair, ss (ns)
     - not repaired
     - -0.28
     - -0.01
   * - Hold buffers
     - not repaired
     - 343
     - 289

These figures led to the changes below.

Gates at leaf depth (trials on P5, C6)
--------------------------------------

The trials below ran the tree builder alone on the placement of P5 (commit dc86c8a), with the same
scan stitching, and measured clk_dsp at ss_100C_1v60 with placement parasitics, before any
balancing, padding or schedule. The stock tree, with one gate level in the lanes, still put clk_dsp
at 5.45 ns. Its latest path showed where the time went:

.. code-block:: text

   port clk_dsp                                     1.156  (1.1 mm of port wire to the root)
   clkbuf_1_0_0_clk_dsp         -> delaybuf_21..17  2.35 to 4.66  (seven delay buffers)
   u_lane_3_h.g_slot[6].u_gate.u_cell/CLK           5.313
   clkbuf_0_ and clkbuf_1_1__f_ below the gate      5.62, 5.88
   u_lane_3_h.coef[78]$_DFF_PN0_/CLK                6.189

The builder treats each gate as a sink with the delay of its own subtree, grows two levels of
buffers even below a gate of 20 registers, and pads the free registers at the root to match.
Gates of up to 277 registers had three levels below them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean (ns)
     - Min to max (ns)
     - Port registers (ns)
   * - Stock tree
     - 5.45
     - 4.37 to 6.19
     - 5.45 to 5.69
   * - Trunk buffer at the port after the tree
     - 4.63
     - 3.56 to 5.38
     - 4.64 to 4.88
   * - Same, builder without insertion delay (-no_insertion_delay)
     - 4.05
     - 3.00 to 5.75
     - 3.31 to 3.74
   * - Same, gates split to 24 registers and their subtrees removed
     - 3.93
     - 3.11 to 4.87
     - 3.46 to 3.61
   * - Same, each gate moved up a level with one clock buffer below it
     - 3.82
     - 3.12 to 4.45
     - 3.50 to 3.67
   * - Same, each gate placed beside that buffer
     - 3.81
     - 3.14 to 4.25
     - 3.54 to 3.70

A gate that drives 24 registers directly, with no buffer, reached them 1.36 ns after its clock
pin, so every gate keeps one clock buffer. The last row is now the flow: flow/gate_split.tcl
splits every gate of more than 24 registers into clones by tile before the tree (25 gates gave
61 clones), CTS_ARGS adds -no_insertion_delay, and flow/gate_leaves.tcl removes the subtrees
below the gates, moves each gate up to the net that drives its leaf buffer and gives it one
clkbuf_16 at its registers' centre. The trunk buffer, leaf balancing, SRAM groups, padding and the
schedule follow as before.

Run C6 is that flow on the placement of P6 (commit 79a12b2). The tree builder and the leaf step
put clk_dsp at 4.56 ns before the trunk buffer, and 3.95 ns after the trunk buffer and three
rounds of leaf balancing. Repair after the tree closed setup at +0.022 ns with placement
parasitics and left hold at +0.050 ns at the fast corner with 148 hold buffers. make check-clocks
on its database:

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - C4
     - C6
   * - clk_dsp unscheduled flops, min to max (ns)
     - not measured
     - 3.830 to 4.854, mean 3.995
   * - clk_dsp port registers and pass-through flops (ns)
     - 4.25 to 4.62
     - 3.913 to 4.655
   * - Unscheduled flops outside 0.3 ns of the mean
     - 190
     - 173
   * - Sinks above 4.0 ns
     - 5,533
     - 2,039
   * - SRAM groups over 0.3 ns
     - u_lms_v 0.614
     - u_delay0 0.850, u_lms_v 0.776
   * - lane_products achieved (planned +0.50), ss and ff
     - +0.536, +0.237
     - +0.533, +0.193
   * - clk_afe and pclk port registers (ns)
     - 3.08 to 3.34
     - 3.251 to 3.369, 3.180 to 3.391
   * - Hold buffers, share of standard-cell area
     - 0.40%
     - 0.21%

The late sinks sit around u_delay0 and u_lms_v, where the SRAM clock pins joined a late leaf
(u_delay0.head[1] at 4.854 ns). The fast corner shrinks the schedule to +0.193 ns, 0.307 ns short
of the plan, so the lane_products group fails there by 7 ps.

Open: clk_dsp's insertion stays near 4.4 ns, above the 3.0 to 3.5 ns window and the 4.0 ns limit
for any sink, because two levels of clock gates with their own subtrees sit below a trunk of about
1.1 mm. u_lms_v's clock pins arrive about 0.6 ns after its earliest capture register, which breaks
the 0.3 ns SRAM group of the design review (R1); the other five groups lie within 0.16 to 0.28 ns.
