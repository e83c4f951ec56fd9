Release run R4 and sign-off S6 (superseded by R5)
===================================================

R4 is one `make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit fef1d40 with an empty build folder. It took 7,450 s in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 36 s
   * - Floorplan
     - 47 s
   * - Placement
     - 8 min 12 s
   * - Clock tree and repair
     - 10 min 22 s
   * - Global route and antennas
     - 11 min 55 s
   * - Detailed route and antennas
     - 56 min 14 s
   * - Fill, report, stream
     - 3 min 28 s
   * - Sign-off (S6)
     - 27 min 48 s
   * - Four-state, scan shift, floorplan and clock scripts
     - about 12 min

Sign-off S6 gave SIGNOFF OPEN: 25 checks passed, and antenna, clocks and electrical are open
(signoff/pending). runs/signoff.csv was renewed by this run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func ss_100C_1v60
     - +0.293
     - +0.312
   * - func tt_025C_1v80
     - +4.510
     - +0.134
   * - func ff_n40C_1v95
     - +5.115
     - +0.054
   * - shift ss_100C_1v60
     - +7.789
     - +0.312
   * - shift tt_025C_1v80
     - +10.382
     - +0.134
   * - shift ff_n40C_1v95
     - +11.490
     - +0.054

TNS is 0 in every mode and corner. The project's scripts: the four-state check passed (2,804
checks), the scan shift passed on all eight chains, the floorplan check passed (23 of 23), and
make check-clocks failed on the clk_dsp window and skew and on two sinks above 4.0 ns:

.. code-block:: text

   clk_dsp unscheduled flops              5201    3.310    3.589    3.957
   clk_dsp port registers                  262    3.411    3.617    3.753
   clk_afe port registers                   80    3.209    3.279    3.363
   pclk port registers                     132    3.135    3.243    3.392
   scheduled lane_products                 320    3.679    3.863    4.020
   lane_products  planned +0.200  achieved +0.274 at ss, +0.115 at ff

The SRAM groups spread 0.138 to 0.279 ns at ss and 0.069 to 0.102 ns at ff, hold buffers are 0.17%
of the standard-cell area, and utilization is 46.44% at the floorplan and 49.05% routed. Power on
the bench workload is 107.6 mW and the worst static IR drop 0.33% (5.97 mV).

The clk_dsp window is missed after three trees (the stock builder in R2, levels built from the
registers up in C8a and C8b, and quarters in C8c to R4, runs/clock_tree_quarters.rst). With five
clkbuf_16 stages at 0.35 to 0.8 ns each at the slow corner, the latest quarters reach their
registers near 3.75 ns, and the mean lies near 3.6 ns. clk_afe and pclk, padded against R3's
extracted figures, now meet the window.
