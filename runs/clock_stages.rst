Buffers side by side on the heavy stages of the clock tree
==========================================================

Release run R6 left these clock items open (sign-off S10, make check-clocks with S9's parasitics,
ss_100C_1v60 unless named):

- clock-pin slew 165.5 ps at tt_025C_1v80 against 150 on two pins, u_tracker3.energy[16] and
  u_lms_v.p1_rdata[5], the only loads of the leaf clk_dsp_leaf_12;
- clk_dsp port and pass-through registers at 3.497 to 3.787 ns against 3.0 to 3.5; 153 unscheduled
  flops outside 0.3 ns of the mean of 3.694; 275 sinks above 4.0 ns (latest
  u_tracker3.moment_sum[0] at 4.158);
- the u_lms_v SRAM group spread over 0.343 ns against 0.3.

Cause
-----

The leaf limit counted loads and capacitance but no span. clk_dsp_leaf_12 drove two registers
530 um apart (663 um half-perimeter with its buffer, which stood at the edge of an SRAM keepout).
Of the 2,983 clock nets in R6's final database, 27 leaves spanned more than 250 um, twelve of
them the SRAM clock buffers, which drive one macro pin and a dummy load each.

The late end is the tree's own delay. The clock path to u_tracker3.moment_sum[0] in R6 at
ss_100C_1v60 with sign-off's parasitics (report_checks -format full_clock_expanded):

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
        1  0.289  0.450   0.483   0.540 ^ clk_dsp_trunk27495/X (clkbuf_16)
                  0.489   0.107   0.647 ^ clk_dsp_tree_0/A
        4  0.382  0.582   0.815   1.462 ^ clk_dsp_tree_0/X (clkbuf_16)
        5  0.251  0.391   0.722   2.210 ^ clk_dsp_tree_3_0/X (clkbuf_16)
        5  0.288  0.445   0.673   2.891 ^ clk_dsp_tree_3_2_0/X (clkbuf_16)
       19  0.392  0.599   0.791   3.714 ^ clk_dsp_tree_3_2_3_0/X (clkbuf_16)
       10  0.038  0.097   0.498   4.280 ^ clk_dsp_leaf_22/X (clkbuf_16)

Every stage of quarters drove 0.25 to 0.39 pF of wire from one clkbuf_16, with 0.45 to 0.6 ns of
slew and 0.6 to 0.8 ns of delay, and the slew then slowed the next stage too. A leaf with 38 fF
took 0.44 ns behind a 0.1 ns slew and 0.50 ns behind a 0.6 ns one.

Runs
----

All ran the tree stage on R6's placement (3_place.odb of R6) with 6 threads; rows G are their
global routes, and their clock figures come from make check-clocks with
CLOCK_PARASITICS=global_routing on each 5_1_grt.odb, R6's own included.

- C13: leaves span at most 250 um (half-perimeter).
- C14: as C13, and the bottom stage of quarters split into parts of at most 500 um, each driven
  from its own centre.
- C15: as C13, and each stage of quarters whose load passes 0.15 pF gets two to five clkbuf_16
  side by side at its centre, each driving one part of the stage's loads (commit 8c76b0f).
- C16: as C15, with each part's load counting the wire from the stage's centre, and quarters cut
  in the widest gap between 35% and 65% of their loads where that gap is at least 100 um.
- C17: as C15, with each part's load counting the wire from the stage's centre, and each part of a
  bottom stage whose own centre lies more than 250 um from the stage's centre driven from its own
  centre (the quarter cut at the middle as in C15).

Tree stage, ss_100C_1v60, placement parasitics (clock-tree stage log):

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - C13
     - C14
     - C15
     - C16
     - C17
   * - leaves of clk_dsp, widest (um)
     - 251, 597
     - 272, 249
     - 272, 249
     - 272, 249
     - 272, 249
     - 272, 249
   * - clk_dsp mean before the trunk buffer and padding (ns)
     - 3.880
     - 3.884
     - 4.034
     - 3.329
     - 3.337
     - 3.503
   * - late tenth that the balancing aims at (ns)
     - 3.686
     - 3.722
     - 3.918
     - 2.958
     - 2.889
     - 2.970
   * - leaves delayed in the first balancing round
     - 728
     - 806
     - 837
     - 168
     - 119
     - 143

