Placed timing and the lane coefficient select
=============================================

The first placement of the full RTL at TAPS = 10 (commit 0fcf4be, flow of commit b734363, func.sdc
at ss_100C_1v60 with ideal clocks, placement parasitics and 5% derates) missed clk_dsp by 0.71 ns,
just beyond the 0.67 ns (5% of the period) that placed timing may miss.

.. code-block:: text

   Startpoint: multiply_slot[8]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_lane_2_v.term_q[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_dsp)
        1    0.01    0.12    0.83    0.83 v multiply_slot[8]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_2)
        8    0.05    0.36    0.45    1.99 ^ place40503/X (sky130_fd_sc_hd__buf_2)
       13    0.06    0.46    0.64    2.62 ^ place40497/X (sky130_fd_sc_hd__buf_2)
        2    0.08    0.15    0.29    3.92 ^ place39275/X (sky130_fd_sc_hd__buf_12)
        ...
        1    0.01    0.10    0.18   12.67 v _170979_/Y (sky130_fd_sc_hd__inv_4)

Every failing endpoint was a lane product register. The path spends 3.9 ns decoding the four-bit
multiply slot of a bulk delay, which fans out to the 10:1 coefficient mux of both lanes of its
input (45 loads), before the 10 by 10 multiply starts. The multiply itself takes about 8.7 ns.

The slot follows a fixed rotation from the tap offset, so it is now kept one-hot in the bulk delay
and rotated every cycle (commit a19bef8). Each lane selects its coefficient with an AND-OR from a
register. The schedule and the results are unchanged, and the ten bench runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - clk_dsp WNS (ns)
     - clk_dsp TNS (ns)
     - clk_afe WNS (ns)
     - pclk WNS (ns)
   * - Before
     - 0fcf4be
     - -0.712
     - -15.43
     - +27.60
     - +16.18
   * - One-hot select
     - a19bef8
     - -0.703
     - -24.33
     - +27.53
     - +15.15

The one-hot select removed the decoder, but the path stayed the worst and gained only 10 ps,
because the repair tool had already buffered the decoder well. The AND-OR select of ten
coefficients still takes about 3.5 ns from the register, and the complex multiply, mapped to small
NAND gates, about 9 ns, with 0.69 ns of setup on the scan flop with reset.

.. code-block:: text

   Startpoint: multiply_select[6]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_lane_0_v.term_i[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_dsp)
        6    0.07    0.37    1.12    1.12 v multiply_select[6]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_2)
        4    0.07    0.62    0.78    3.52 v _111232_/Y (sky130_fd_sc_hd__nand2_2)
        ...
        1    0.10    0.11    0.35   12.92 v place26577/X (sky130_fd_sc_hd__buf_12)
                                 -0.70   slack (VIOLATED)

The next fix splits the two. Each lane registers the selected coefficient and the sample in the
multiply's own cycle, so the coefficient is still read in the cycle that the schedule names, and
forms the product in the following cycle (commit e3525bb). The combiner now sums, rounds and
saturates in one stage, so the output pair still enters the stream buffer at F + 9. Its figures
are in runs/README.rst.

Not checked in these runs: the clock tree, hold and routing.
