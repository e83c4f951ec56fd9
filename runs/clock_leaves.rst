Clock-gate clones and SRAM clock buffers as leaves
==================================================

Release run R5 left two clock items open (sign-off S8, make check-clocks with S8's parasitics):

- clock-pin slew 161.6 ps at tt_025C_1v80 against 150 on 50 pins, all below clones of the lane
  clock gates (sdlclkp_4 driving up to 16 registers and 45 fF by the placement estimate);
- the clk_dsp tree 0.12 ns later than R4's after extraction (mean 3.707 against 3.589 ns at
  ss_100C_1v60, 143 sinks above 4.0 ns), and the u_delay0 SRAM group spread over 0.373 ns.

Cause
-----

Slew at a clone's registers follows its load. With placement parasitics at tt, R5's clones reach
145.2 ps and its leaf buffers 141.1; extracted, the clones reach 161.6 ps and no leaf is over 150.

In R5 each SRAM clock buffer stands at the macro's pin and is fed from the upper net of the capture
leaf chosen for it, which may lie far from the pin. That branch loads a bottom stage of the quarters
tree, and the balancing then delays the other leaves up to the late tenth. With placement parasitics
the cost was 0.05 ns on the clk_dsp mean; extracted it was 0.12 ns.

Runs
----

C11 lowers the clone limit to 12 registers and 36 fF. C12 also builds each SRAM clock buffer at its
pin before the tree and gives it to the quarters tree as a leaf, so that it joins the branch nearest
to it, sizes it after the tree to the middle of its captures' range in place of their median, and
delays capture leaves more than 0.15 ns (in place of 0.2) ahead of the group's latest pin. Both ran
the tree stage on R5's placement with 5 threads; G5 and G6 are their global routes. The clock
figures at global route come from make check-clocks with CLOCK_PARASITICS=global_routing on each
5_1_grt.odb, R5's included.

Clock-pin slew at tt with placement parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Driver
     - R5
     - C11
     - C12
   * - sdlclkp_4 clones, max
     - 145.2
     - 130.4
     - 123.8
   * - clkbuf_16 leaves, max
     - 141.1
     - 138.9
     - 141.0
   * - pins over 140 / 130
     - 43 / 354
     - 0 / 24
     - 1 / 19

C11 has 1,143 leaves and gates under the quarters, more than the 16 x 4^3 that three stages take
with 16 loads to a bottom quarter, so its tree took a fourth stage:

.. code-block:: text

   C11  Clock: clk_dsp has 1143 leaves and gates below 4 stages of quarters and the root
   C11  Insertion clk_dsp slow: 5521 flops, mean 3.653, min 3.483 (-0.170), max 4.220 (+0.567) ns
   R5   Insertion clk_dsp slow: 5521 flops, mean 3.561, min 3.407 (-0.155), max 3.921 (+0.359) ns
   C12  Clock: clk_dsp has 1155 leaves and gates below 3 stages of quarters and the root
   C12  Insertion clk_dsp slow: 5521 flops, mean 3.606, min 3.424 (-0.182), max 3.973 (+0.366) ns

C12 allows up to 20 loads a bottom quarter, which keeps three stages. At global route, ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (G4 flow)
     - G5 (C11)
     - G6 (C12)
   * - clk_dsp unscheduled, min / mean / max (ns)
     - 3.410 / 3.592 / 3.926
     - 3.495 / 3.701 / 4.212
     - 3.347 / 3.567 / 3.985
   * - clk_dsp port registers, min / max (ns)
     - 3.410 / 3.894
     - 3.575 / 3.881
     - 3.347 / 3.748
   * - flops outside 0.3 ns of the mean
     - 85
     - 204
     - 100
   * - sinks above 4.0 ns
     - 0 (latest 3.995)
     - 318
     - 0 (latest 3.985)
   * - SRAM groups, spread (ns)
     - 0.046 to 0.276
     - 0.056 to 0.270
     - 0.079 to 0.293, u_lms_v 0.411
   * - lane_products achieved (planned +0.200)
     - +0.240
     - +0.271
     - +0.285

In G6 u_lms_v's clock pins stayed early (3.513 and 3.543 ns against captures from 3.649 to 3.924):
at the tree stage sizing left them 0.194 and 0.162 ns ahead of the middle of their captures, and the
delay stage was added only beyond 0.2 ns. The release flow adds it beyond 0.1 ns, half the stage's
delay. With that change, C12 is the flow of release run R6 (85ba0f0), which also raises the slew
margin of the last repair at global route to 30% (e7484ce).