C14 was stopped in the balancing: its bottom buffers at their own parts' centres lengthened the
wires of the stage above, and the tree came out 0.15 ns later than C13's. C13 alone costs
0.04 ns at the late tenth. C15 takes 0.73 ns off it; the clk_dsp root is then padded with two
clkbuf_2 to the planned mean, and clk_afe and pclk with delay cells as before.

C15 stages of clk_dsp (log lines):

.. code-block:: text

   Clock: clk_dsp has 18 stages driven by 1 buffers side by side
   Clock: clk_dsp has 44 stages driven by 2 buffers side by side
   Clock: clk_dsp has 17 stages driven by 3 buffers side by side
   Clock: clk_dsp has 4 stages driven by 4 buffers side by side
   Clock: clk_dsp has 2 stages driven by 5 buffers side by side
   Insertion clk_dsp slow: 5521 flops, mean 3.257, min 3.061 (-0.197), max 3.647 (+0.390) ns
   Insertion clk_dsp slow port registers: 70, mean 3.187, min 3.132, max 3.229 ns

The same path in C15 (placement parasitics):

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
        5  0.235  0.351   0.441   0.896 ^ clk_dsp_trunk27495/X (clkbuf_16, behind two pads)
        5  0.221  0.347   0.759   1.654 ^ clk_dsp_tree_0/X (one of five side by side)
        4  0.154  0.253   0.534   2.189 ^ clk_dsp_tree_3_2/X
        4  0.086  0.157   0.410   2.599 ^ clk_dsp_tree_3_1_0/X
        9  0.148  0.243   0.427   3.026 ^ clk_dsp_tree_3_1_3_2/X
       10  0.037  0.091   0.348   3.374 ^ clk_dsp_leaf_114/X

Clock-pin slew at tt_025C_1v80 with placement parasitics (ps) on each 4_cts.odb:

.. list-table::
   :header-rows: 1

   * - Driver
     - R6
     - C15
   * - clkbuf_16 leaves, max
     - 141.1
     - 106.6
   * - sdlclkp_4 clones, max
     - 123.8
     - 124.0
   * - clkbuf_8 of the skew schedule, max
     - 135.2
     - 135.2
   * - pins over 140 / 130
     - 1 / 19
     - 0 / 17

Global route, ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - G7 (C15)
     - G8 (C16)
     - G9 (C17)
   * - clk_dsp unscheduled, min / mean / max (ns)
     - 3.347 / 3.569 / 4.019
     - 3.058 / 3.256 / 3.570
     - 3.227 / 3.435 / 3.728
     - 3.113 / 3.329 / 3.596
   * - clk_dsp port and pass-through registers, min / max (ns)
     - 3.347 / 3.748
     - 3.116 / 3.370
     - 3.256 / 3.579
     - 3.113 / 3.510
   * - clk_afe port registers, min / max (ns)
     - 3.478 / 3.656
     - 3.345 / 3.499
     - 3.388 / 3.531
     - 3.290 / 3.437
   * - pclk port registers, min / max (ns)
     - 3.125 / 3.361
     - 3.116 / 3.264
     - 3.171 / 3.386
     - 3.005 / 3.220
   * - unscheduled flops outside 0.3 ns of the mean
     - 106
     - 20
     - 0
     - 0
   * - sinks above 4.0 ns
     - 10 (latest 4.019)
     - 0 (latest 3.634)
     - 0 (latest 3.783)
     - 0 (latest 3.722)
   * - SRAM groups, spread (ns)
     - 0.079 to 0.293, u_lms_v 0.311
     - 0.118 to 0.188, u_lms_v 0.410
     - 0.089 to 0.246, u_lms_v 0.381
     - 0.093 to 0.228 (u_lms_v)
   * - lane_products achieved (planned +0.200)
     - +0.285
     - +0.236
     - +0.243
     - +0.246
   * - setup WNS after the last repair (ns)
     - -0.304
     - -0.279
     - -0.292
     - -0.406

