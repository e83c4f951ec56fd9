Trial synthesis and the choice of TAPS
======================================

The first synthesis counts the full RTL at each legal tap count, so that the default of ``TAPS``
can be set to the value whose count lies nearest the planned 40,000 cells.

Each count comes from ``scripts/trial_synth.sh TAPS``, which maps the flat design to sky130hd at
the slow corner with ABC timed for 13.333 ns, on the RTL of commit a0c8d16.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Cell area (um2)
   * - 10
     - 49,605
     - 463,168
   * - 12
     - 50,952
     - 481,987
   * - 14
     - 54,302
     - 498,648

All three counts lie above the estimate, and TAPS = 10 comes nearest, so the default moved from 12
to 10. Per module at TAPS = 12, the eight lanes hold about 22,000 cells, the four trackers about
13,500 and the two LMS engines about 7,800. The lanes' four real multipliers and the trackers' four
squarers each are fixed per instance, which is why the count moves little with TAPS.

The flow's own synthesis (flow/synth.tcl) gives a different count, because it maps without ABC's
area recovery and adds scan and clock-gate cells later. Its figures are in the placement records.

Not checked here: timing. The count is the only figure this run decides.
