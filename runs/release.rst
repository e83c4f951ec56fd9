Release run R7 and sign-off S12
===============================

R7 is one `make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit 8c76b0f with an empty build folder. It took 6,711 s in all. Its own sign-off, S11, gave
SIGNOFF FAIL for one reason only: every clock item passed, clock-pin slew included, and sign-off
fails a pending row under which nothing fails. The row was taken off (commit 6f6be6d on the
project's history; the same change on top of 8c76b0f in the release clone), and sign-off ran again
on the same database as S12 (1,700 s at 8 jobs): **SIGNOFF PASS, 28 passed**; not applicable:
lock (the release clone has no locked limits beside it; make test checks the lock), frozen,
rebuilt, levels, faults, record. The flow against R6 (runs/release_r6.rst): leaves span at most
250 um, and every stage of the clock tree whose load passes 0.15 pF is driven by clkbuf_16 side by
side (runs/clock_stages.rst, trial C15, which R7 repeats exactly up to global routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - about 1 min 40 s
   * - Floorplan
     - 42 s
   * - Placement
     - 8 min 10 s
   * - Clock tree and repair
     - 9 min 23 s
   * - Global route, SRAM pin buffers, antennas and repair
     - 14 min 48 s
   * - Detailed route and antennas
     - 42 min 59 s
   * - Fill, report, stream
     - about 3 min
   * - Sign-off (S11), the project's scripts and the SRAM views
     - about 32 min (S11 alone 1,608 s)

Timing in S12 (the same in S11), TNS 0 in every mode and corner. The setup column is sign-off's
worst figure for the mode and corner, recovery included:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func ss_100C_1v60
     - +0.057
     - +0.242
   * - func tt_025C_1v80
     - +4.568
     - +0.106
   * - func ff_n40C_1v95
     - +5.101
     - +0.042
   * - shift ss_100C_1v60
     - +8.437
     - +0.261
   * - shift tt_025C_1v80
     - +10.726
     - +0.106
   * - shift ff_n40C_1v95
     - +11.689
     - +0.042

The worst setup path at ss is accumulate_first into u_delay2's addr0[6] through its guard buffer,
with the launch at 3.450 ns and the macro's clk0 at 2.957 ns (a clkbuf_2 delay stage and a clkbuf_4,
sized to the middle of its captures): 12.3 ns of logic against 13.333 ns less 0.4 ns of
uncertainty. In R6 the worst path was probe_first into u_delay2's address at +0.239 ns.

Sign-off's clock items: clock-pin slew at tt 139.9 ps at most (u_lane_2_v.coef[63]), no pin over
150 ps (R6: 165.5 ps on 2 pins); port skew 0.177 ns for clk_dsp at ss, clk_dsp mean arrival
3.285 ns at ss and 1.211 at ff. Slew, capacitance and fanout pass (the worst slew is the port
txf_out_data[58] at 0.995 ns against 1 ns at ss). Antennas, DRC, LVS, IR drop (0.336%, 6.05 mV on
VDD, 6.02 on VSS), crossings and equivalence pass. Power on the bench workload is 109.8 mW. Sign-off
counts 104,946 placed cells, taps and diodes included (R6: 106,194).

The project's scripts in the same run: the four-state check passed (2,804 checks), the scan shift
passed on all eight chains (920, 920, 920, 920, 920, 921, 758 and 257 flops), the floorplan check
passed (23 of 23), and make check-clocks failed at ss on the skew of the unscheduled clk_dsp flops
and on the u_lms_v SRAM group:

.. code-block:: text

   Insertion delay at ss_100C_1v60 (ns)
     Group                                 Count      Min     Mean      Max
     clk_dsp unscheduled flops              5201    3.014    3.270    3.647
     clk_dsp port registers                  262    3.121    3.301    3.355
     clk_dsp pass-through flops               65    3.121    3.216    3.275
     clk_afe port registers                   80    3.157    3.260    3.300
     pclk port registers                     132    3.009    3.076    3.157
     u_delay0.u_sram and captures             42    3.100    3.146    3.186
     u_delay1.u_sram and captures             42    3.184    3.227    3.321
     u_delay2.u_sram and captures             42    3.020    3.134    3.199
     u_delay3.u_sram and captures             42    3.160    3.218    3.263
     u_lms_h.u_sram and captures              34    3.157    3.226    3.346
     u_lms_v.u_sram and captures              34    3.162    3.445    3.645
     scheduled lane_products                 320    3.371    3.517    3.681
   PASS clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns
   PASS clk_afe port registers within 3.0 to 3.5 ns
   PASS pclk port registers within 3.0 to 3.5 ns
   FAIL clk_dsp unscheduled flops within 0.3 ns of their mean 3.270: 76 outside, worst u_tracker3.energy[8]$_DFF_P_/CLK at 3.647
   FAIL u_lms_v.u_sram.u_macro clock pins and 32 captures within 0.3 ns of each other (spread 0.483): clock pins at 3.162 and 3.252, captures 3.221 to 3.645 ns
   PASS no sink above 4.0 ns (latest 3.681 ns of 6548)
   PASS group lane_products achieved 0.247 against planned 0.200 ns

   Insertion delay at ff_n40C_1v95 (ns)
     clk_dsp unscheduled flops              5201    1.107    1.205    1.363
     clk_dsp port registers                  262    1.163    1.215    1.234
     clk_afe port registers                   80    1.184    1.226    1.244
     pclk port registers                     132    1.084    1.111    1.139
     u_lms_v.u_sram and captures              34    1.175    1.284    1.362
   PASS group lane_products achieved 0.107 against planned 0.200 ns
   clock_skew ff_n40C_1v95: PASS

At ff every group passes; the SRAM groups spread 0.033 to 0.187 ns. Hold buffers are 0.14% of the
standard-cell area (101 cells named hold<N>, 1,011 um2). Utilization is 46.44% at the floorplan and
49.30% routed.

Against R6, the clk_dsp mean is 3.270 ns against 3.694, the port and pass-through registers lie at
3.121 to 3.355 ns (R6: 3.497 to 3.787, a miss), the latest sink is at 3.681 ns (R6: 275 sinks above
4.0 ns) and 76 flops lie outside the band (R6: 153). The late end is the branch of u_tracker3's
energy registers and u_lms_v's p1_rdata captures south of the macro, which hang on a bottom stage
430 um north of them (runs/clock_stages.rst); extraction moved that end 0.08 ns past the
global-route estimate of trial G7 (3.570 to 3.647 ns), and u_lms_v's spread from 0.410 to 0.483.
Setup at ss is 0.18 ns lower than R6's; hold at ff is 0.005 ns lower.

Release run R8
--------------

R8 is one `make signoff THREADS=6 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit 241cc61, run beside R7 with 6 threads, 7,501 s in all. Its flow is R7's with the tree of
trial C17 (each part of a bottom stage whose own centre lies more than 250 um from the stage's
centre gets its buffer there, and parts' loads count the wire from the stage's centre) and the
clk_dsp root padded to 3.10 ns in place of 3.25. Its own sign-off, S13, failed only on the clocks
row of that commit's pending list, with every clock item passed (clock-pin slew 143.7 ps at tt at
most). Sign-off's figures: setup +0.158 ns at ss (func), hold +0.205 at ss and +0.026 at ff (shift),
TNS 0, power 110.6 mW, IR drop 6.16 mV, 104,974 placed cells.

