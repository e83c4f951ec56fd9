Release 1.3: runs R9 and R10
============================

Both runs are one `make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record` from a clean
clone with an empty build folder. The flow against release 1.2 (run R7, commit 8c76b0f) is the
tree of R8 with the macro detour in its loads, the trimmed root padding and the output pins driven
from buffers beside them (runs/clock_calibration.rst).

R9: commit 494b73c
------------------

R9 stopped in global routing after 2,142 s, in the repair that follows the global route:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'txf_out_data_18_pin/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net txf_out_data_18_pin_net
   Error: global_route.tcl, 121 RSZ-3006

The output pin buffers were marked dont_touch, so that repair would neither size nor remove them.
The repair then wanted a buffer ahead of one of them on its long input net and stopped. In trial
C19 the buffers were not marked and every one of them stayed beside its pin through global route,
so the mark was taken off (commit 5836a29). Up to that point R9 repeated trial C25 (the same code
on the same global placement, 3 threads): its tree-stage log gives the same padding, the same
insertion figures and the same slack, to the last digit.

R10: commit 5836a29, release 1.3
--------------------------------

R10 took 8,116 s in all, while other runs shared the machine. Its own sign-off, S14, gave
**SIGNOFF PASS, 28 passed**; not applicable: lock (the clone has no locked limits beside it;
make test checks the lock), frozen, rebuilt, levels, faults, record. The four-state check, the
scan shift simulation of all eight chains and the floorplan check (23 of 23) passed. make
check-clocks failed on two items at ss_100C_1v60 and passed at ff_n40C_1v95, so the make target
itself ended with ``signoff: FAIL`` (exit 2) after sign-off's own PASS. Up to global routing
R10 repeats trial C22: its tree-stage and global-route logs give the same padding, SRAM group
figures, repair and antenna counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 32 s
   * - Floorplan
     - 52 s
   * - Placement
     - 8 min 58 s
   * - Clock tree, trial global route and repair
     - 24 min 24 s
   * - Global route, SRAM pin buffers, antennas and repair
     - 18 min 27 s
   * - Detailed route and antennas
     - 45 min 17 s
   * - Fill cells, report, stream
     - about 3 min
   * - Sign-off S14 and the project's scripts
     - about 32 min (DRC 1,732 s)

Timing in S14, TNS 0 in every mode and corner (the setup column is sign-off's worst figure for the
mode and corner, recovery included):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func ss_100C_1v60
     - +0.325
     - +0.201
   * - func tt_025C_1v80
     - +4.410
     - +0.095
   * - func ff_n40C_1v95
     - +5.001
     - +0.037
   * - shift ss_100C_1v60
     - +8.417
     - +0.201
   * - shift tt_025C_1v80
     - +10.716
     - +0.095
   * - shift ff_n40C_1v95
     - +11.683
     - +0.037

Clock-pin slew 143.8 ps at tt_025C_1v80, IR drop 0.354% (6.37 mV), power 111.2 mW, 105,426
placed cells, utilization 49.41% routed (46.44% at the floorplan), hold buffers 0.14% of the
standard-cell area (101 cells). The worst slew of the design is now the input of an output pin's
buffer, txf_out_data_41_pin/A, at 0.962 ns against 1.0 ns. It ends the 840 um wire from the
pass-through register, which the repairs after global routing left as it was. In S12 the worst
was the output pin txf_out_data[58] itself at 0.995 ns.

Output pins
~~~~~~~~~~~

With sign-off's ss_100C_1v60 parasitics and the functional constraints (own script, the same on
both runs; its port slews read lower than sign-off's, which gave 0.995 ns for txf_out_data[58] in
S12 where this script gives 0.550):

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (S12)
     - R10 (S14)
   * - Worst output pin slew
     - 0.635 ns (m_axis_tdata[12])
     - 0.088 ns (scan_out[5], which has no pin buffer)
   * - Worst buffered output pin slew
     - not buffered
     - 0.068 ns (txf_out_data[3])
   * - Pass-through to output, worst slack
     - +2.97 ns (txf_out_data[33])
     - +3.08 ns (txf_out_data[39])
   * - Stream output, worst slack
     - +2.83 ns (m_axis_tdata[21])
     - +2.77 ns (m_axis_tdata[10])

Clock check
~~~~~~~~~~~

make check-clocks with S14's parasitics, ss_100C_1v60:

