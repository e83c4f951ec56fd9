Release run R6 and sign-off S10
===============================

R6 is one `make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit f99810e with an empty build folder. It took 7,167 s in all. Its own sign-off, S9, gave
SIGNOFF FAIL for one reason only: the electrical check passed, and sign-off fails a pending row
under which nothing fails. The row was taken off (commit cee3ccc), and sign-off ran again on the
same database as S10 (1,658 s at 12 jobs): **SIGNOFF OPEN, 27 passed, open: clocks**. The design
files of cee3ccc are those of f99810e. The flow against R5 (runs/release_r5.rst): the SRAM clock
buffers are leaves of the clk_dsp tree, the clock-gate clones drive at most 12 registers and 36 fF
(runs/clock_leaves.rst), and the last repair at global route has a 30% slew margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2 min 2 s
   * - Floorplan
     - 51 s
   * - Placement
     - 8 min 29 s
   * - Clock tree and repair
     - 12 min 30 s
   * - Global route, SRAM pin buffers, antennas and repair
     - 15 min 20 s
   * - Detailed route and antennas
     - 47 min 9 s
   * - Fill, report, stream
     - 2 min 53 s
   * - Sign-off (S9), the project's scripts and the SRAM views
     - about 30 min

Timing in S10 (the same in S9), TNS 0 in every mode and corner. The setup column is sign-off's
figure for the mode and corner, which counts recovery too (shift at ss: setup 8.756 ns, recovery
8.399):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func ss_100C_1v60
     - +0.239
     - +0.313
   * - func tt_025C_1v80
     - +4.521
     - +0.099
   * - func ff_n40C_1v95
     - +5.173
     - +0.047
   * - shift ss_100C_1v60
     - +8.399
     - +0.313
   * - shift tt_025C_1v80
     - +10.699
     - +0.099
   * - shift ff_n40C_1v95
     - +11.655
     - +0.047

Against R5, the 30% slew margin closes the electrical check (115 slew pins to none, capacitance
still clean), and the lighter clones bring the clock-pin slew misses from 50 pins at 161.6 ps to 2
pins at 165.5 ps. The two are the only loads of one clkbuf_16 leaf, clk_dsp_leaf_12, which stands at
(1864, 1447) um, at the edge of an SRAM keepout, with its registers u_tracker3.energy[16] at
(1626, 1656) and u_lms_v.p1_rdata[5] at (1736, 1232): the leaf limit counts load and registers but
no span. Antennas, DRC, LVS, IR drop (0.35%, 6.24 mV), crossings and equivalence pass. Power on the
bench workload is 110.8 mW. Setup at ss is 0.09 ns lower than R5's, on probe_first into
u_delay2's address; hold at ff is 0.005 ns higher.

The project's scripts in the same run: the four-state check passed (2,804 checks), the scan shift
passed on all eight chains (920, 920, 920, 920, 920, 921, 758 and 257 flops), the floorplan check
passed (23 of 23), and make check-clocks failed at ss on the clk_dsp window and skew, on 275 sinks
above 4.0 ns and on the u_lms_v SRAM group:

.. code-block:: text

   Insertion delay at ss_100C_1v60 (ns)
     Group                                 Count      Min     Mean      Max
     clk_dsp unscheduled flops              5201    3.449    3.694    4.158
     clk_dsp port registers                  262    3.497    3.655    3.787
     clk_dsp pass-through flops               65    3.497    3.621    3.787
     clk_afe port registers                   80    3.182    3.266    3.347
     pclk port registers                     132    3.085    3.183    3.331
     u_delay0.u_sram and captures             42    3.699    3.791    3.951
     u_delay1.u_sram and captures             42    3.533    3.636    3.726
     u_delay2.u_sram and captures             42    3.669    3.716    3.839
     u_delay3.u_sram and captures             42    3.555    3.672    3.783
     u_lms_h.u_sram and captures              34    3.834    3.931    3.941
     u_lms_v.u_sram and captures              34    3.758    4.001    4.101
     scheduled lane_products                 320    3.864    3.989    4.108
   FAIL clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns: 261 outside
   FAIL clk_dsp unscheduled flops within 0.3 ns of their mean 3.694: 153 outside, worst u_tracker3.moment_sum[0]$_DFFE_PN0P_/CLK at 4.158
   FAIL u_lms_v.u_sram.u_macro clock pins and 32 captures within 0.3 ns of each other (spread 0.343): clock pins at 3.758 and 3.812, captures 3.776 to 4.101 ns
   FAIL no sink above 4.0 ns (latest 4.158 ns of 6548): 275 above
   lane_products  planned +0.200  achieved +0.295 at ss, +0.123 at ff (pass)

   Insertion delay at ff_n40C_1v95 (ns)
     clk_dsp unscheduled flops              5201    1.244    1.335    1.504
     clk_dsp port registers                  262    1.280    1.318    1.385
     clk_afe port registers                   80    1.190    1.222    1.251
     pclk port registers                     132    1.106    1.146    1.191
   clock_skew ff_n40C_1v95: PASS

At ff every group passes; the SRAM groups spread 0.047 to 0.130 ns. Hold buffers are 0.16% of the
standard-cell area (118 cells named hold<N>, 1,181 um2). Utilization is 46.44% at the floorplan and
49.38% routed; sign-off counts 106,194 placed cells, taps and diodes included.

Against R5, the clk_dsp mean is 3.694 ns against 3.707, and the port and pass-through registers
end at 3.787 ns against 4.042. The u_delay0 group passes now (0.252 ns against 0.373). The spread
of the unscheduled flops grew (153 outside the band against 46, 275 sinks above 4.0 ns against 143):
the late end is one branch of u_tracker3 at 4.16 ns and the u_lms_v captures, which reach 4.10 ns
while u_lms_v's clock pins sit at 3.76 and 3.81. At global route (trial G6, the same tree except
for u_lms_v's delay stage) the latest sink read 3.985 ns, so extraction added about 0.17 ns there.
