Clock tree built in quarters
===========================

Runs C8 to C10 rebuilt the clock trees of the placed database of R2 (placement of commit 9792da4).
Figures are at ss_100C_1v60 with placement parasitics unless a corner is named. Insertion is the
rising-edge arrival at each register's clock pin, from the input of the clock port's driver.

Cause
-----

R2's stock tree reached clk_dsp's registers between 3.71 and 5.23 ns (mean 4.02, extracted, run
S3). Its clock path to the latest register shows where the time went:

.. code-block:: text

   clk_dsp_trunk         clkbuf_16    (2286.7,  856.8)  fanout  1  arrival 0.543
   clkbuf_0_clk_dsp      clkbuf_16    (1183.6,  865.0)  fanout  3  arrival 1.184
   clkbuf_1_0_0_clk_dsp  clkbuf_16    ( 829.8,  870.4)  fanout  2  arrival 1.682
   clkbuf_2_0_0_clk_dsp  clkbuf_16    ( 470.6,  821.4)  fanout  3  arrival 2.117
   clkbuf_3_0_0_clk_dsp  clkbuf_16    ( 188.1,  829.6)  fanout  4  arrival 2.569
   clk_dsp_skew_1..4     delay cells                                arrival 3.688
   clkbuf_5_0_0_clk_dsp  clkbuf_16    ( 205.6,  579.4)  fanout 10  arrival 4.064
   _173173__split_6      sdlclkp_4    ( 231.8,  372.6)  fanout  2  arrival 4.678
   gate_leaf_144         clkbuf_16    ( 373.5,  503.2)  fanout 25  arrival 5.432

The builder's tree halves the die at every stage, and a clkbuf_16 costs 0.45 to 0.5 ns a stage at
the slow corner whatever its fanout, so the binary tree took six stages to reach a leaf. The leaf
balancing then delayed a driver that fed both registers and a clock gate, which put the gate's
registers 1.2 ns late, and the gate's leaf buffer drove 25 registers spread over 270 um (clock pin
slew 391 ps at tt).

Attempts
--------

Each attempt was judged at the clock-tree stage, before balancing and padding (scratch sessions,
four threads) and then through the whole stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - clk_dsp insertion before balancing (min, mean, max)
     - Finding
   * - C8a
     - Levels built from the registers up, each cut into groups of at most 0.18 pF
     - 4.46, 4.92, 5.39
     - Above the leaves the groups became pairs, eight stages in all
   * - C8b
     - The same with 0.3 and 0.4 pF a group above the leaves
     - 3.65, 4.19, 4.68
     - Five stages, but groups wandered: a branch ran from y = 1216 to 1113 to 1447 um
   * - C8c
     - Leaf buffers, gates driving their registers, three stages of quarters, trunk buffer at the port
     - 3.17, 3.54, 4.11
     - Adopted. Eight loads to a bottom stage (one stage more) gave a mean of 3.69
   * - C8d
     - As C8c with the bottom stage split at 0.3 pF
     - 3.24, 3.66, 4.23
     - The extra siblings loaded the stage above more than they gained

The adopted tree (flow/clock_tree.tcl) gives every free register a clkbuf_16 leaf of at most
0.1 pF and 40 registers, and splits every clock gate into clones of at most 45 fF and 16 registers
(143 gates, 696 clones), so the gates drive their registers directly. Above the leaves and gates the
registers' box is halved twice per stage along its longer side, three times over for clk_dsp (914
leaves and gates, about 14 to a bottom buffer), twice for clk_afe and once for pclk, and each stage
drives its four quarters from their centre. Every register is therefore five stages from the port's
trunk buffer, and the stock builder is told to skip every net of the tree.

Clock-tree stage (C9)
---------------------

