Runs
====

Each row is one run of the flow that decided something. Timing is clk_dsp at ss_100C_1v60 with
func.sdc, 5% derates and 0.4 ns uncertainty. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement. The other clocks met with over 15 ns of slack in every run
listed. Hold, overflow and DRC are given once a run reaches the stage that measures them. Cells
count standard cells without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - P1
     - TAPS 12, before derates
     - Detailed placement
     - -0.39
     - -1.58
     -
     -
     -
     - 114,918
     - 48%
     - trial, no record
   * - P2
     - 0fcf4be, b734363
     - Detailed placement
     - -0.712
     - -15.43
     -
     -
     -
     - 120,119
     - 49%
     - place_onehot_select.rst
   * - P3
     - a19bef8 (one-hot select)
     - Detailed placement
     - -0.703
     - -24.33
     -
     -
     -
     - 108,247
     - 49%
     - place_onehot_select.rst
   * - P4
     - e3525bb (operands held)
     - Detailed placement
     - -0.555
     - -36.11
     -
     -
     -
     - 96,642
     - 48%
     - place_onehot_select.rst

P1 was made before the move to TAPS = 10 and before the derates were in the constraints, so its
figures are not comparable with the others. The records list the tool's lines and the fixes.

Figures that rest on the SRAM's timing are estimates, because its Liberty is typical only and is
scaled by 1.3 for the slow corner.

Other records: trial_synthesis.rst (the choice of TAPS).