make check-clocks on R8 with S13's parasitics, ss_100C_1v60:

.. code-block:: text

     clk_dsp unscheduled flops              5201    2.867    3.079    3.431
     clk_dsp port registers                  262    2.907    3.121    3.210
     clk_dsp pass-through flops               65    2.907    2.984    3.084
     clk_afe port registers                   80    3.082    3.187    3.252
     pclk port registers                     132    2.887    3.036    3.123
     u_lms_v.u_sram and captures              34    2.968    3.081    3.166
   FAIL clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns: 47 outside, worst txf_out_data[34]$_DFF_P_/CLK at 2.907
   FAIL pclk port registers within 3.0 to 3.5 ns: 45 outside, worst u_apb.delay_pending[11]$_DFFE_PN0P_/CLK at 2.887
   FAIL clk_dsp unscheduled flops within 0.3 ns of their mean 3.079: 36 outside, worst u_tracker3.energy_sum[7]$_DFFE_PN0P_/CLK at 3.431
   PASS u_delay0.u_sram.u_macro clock pins and 40 captures within 0.3 ns of each other (spread 0.255)
   PASS u_delay1.u_sram.u_macro clock pins and 40 captures within 0.3 ns of each other (spread 0.150)
   PASS u_delay2.u_sram.u_macro clock pins and 40 captures within 0.3 ns of each other (spread 0.130)
   PASS u_delay3.u_sram.u_macro clock pins and 40 captures within 0.3 ns of each other (spread 0.136)
   PASS u_lms_h.u_sram.u_macro clock pins and 32 captures within 0.3 ns of each other (spread 0.080)
   PASS u_lms_v.u_sram.u_macro clock pins and 32 captures within 0.3 ns of each other (spread 0.198)
   PASS no sink above 4.0 ns (latest 3.431 ns of 6548)
   PASS group lane_products achieved 0.246 against planned 0.200 ns
   clock_skew ff_n40C_1v95: PASS