.. code-block:: text

   Skew at ss_100C_1v60 (ns)
     Set                                               Count Earliest   Latest   Spread     Mean Outside band
     clk_dsp port registers and pass-through flops       262    3.146    3.418    0.273    3.346            0
     clk_dsp unscheduled flops with port registers      5201    3.012    3.761    0.749    3.329            9
     clk_afe port registers                               80    3.207    3.373    0.166    3.264            0
     clk_afe unscheduled flops with port registers       758    3.207    3.442    0.236    3.320            0
     pclk port registers                                 132    3.127    3.380    0.253    3.273            0
     pclk unscheduled flops with port registers          257    3.110    3.387    0.277    3.272            0
   PASS clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns
   PASS clk_afe port registers within 3.0 to 3.5 ns
   PASS pclk port registers within 3.0 to 3.5 ns
   FAIL clk_dsp unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.749): earliest u_tracker2.energy[16]$_DFF_P_/CLK at 3.012, latest u_delay0.p0_rdata[1]$_DFF_P_/CLK at 3.761
   FAIL u_delay0.u_sram.u_macro clock pins and 40 captures within 0.3 ns of each other (spread 0.394): clock pins at 3.491 and 3.745, captures 3.366 to 3.761 ns
   PASS u_lms_v.u_sram.u_macro clock pins and 32 captures within 0.3 ns of each other (spread 0.288)
   PASS no sink above 4.0 ns (latest 3.761 ns of 6548)
   clock_skew ss_100C_1v60: FAIL (2)

ff_n40C_1v95 passes every item: spreads 0.091 and 0.275 ns (clk_dsp), 0.060 and 0.074 (clk_afe),
0.098 and 0.108 (pclk), SRAM groups 0.044 to 0.149, latest sink 1.390 ns.

Achieved against planned offsets (group mean minus the clock's unscheduled mean; spread of the
group in the last column of each corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Planned
     - ss achieved
     - ss spread
     - ff achieved
     - ff spread
   * - lane_products
     - +0.200
     - +0.249
     - 0.296
     - +0.107
     - 0.101
   * - u_delay0.u_sram
     - 0
     - +0.192
     - 0.394
     - +0.080
     - 0.149
   * - u_delay1.u_sram
     - 0
     - +0.036
     - 0.137
     - +0.024
     - 0.044
   * - u_delay2.u_sram
     - 0
     - -0.023
     - 0.239
     - +0.003
     - 0.086
   * - u_delay3.u_sram
     - 0
     - -0.009
     - 0.157
     - +0.009
     - 0.059
   * - u_lms_h.u_sram
     - 0
     - -0.011
     - 0.131
     - +0.003
     - 0.044
   * - u_lms_v.u_sram
     - 0
     - -0.043
     - 0.288
     - -0.004
     - 0.114

The windows came out where the padding aimed (specification, latency budget): clk_dsp 3.146 to
3.418 ns against 3.10 to 3.39 aimed, clk_afe 3.207 to 3.373 against 3.13 to 3.38, pclk 3.127 to
3.380 against 3.15 to 3.36. Each lies at least 0.08 ns inside the window.

Both misses are u_delay0's group. At the trial global route of the tree stage its clock pin clk1
read 3.529 ns, 0.2 ns later than the rest of the group, and the second pass delayed eight of its
capture leaves to meet it. At global route (G13) the group was whole at 3.409 to 3.536 ns, but
already the clock's latest unscheduled sinks (+0.166 ns offset). After extraction clk1 came out
at 3.745 ns and the delayed captures up to 3.761, so the group spread 0.394 ns and the clock's
unscheduled flops, which count the SRAM captures, 0.749 ns. The pass matched the captures to a
late pin where it should have brought that pin forward. R10 improves on R7 in u_lms_v (0.288
against 0.483), the windows' margins and the output pins, and is worse in the clk_dsp spread
(0.749 against 0.633). R8's spread of 0.563 ns stays the best.

Hand-off and ECO
~~~~~~~~~~~~~~~~

make handoff ran on R10 with S14's parasitics in 524 s at 6 threads, and every view was checked as it
was read (doc/integration.rst).

R10 was built before the ECO stage joined make (commit bfc00e1). The stage was run on a copy of
R10's routed database from a clone of that commit, 4 threads, 918 s. Its own extraction read hold
at -0.003 ns at the fast corner (sign-off S14: +0.037 ns), so it added one hold buffer, routed 74
nets (2 touched, 72 with a clipped pin) to 0 violations in 663 s, and wrote a database that
differs from R10's:

.. code-block:: text

   ECO before: 0 slew and 0 capacitance violators
   ECO before: setup WNS -0.515 ns at slow, hold WNS -0.003 ns at fast
   ECO: 1 cells new or resized, 0 removed
   ECO: router left 0 violations after 663 s
   ECO after: setup WNS -0.516 ns at slow, hold WNS 0.045 ns at fast

The setup figure is the flow's constraints on the APB crossing, which sign-off's modes pass. A
make signoff from main therefore builds R10's layout with one more hold buffer. That layout was
not signed off.
