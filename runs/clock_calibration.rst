Clock tree loads, root padding and output pins for release 1.3
==============================================================

Release run R8 (commit 241cc61) built the tree whose far bottom parts are driven from their own
centre. It closed the u_lms_v SRAM group (0.198 ns) and held the clk_dsp skew to 0.563 ns, but
its padding put the clk_dsp pass-through registers at 2.907 ns and the pclk port registers at
2.887 ns, below the 3.0 ns window (runs/release.rst). Its late end was a clock-gate clone below
the stage clk_dsp_tree_3_2_0, which drove 0.219 pF in R8's slow extraction although the tree
builder had held every part to 0.15 pF. Separately, sign-off S12 on release run R7 read the worst
slew of the design on the output pin txf_out_data[58] (0.995 ns against 1.0 ns).

Wire capacitance of the tree
----------------------------

Every clock net of R8's final database was taken with its routed length per layer (decoded from
the database's wires) and its wire capacitance from sign-off's ss_100C_1v60 SPEF. A least-squares
fit of wire capacitance on length per layer gives:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - met1
     - met2
     - met3
     - met4
     - Per routed um
     - Builder's estimate over extracted load
   * - Stages of quarters
     - 264
     - 0.305
     - 0.149
     - 0.220
     - 0.156
     - 0.194
     - 1.04
   * - Leaves
     - 284
     - 0.171
     - 0.164
     - 0.236
     - 0.218
     - 0.172
     - 1.14
   * - Clock-gate clones
     - 1,077
     - 0.186
     - 0.179
     - 0.235
     - 0.232
     - 0.191
     - 0.92

Capacitances are in fF/um. The builder's figure of 0.2 fF/um was within 3% of the stage nets'
0.194, and on average its estimate of a stage's load was 4% high. The heavy stages were long,
not dense:

.. list-table::
   :header-rows: 1

   * - Stage net
     - Loads
     - Extracted load (pF)
     - Builder's estimate (pF)
     - Routed length (um)
     - Estimated length (um)
   * - clk_dsp_tree_3_2_0_net
     - 4
     - 0.218
     - 0.140
     - 1,076
     - 610
   * - clk_dsp_tree_0_0_3_net
     - 2
     - 0.151
     - 0.103
     - 826
     - 470
   * - clk_dsp_tree_2_2_4_net
     - 2
     - 0.151
     - 0.143
     - 863
     - 634

clk_dsp_tree_3_2_0 stands at (1580, 1141) um, south of u_lms_v, and drives a far part at (1588,
1660) um on the macro's north side. The clock layers (met3 and met4) do not cross the macro, so the
route goes round its west or east edge, 470 um more than the box model counted. The estimate was
36% low on that net because of the length alone.

The builder now counts, for each part, the way round a macro whenever its driver and one of its
pins lie on opposite sides of the macro within its width or height (twice the distance to the
nearer edge, the longest such detour of the part), and it takes 0.194 fF/um for the wire
(flow/clock_tree.tcl).

Root padding
------------

The padding stopped once the mean was within 0.1 ns of its target, in steps of one clkbuf_2
(0.15 ns), so the result could fall up to 0.1 ns short. It now adds clkbuf_2 cells while a whole
one fits and then one last buffer sized among clkbuf_1 to clkbuf_16, or none, whichever lands
nearest the target (flow/cts.tcl). Each such buffer adds 0.14 to 0.22 ns, so the mean lands within
about 0.07 ns.

The targets come from where the port registers' window lies against the tree stage's mean in the
trials below (global route) and from R8's shift between global route and extraction (clk_dsp
+0.03 at the early end and -0.05 at the late end, clk_afe -0.21 and -0.19, pclk -0.11 and
-0.12). The specification's latency budget lists each target, the window it aims at and its
margin.

Output pins
-----------