In R6 extraction moved the clk_dsp figures 0.04 to 0.15 ns later than its global-route estimate and
clk_afe's port registers 0.3 ns earlier. C16 padded clk_dsp one step further than C15 (mean 3.349
against 3.257 at the tree stage), which put its port registers past 3.5 at global route.

u_lms_v in G7 and G8
--------------------

In both, u_lms_v's latest captures (p1_rdata[1], [7], [9], [14] to [18] at y = 1,224 um) hang on
leaves that are fed from the bottom stage clk_dsp_tree_3_2_3 at y = 1,660 um, on the far side of the
macro, while the stage above it, clk_dsp_tree_3_2_0, stands at y = 1,232 um beside those leaves.
The quarter cut keeps these leaves with the loads north of the macro, C16's gap rule left them
there too, and the wire runs 430 um north and back.

C17 keeps the middle cut and moves the far parts of a bottom stage instead: 26 parts of clk_dsp's
stages got their buffer at their own centre. In G9 every clk_dsp SRAM group is within 0.3 ns
(u_lms_v 0.228), every unscheduled flop lies within 0.3 ns of the mean and no sink is above 4.0 ns.
Its clk_dsp port registers spread 0.4 ns, from 3.113 to 3.510, and miss the window by 0.01 ns at
global route with the padding of C15 (two clkbuf_2 to a mean of 3.257 at the tree stage). The
release flow after C17 (commit 241cc61) pads clk_dsp to 3.10 ns in place of 3.25, one clkbuf_2
less, to centre the port registers in the window after R6's extraction offsets. G9's setup after
the last global-route repair is 0.1 ns worse than G7's (-0.406 at u_lane_0_h.term_q[19], in the
scheduled lane_products group); R6 gained 0.54 ns from its global-route estimate to sign-off.

Release runs R7 (commit 8c76b0f, the tree of C15) and R8 (commit 241cc61, the tree of C17 with
the lower padding) are recorded in runs/release.rst. Extracted, R7 passes every insertion window
and the 4.0 ns ceiling but leaves 76 flops outside the band and u_lms_v at 0.483 ns; R8 closes
u_lms_v (0.198 ns) and has 36 flops outside the band, but its lower padding puts clk_dsp's
pass-through registers (2.907 ns) and pclk's port registers (2.887 ns) below the window. R7 is
the release.

Trial C18 (after R8)
--------------------

C18 is C17 with pclk padded one step further (target 3.02 ns at the tree stage in place of 2.87),
on R6's placement with 6 threads, to see where the pclk port registers land before the next
release. Its clk_dsp tree and padding are those of C17, and its global route G10 repeats G9's
clk_dsp figures exactly. make check-clocks with CLOCK_PARASITICS=global_routing on G10:

.. code-block:: text

     clk_dsp unscheduled flops              5201    3.113    3.329    3.596
     clk_dsp port registers                  262    3.113    3.388    3.510
     clk_afe port registers                   80    3.290    3.389    3.437
     pclk port registers                     132    3.194    3.327    3.409
     u_lms_v.u_sram and captures              34    3.227    3.366    3.455
   FAIL clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns: 56 outside, worst u_axis.slots[0][23]$_DFFE_PP_/CLK at 3.510
   PASS pclk port registers within 3.0 to 3.5 ns
   PASS clk_dsp unscheduled flops within 0.3 ns of their mean 3.329
   PASS u_lms_v.u_sram.u_macro clock pins and 32 captures within 0.3 ns of each other (spread 0.228)
   PASS no sink above 4.0 ns (latest 3.722 ns of 6548)

R8 moved pclk's port registers 0.11 ns earlier from global route to extraction, and clk_dsp's late
end 0.05 ns earlier; by those offsets C18's padding would put both windows inside 3.0 to 3.5 ns
after extraction. The band of the unscheduled flops, which extraction widened by 0.07 ns in R8,
is the item that C18 leaves as it was. C18 is not a release: it has not been built from a clean
checkout, routed or extracted.