With the SRAM clock pins moved to the capture leaf nearest the captures' median arrival, leaf
balancing, padding, the skew schedule and repair, run C9 ended with setup met and hold at +0.05 ns
at placement. make check-clocks on its database gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (stock tree, extracted)
     - C9 (placement)
   * - clk_dsp unscheduled flops
     - 3.713 to 5.226, mean 4.019, 97 outside 0.3 ns
     - 3.324 to 3.916, mean 3.493, 128 outside 0.3 ns
   * - clk_dsp port and pass-through registers
     - 3.808 to 4.078
     - 3.338 to 3.841
   * - clk_afe port registers
     - 2.883 to 3.032
     - 3.305 to 3.531
   * - pclk port registers
     - 3.18 to 3.39
     - 3.277 to 3.547
   * - Sinks above 4.0 ns
     - 2,801
     - 89, all in lane_products
   * - SRAM groups, largest spread
     - 0.289
     - 0.248
   * - lane_products at ss and ff
     - +0.468 and +0.168
     - +0.459 and +0.196

The nearest leaf alone had put u_delay0's clk0 0.38 ns after its clk1. The late tail is the
bottom stage of sparse quarters that reach across an SRAM: clk_dsp_tree_0_0_1_0 at (508, 506)
drives 14 loads, one of them a leaf in the south band at (728, 57), with 0.64 ns of slew and
0.83 ns of delay, and the pass-through registers behind that leaf arrive at 3.84 ns.

Skew schedule on the new tree (C10)
-----------------------------------

Run C10 repeated C9 with an empty schedule. Repair after the tree started from the same worst path,
apb_prdata[8] at -0.974 ns, but with -4.0 ns of TNS against -1.6, and ended with
u_lane_0_v.term_i[13] as the worst endpoint (+0.010 ns against +0.021 in C9). The product
registers still gain from the offset. Their leaves arrive near 3.6 ns on the new tree, and +0.40 ns
put 89 of them above the 4.0 ns ceiling in C9, so the plan is now +0.30 ns.

Routed (R3) and signed off (S5)
-------------------------------

R3 routed C9's database with the antenna margin at the SRAM inputs only. Global route took 4,856
diodes (about 9,000 in R2) and ended at -0.294 ns with the routes' estimates; detailed routing left
no violation after three antenna rounds. Sign-off run S5 on it (configuration of commit fef1d40 with the
configuration's work folder set to R3) gave SIGNOFF FAIL with 26 checks passed, record failed
(the figures moved from S3) and antenna, clocks and electrical open.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 on R2
     - S5 on R3
   * - func setup WNS at ss, tt, ff (ns)
     - +0.263, +4.185, +4.953
     - +0.326, +4.469, +5.152
   * - func hold WNS at ss, tt, ff (ns)
     - +0.187, +0.080, +0.014
     - +0.325, +0.137, +0.042
   * - shift setup WNS at ss (ns)
     - -6.220 (scan_en timed)
     - +7.724 (scan_en held)
   * - Antenna nets over the ratio
     - 13
     - 12, all at SRAM inputs
   * - Slew misses at ss
     - 1,627 pins
     - 673 pins, worst scan_out[5] at 1.658 ns
   * - Clock pin slew at tt
     - 391 ps, 2,329 pins
     - 380 ps, 303 pins, all lane_products behind their delay cells
   * - IR drop, power
     - 0.34%, 108.9 mW
     - 0.33%, 107.3 mW

make check-clocks with S5's parasitics (ss_100C_1v60):

.. code-block:: text

   clk_dsp unscheduled flops              5201    3.363    3.625    3.971
   clk_dsp port registers                  262    3.451    3.641    3.867
   clk_afe port registers                   80    3.022    3.094    3.178
   pclk port registers                     132    3.443    3.568    3.735
   scheduled lane_products                 320    3.907    4.095    4.256

clk_dsp's unscheduled flops were inside 0.3 ns of their mean but for 25 (R2: 97). The port
registers missed the window by 0.37 ns at the late end, the 290 sinks above 4.0 ns were all
lane_products at +0.47 achieved on leaves near 3.75 ns, and extraction moved clk_afe 0.32 ns
earlier and pclk 0.17 ns later than the placement estimate. The next commit pads clk_afe and pclk
against these extracted figures, plans lane_products at +0.20 ns behind a clkbuf_8, and buffers
every scan port.