The port buffers that the flow puts on the outputs are placed by the timing-driven placer near
their drivers. In R7 the framer bus's drivers stood 830 to 1,200 um from their pins on the south
edge, and the stream output's up to 160 um. Each output pin except the scan outputs is now driven
by a buf_8 placed beside the pin before the placement repair, which then buffers the long wire into
it (flow/pre_resize.tcl). The scan outputs' last flops already stand beside their pins. After
legalization these buffers lie within 41 um of their pins.

Trials
------

C19 and C20 ran on R6's global placement and placement, 6 and 4 threads. Both took R8's padding
targets (clk_dsp 3.10, clk_afe 3.35, pclk 2.87 ns), so their windows show where the new tree puts
the port registers against the tree stage's mean.

- C19: R8's tree with the macro detour and 0.194 fF/um, and the output pin buffers, from R6's
  global placement (3_3_place_gp) through resizing, detailed placement, the tree and global route
  (G11).
- C20: the same tree on R6's placement (3_place), without the output pin buffers (G12), the
  counterpart of C18 and G10.

Clock figures from make check-clocks with CLOCK_PARASITICS=global_routing on each 5_1_grt.odb,
ss_100C_1v60, with the check's skew as spread:

.. list-table::
   :header-rows: 1

   * - Item
     - G10 (C18)
     - G11 (C19)
     - G12 (C20)
   * - Tree-stage mean of clk_dsp after padding
     - 3.196
     - 3.103
     - 3.044
   * - clk_dsp port and pass-through registers
     - 3.113 to 3.510
     - 2.885 to 3.225
     - 2.828 to 3.221
   * - clk_dsp unscheduled flops, spread
     - 3.113 to 3.596, 0.483
     - 2.885 to 3.307, 0.423
     - 2.828 to 3.313, 0.485
   * - clk_afe port registers
     - 3.290 to 3.437
     - 3.394 to 3.575
     - 3.396 to 3.599
   * - pclk port registers
     - 3.194 to 3.409
     - 3.063 to 3.289
     - 3.080 to 3.279
   * - u_lms_v group spread
     - 0.228
     - 0.375
     - 0.274
   * - Other SRAM groups
     - 0.093 to 0.195
     - 0.167 to 0.260
     - 0.129 to 0.283
   * - Latest sink
     - 3.722
     - 3.643
     - 3.655
   * - lane_products offset (planned +0.20)
     - +0.246
     - +0.248
     - +0.227

The clk_dsp mean moved 0.13 ns from the tree stage to global route in G10 and under 0.01 ns in G12
on the same placement, so the detour in the load took most of the tree's growth at global route
away. The port registers now lie 0.22 ns below to 0.12 to 0.18 ns above the tree stage's mean. At
global route the worst setup slack was -0.360 ns (G11) and -0.247 ns (G12) before extraction, as
in earlier trials, with no overflow, and hold +0.058 and +0.060 ns. The clock-pin slew at tt with
the global routes' estimate was at most 143.4 ps (G11) and 143.8 ps (G12).

In G11 the latest capture of u_lms_v, p1_rdata[18] at 3.307 ns, hangs on a bottom-stage part
whose own centre lies just east of the macro, (1864, 1444) um, and whose leaves lie on both its
north and south sides. Its clock pins came out at 3.000 and 2.932 ns. At the tree stage the same
group spread only 0.148 ns.

SRAM groups on the global routes
--------------------------------

The tree stage balances each SRAM group and sizes its clock buffers with placement parasitics.
At the tree stage of C19 u_lms_v's group spread 0.148 ns, and at global route 0.375 ns: the capture
above rose by 0.15 ns, and the clock pins' own branches fell by 0.08 ns. The later trials ran on
C19's placement with the trimmed padding and the targets of the specification (clk_dsp 3.29,
clk_afe 3.39, pclk 3.01 ns), 4 threads unless named:

- C21: the trimmed padding, then a trial global route at the end of the tree stage and the SRAM
  balancing again on it. The padding landed at 3.255, 3.385 and 2.968 ns. The stage stopped with
  EST-0104 (inconsistent parasitics state) in the resizer's insert_buffer, the first one after the
  SRAM clock buffers had been swapped.
