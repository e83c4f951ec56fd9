Global and detailed routing
===========================

These runs route the clock-tree database of run C5 (cts_clock_tree.rst) in the ORFS stages with
flow/pre_global_route.tcl and flow/post_global_route.tcl as hooks, on eight threads. Signals use
met1 to met4 and the clock met3 and met4. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold, with the flow's SDC.

Global routing
--------------

The hook reserves 45% of met1, 35% of met2 and 10% of met3 and met4 for pin access, in place of the
stock 20% on every layer. The router removed its overflow in 11 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            449880        158961           35.33%             0 /  0 /  0
   met2            500340        168497           33.68%             0 /  0 /  0
   met3            516329        123569           23.93%             0 /  0 /  0
   met4            354058         41922           11.84%             0 /  0 /  0
   Total          1820607        492949           27.08%             0 /  0 /  0

The incremental routes after repair left five gcells with an overflow of 1 to 3 on vertical
tracks, near x = 1304 um and x = 670 to 900 um in the centre band, among clock and scan-enable
nets. The detailed router resolves such spots.

With the global routes' estimates, setup read -2.07 ns at the start of repair, against -0.01 ns
after the tree with placement estimates. In run G1 repair over every failing endpoint ran for 28
minutes, reached -0.66 ns and -128 ns of TNS on 592 endpoints, and was stopped: the worst path, the
write data of u_lms_h's SRAM, did not move in its last 15 minutes. Run G2 repairs the worst 5% of
endpoints for total slack (TNS_END_PERCENT set in the hook) and ended at -0.643 ns and -102.7 ns
on 367 endpoints, with 38 more hold buffers (327 in all, 0.45% of the standard-cell area).

Antennas were repaired twice. The stage's own repair (MAX_REPAIR_ANTENNAS_ITER_GRT, left at the
flow's default) inserted 4,721 diodes in five rounds and left 9 nets. The hook then repaired again
with a ratio margin of 30%, because the SRAM pins carry only an estimated gate area: it found 716
violations at that margin, inserted another 5,082 diodes and left 2 nets without the margin, one of
them u_lane_0_v.term_i[6]. The 9,803 diodes are far more than the nets need, and the stage's own
repair should be turned off in favour of the hook's.

Run R1: routing of the tree with gates at leaf depth
----------------------------------------------------

R1 routes the clock-tree database of C6 (commit 79a12b2) with the same hooks on ten threads. The
stage's own antenna repair is now off (MAX_REPAIR_ANTENNAS_ITER_GRT left empty), so only the hook
repairs, with its 30% margin.

Global routing reached no overflow after 11 extra iterations, with usage close to G2's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            453553        158541           34.96%             0 /  0 /  0
   met2            501590        168863           33.67%             0 /  0 /  0
   met3            519879        119384           22.96%             0 /  0 /  0
   met4            355058         45066           12.69%             0 /  0 /  0

With the global routes' estimates, setup read -1.787 ns and -325.3 ns of TNS at the start of
repair, against +0.022 ns after the tree with placement estimates. The worst endpoints were the
trackers' energy registers (the squares of four working-copy values and their sum in one cycle)
and the stream's pair register behind the slicer, the two paths left at -0.33 and -0.35 ns in P4.
Repair of the worst 5% of endpoints took 4 minutes and ended at -0.343 ns and -56.7 ns on 171
endpoints, worst at u_lane_0_v.term_i[19]; hold was repaired to +0.051 ns with 27 buffers.

The hook's antenna repair inserted 8,220 diodes in five rounds (4,330, 1,789, 992, 638 and 471)
and left 16 nets above the ratio with its margin. That is 1,600 fewer than G2's two repairs, and
still far more diodes than the nets need: the margin of 30% is applied to every net, not only to
the SRAM inputs that carry an estimated gate area.

Detailed routing took 23 minutes on ten threads and ended with no violation. The first pass left
40,699, mostly met1 shorts and spacing, which the repair passes cleared:

.. code-block:: text

   iteration    0      1      2     3    4   5  6  7  8  9  10  11
   violations   40699  21101  19625 2826 162 23 7  7  1  1  1   0

The stage's antenna check then found 89 violations, and the repair's incremental global route
stopped before the database was written:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_dsp
   [ERROR GRT-0183] Net net24901: heap underflow during 3D maze routing.
   Error: detail_route.tcl, 71 GRT-0183

The tree's root nets carry the tree builder's non-default rule. flow/pre_global_route.tcl now takes
every non-default rule off before global routing, and the next runs route from there.

Run R2: the routed and streamed database
----------------------------------------

R2 is the whole flow from synthesis at commits 0de319a and 9792da4 on six threads: clk_dsp pinned
at the middle of the centre band (P7), the SRAM group step allowed to delay leaves that also drive
the tree builder's dummy loads (C7), the schedule planned at +0.40 ns, and the non-default rules
taken off before global routing. A second build of the same commit on eight threads gave the same
violation count after the first detailed-routing pass (41,457) and was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Detailed placement (P7, ideal clocks)
     - -0.14 ns, -0.26 ns TNS
   * - Clock tree after repair (C7, placement parasitics)
     - +0.006 ns, hold +0.051 ns with 83 hold buffers; SRAM groups 0.13 to 0.18 ns
   * - Global route after repair (routes' estimates)
     - -0.262 ns, -49.7 ns TNS on 91 endpoints, hold +0.052 ns, no overflow
   * - Antenna diodes from the hook
     - 8,929 in five rounds, 16 nets left
   * - Detailed route
     - 41,457 violations after the first pass, 0 after the last, in 60 minutes with three rounds of
       antenna repair (229 and 176 more diodes), 13 nets left over the ratio
   * - Sign-off parasitics, func at ss (S3)
     - +0.263 ns setup, +0.187 ns hold

The first stream stopped in def2stream, because the SRAM LEF cell had no GDS cell to merge:

.. code-block:: text

   [ERROR] LEF Cell 'sky130_sram_1kbyte_1rw1r_32x256_8' has no matching GDS/OAS cell. Cell will be empty.

The gds stage now passes the kit's SRAM GDS to the merge, and the stream (122 MB) then matched
every LEF cell. Setup read 0.5 ns better with extracted parasitics than with the global routes'
estimates.
