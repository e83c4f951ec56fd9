Release run R5 and sign-off S8
==============================

R5 is one `make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit 610fe96 with an empty build folder. It took 8,054 s in all. Its own sign-off, S7, gave
SIGNOFF FAIL for one reason only: the antenna check passed, and sign-off fails a pending row under
which nothing fails. The row was taken off (commit 5f871ee), and sign-off ran again on the same
database as S8. The design files of 5f871ee are those of 610fe96.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 57 s
   * - Floorplan
     - 53 s
   * - Placement
     - 9 min 40 s
   * - Clock tree and repair
     - 13 min 19 s
   * - Global route, SRAM pin buffers, antennas and repair
     - 16 min 25 s
   * - Detailed route and antennas
     - 50 min 33 s
   * - Fill, report, stream
     - 3 min 30 s
   * - Sign-off (S7), the project's scripts and the SRAM views
     - about 55 min

Timing in S7, TNS 0 in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func ss_100C_1v60
     - +0.332
     - +0.318
   * - func tt_025C_1v80
     - +4.536
     - +0.093
   * - func ff_n40C_1v95
     - +5.144
     - +0.042
   * - shift ss_100C_1v60
     - +8.641
     - +0.318
   * - shift tt_025C_1v80
     - +10.903
     - +0.093
   * - shift ff_n40C_1v95
     - +11.876
     - +0.042

Against R4 (runs/release_r4.rst), the SRAM pin buffers and the repair after the diodes
(runs/sram_pins.rst) close the antenna check (8 nets to none) and the capacitance check (4 SRAM
outputs to none), and bring the slew misses from 673 to 115 pins and the clock-pin slew from
225.6 ps on 94 pins to 161.6 ps on 50. DRC, LVS, IR drop (0.34%, 6.08 mV), crossings and
equivalence pass. Power on the bench workload is 108.6 mW.

The project's scripts in the same run: the four-state check passed (2,804 checks), the scan shift
passed on all eight chains (920, 920, 920, 920, 920, 921, 758 and 257 flops), the floorplan check
passed (23 of 23), and make check-clocks failed at ss on the clk_dsp window and skew, on 143 sinks
above 4.0 ns and on the u_delay0 SRAM group:

.. code-block:: text

   Insertion delay at ss_100C_1v60 (ns)
     Group                                 Count      Min     Mean      Max
     clk_dsp unscheduled flops              5201    3.435    3.707    4.071
     clk_dsp port registers                  262    3.546    3.712    4.042
     clk_dsp pass-through flops               65    3.546    3.777    4.042
     clk_afe port registers                   80    3.215    3.285    3.371
     pclk port registers                     132    3.072    3.204    3.414
     u_delay0.u_sram and captures             42    3.623    3.814    3.996
     u_delay1.u_sram and captures             42    3.554    3.625    3.804
     u_delay2.u_sram and captures             42    3.541    3.630    3.692
     u_delay3.u_sram and captures             42    3.561    3.664    3.760
     u_lms_h.u_sram and captures              34    3.812    3.844    3.868
     u_lms_v.u_sram and captures              34    3.782    3.875    3.963
     scheduled lane_products                 320    3.790    3.962    4.105
   FAIL u_delay0.u_sram.u_macro clock pins and 40 captures within 0.3 ns of each other (spread 0.373)
   lane_products  planned +0.200  achieved +0.255 at ss, +0.109 at ff

   Insertion delay at ff_n40C_1v95 (ns)
     clk_dsp unscheduled flops              5201    1.244    1.340    1.496
     clk_dsp port registers                  262    1.297    1.343    1.496
     clk_afe port registers                   80    1.200    1.229    1.259
     pclk port registers                     132    1.116    1.151    1.221
   clock_skew ff_n40C_1v95: PASS

At ff every group passes, the SRAM groups spread 0.022 to 0.166 ns. Hold buffers are 0.17% of the
standard-cell area (121 cells named hold<N>, 1,214 um2), and utilization is 46.44% at the floorplan
and 49.09% routed.

The clock tree came out later than R4's: the clk_dsp mean is 3.707 ns against 3.589, and 143 sinks
lie above 4.0 ns against 2. The SRAM clock buffers stand at the macros' pins, so every leaf net that
feeds one carries a long branch to the macro, and the quarters above those leaves drive more wire.
At the tree stage this read 0.05 ns on the clk_dsp mean (3.561 against 3.509 ns with placement
parasitics); extracted it is 0.12 ns. The u_delay0 group misses because one of its clock pins sits
at 3.628 ns and its latest capture at 3.996 ns.