- C22: as C21, with the capture leaves' delay cells added by odb and the global route run again
  after them (G13).
- C23: C19's tree stage, and the same balancing in the global-route stage after its repairs,
  one round, with the routes updated incrementally (G14).
- C24: as C23 with two rounds and tighter margins. It was stopped during global routing to free the
  machine for release run R10.
- C25: commit 494b73c (R9's code) at the tree stage, 3 threads.

In C22 the trial route at the tree stage read the groups at 0.122 to 0.308 ns before the second
pass (u_lms_v 0.232, u_delay0 0.308) and delayed 19 capture leaves. make check-clocks at global
route, ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Item
     - G11 (C19)
     - G13 (C22)
     - G14 (C23)
   * - u_lms_v group spread
     - 0.375
     - 0.244
     - 0.316
   * - Other SRAM groups
     - 0.167 to 0.260
     - 0.114 to 0.206
     - 0.114 to 0.313 (u_delay3)
   * - SRAM group offsets against 0
     - -0.102 to +0.037
     - -0.008 to +0.166
     - not judged
   * - clk_dsp port and pass-through registers
     - 2.885 to 3.225
     - 3.093 to 3.442
     - 2.885 to 3.225
   * - clk_dsp unscheduled flops, spread
     - 0.423
     - 0.445
     - 0.423
   * - clk_afe port registers
     - 3.394 to 3.575
     - 3.432 to 3.613
     - 3.394 to 3.575
   * - pclk port registers
     - 3.063 to 3.289
     - 3.249 to 3.477
     - 3.063 to 3.289
   * - Latest sink
     - 3.643
     - 3.680
     - 3.643

C23 could only delay the early captures of u_lms_v, whose late capture stayed at 3.307 ns, and it
moved u_delay3's captures away from its early clock pin. C22 is the flow of release run R10. Its
clk_afe port registers lie 0.11 ns above the window at global route. In R8 the clk_afe window moved
down by 0.19 to 0.21 ns from global route to extraction, and the padding target assumes the same.
C25's tree-stage log equals R9's line for line in padding, insertion and slack, although R9 ran its
own synthesis and placement at 8 threads.

After R10: bringing a late SRAM pin forward
-------------------------------------------

R10 missed on u_delay0 (runs/release_1_3.rst): the second SRAM pass had delayed the group's captures
to a clock pin, clk1, that was late on the trial route and later still after extraction. Trial
C26 (C19's placement, 6 threads, code not in make) changes that pass in two ways. A pin that stays
more than 0.05 ns late after sizing has its buffer hung one stage higher and is then sized or
delayed back, and the pins are sized before the captures are balanced. On the trial route
u_delay0's clk1 moved from the net of clk_dsp_tree_0_0_1_2 to that stage's input net, and came
from 3.529 ns to 3.191 ns.

At global route (G15), against R10's own global route (G13):

.. list-table::
   :header-rows: 1

   * - Item
     - G13 (C22, R10)
     - G15 (C26)
   * - u_delay0 group
     - 3.409 to 3.536, spread 0.127
     - 3.299 to 3.548, spread 0.249
   * - u_lms_v group
     - 0.244
     - 0.310 (captures 3.223 to 3.532)
   * - Other SRAM groups
     - 0.114 to 0.206
     - 0.172 to 0.207
   * - clk_dsp unscheduled flops, spread
     - 0.445
     - 0.431
   * - Worst setup, hold at global route
     - -0.235, +0.058
     - -0.245, +0.062

u_delay0's latest sink stayed at 3.55 ns, and with the pins sized first, u_lms_v's late capture
(3.532 ns) was no longer matched by its pins. C26 was not routed. It does not show whether R10's
jump of u_delay0's clk1 after extraction (+0.2 ns over global route) would recur. The next step is a
pass that judges each SRAM pin against the clock's unscheduled mean as well as its own captures.