The far parts closed the u_lms_v group (0.198 ns against R7's 0.483) and halved the skew outliers
(36 against 76), but the lower padding put clk_dsp's pass-through registers and pclk's port
registers below the window. The padding was set from trial G9 and R6's extraction offsets, which
R8 did not follow: from global route to extraction its clk_dsp port registers moved from 2.876 to
2.907 ns at the early end and from 3.264 to 3.210 at the late end, and pclk's from 2.996 to 2.887.
With C15's padding (trial G9, the same tree padded to 3.25 ns) the clk_dsp port registers reached
3.510 at global route, so by R8's offsets they would lie at about 3.14 to 3.46 ns extracted, while
pclk's, padded as in R8, would stay near 2.9 ns. pclk's target (2.87 ns at the tree stage) and the
skew tail (u_tracker3's energy registers, 0.07 ns later extracted than at global route) remain for
the next attempt. R7 stays the release, and the flow on main is R7's (commit 3d67214).

The ends of R8's range, ss_100C_1v60 with S13's parasitics (report_checks -format
full_clock_expanded, clock paths only):

.. code-block:: text

   latest, u_tracker3.energy_sum[7] (3.431 ns):
     11  0.371  0.569  0.501  ^ clk_dsp_trunk27495/X (clkbuf_16)
      3  0.147  0.248  0.560  ^ clk_dsp_tree_0/X
      3  0.098  0.174  0.372  ^ clk_dsp_tree_3_2/X
      4  0.219  0.338  0.406  ^ clk_dsp_tree_3_2_0/X
     11  0.139  0.234  0.479  ^ clk_dsp_tree_3_2_3_0/X
      5  0.037  0.199  0.446  ^ _173150__split_6/GCLK (sdlclkp_4)
   earliest port register, txf_out_data[34] (2.907 ns):
      2  0.169  0.278  0.580  ^ clk_dsp_tree_6/X
      3  0.073  0.140  0.359  ^ clk_dsp_tree_1_2/X
      5  0.106  0.185  0.332  ^ clk_dsp_tree_1_1_3/X
      5  0.090  0.163  0.337  ^ clk_dsp_tree_1_1_2_0/X
      5  0.030  0.080  0.264  ^ clk_dsp_leaf_167/X (clkbuf_16)

The late end is a clock-gate clone (0.45 ns, against 0.26 to 0.35 ns for a clkbuf_16 leaf) below a
stage that drives 0.219 pF extracted, although the tree builder's estimate held each part of that
stage to 0.15 pF. The early end is a leaf on light stages all the way down.
