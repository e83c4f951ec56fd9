First sign-off runs in both modes
=================================

The routed and streamed database of run R2 (commits 0de319a and 9792da4, with the stream fix of
the commit after them) went through ``signoff run signoff/bodkin_xpic.toml`` three times, in func
and shift mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with parasitics extracted by
sign-off and IR drop fed at the met5 strap ends on the west and east edges. S1 is the first run.
S2 tried another form of the shift constraints, which was dropped. S3 is the committed
configuration, with the feed points and the APB byte offset corrected from S1's lines. None of the
runs passes. S3 ended with:

.. code-block:: text

   SIGNOFF FAIL bodkin_xpic (not signed off): 25 passed; failed: slack; open: antenna, clocks,
        electrical; not applicable: frozen, rebuilt, levels, faults, record

slack failed only in shift, whose row was added to signoff/pending after S3 started. runs/signoff.csv
holds S3's figures (--record). The lines below are the tool's own, grouped by class.

Setup and hold
--------------

func met setup and hold at every corner in every run. shift missed setup by 6.22 ns:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -6.22 ns (at least 0), scan_en to u_apb.load_pending[1]$_DFFE_PN0P_/SCE;
        1015 of 20078 endpoints miss, by 5284 ns in all

scan_en is one port for all eight chains. The plan gives it a quarter of the shift period (10 ns)
from the mean clk_dsp arrival (4.25 ns), and bounds every crossing by 13.333 ns, so its paths into
the pclk and clk_afe scan flops start at 14.25 ns, past the bound before any wire. No layout meets
both, and the miss stands in signoff/pending as a conflict in the plan.

S2 timed scan_en against each of the three clocks and took the copies launched from another
clock's reference out of the crossing bounds with false paths. Setup then met in shift, but the
crossing check refused the false paths:

.. code-block:: text

   fail crossings/shift: clk_dsp to clk_afe, pclk to clk_afe: no bound on the paths to
        core_ready_afe$_DFF_PN0_/SCE, drop_toggle$_DFFE_PN0P_/SCE and 756 more; ...
   note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups
        without -allow_paths override it

so that form was dropped, and S3 runs the constraints of S1.

Slew and capacitance
--------------------

The same lines came in every run.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1627 pins over; worst scan_out[4] 1.91 ns (at most 1), scan_out[5] 1.661 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst place26032/X 213.8 fF (at most 198.7),
        u_lms_h.u_sram.u_macro/dout1[30] 38.05 fF (at most 27.56)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]

Most of the 1,627 slow pins are antenna diodes: nets such as the one into place17722/A carry
dozens of diodes from the repair with a 30% margin, which was applied to every net. The scan
outputs are driven by the last flop of their chain over a long wire. These stand in
signoff/pending and call for repair_design after the last antenna repair, as an ECO on the routed
database.

Clocks
------

.. code-block:: text

   fail slew/func/tt_025C_1v80: 391.27 ps (at most 150), mu_shift[0]$_DFFE_PN0P_/CLK; 2329 of 6536 pins over

The registers of each port path lie within the check's band of the mean. The clock-pin slew is
over 150 ps on 2,329 flops, mostly below the leaf buffers that each drive a split clock gate's 24
registers. make check-clocks on the same database with sign-off's parasitics gave:

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - Limit
     - R2
   * - clk_dsp port registers and pass-through flops
     - 3.0 to 3.5 ns
     - 3.808 to 4.078 ns
   * - clk_afe port registers
     - 3.0 to 3.5 ns
     - 2.883 to 3.032 ns
   * - pclk port registers
     - 3.0 to 3.5 ns
     - 3.18 to 3.39 ns (pass)
   * - clk_dsp unscheduled flops outside 0.3 ns of the mean (4.019 ns)
     - none
     - 97, latest u_delay0.even_held[15] at 5.226 ns
   * - Sinks above 4.0 ns
     - none
     - 2,801
   * - SRAM groups
     - 0.3 ns
     - 0.186 to 0.289 ns (pass)
   * - lane_products, planned +0.40 ns, at ss and ff
     - 0.3 ns of plan
     - +0.468 and +0.168 ns (pass)
   * - Hold buffers
     - under 8%
     - 0.15% of logic area (pass)

Antennas
--------

.. code-block:: text

   fail nets: 13 nets break an antenna rule: net25042 on met4 at u_lms_v.u_sram.u_macro/addr0[0]
        (ratio 9381.73, at most 8694.44), net25013 on met4 at u_lms_v.u_sram.u_macro/din0[1]
        (ratio 13815.33, at most 8694.44), net24421 on met4 at u_lms_h.u_sram.u_macro/csb0
        (ratio 18695.73, at most 18257.84) and 10 more

All 13 end on SRAM inputs, whose gate area comes from the run-time LEF's estimate. Three rounds of
the flow's repair after detailed routing left them.

DRC, LVS and IR drop
--------------------

DRC with the kit's deck found no violation, and LVS matched every pin and port (the SRAMs are the
kit's black boxes, and density was not checked). In S1 the IR check could not run:

.. code-block:: text

   error drop/VDD: power.sources: ['met5', 2326.14, 1697.28] lies on no wire of VDD

The feed points in the configuration came from an earlier, wider outline. They were printed again
by flow/power_sources.tcl from the floorplan, and the static drop of S3 was 0.34% (6.06 mV) on
the worst rail.

Crossings and equivalence
-------------------------

Both passed in S1: every crossing has its listed scheme and structure, and the final netlist was
proved equal to the synthesized one and matched to the RTL (with scan_en and test_mode at 0).
structure failed only on apb_paddr[1:0], which the registers never decode. The configuration now lists
them under [[allow]] with that reason, and structure passes from S2 on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - +0.263
     - 0
     - +0.187
   * - func, tt_025C_1v80
     - +4.185
     - 0
     - +0.080
   * - func, ff_n40C_1v95
     - +4.953
     - 0
     - +0.014
   * - shift, ss_100C_1v60
     - -6.220
     - -5284 on 1,015 endpoints
     - +0.215
   * - shift, tt_025C_1v80
     - -2.072
     - -1490 on 1,015 endpoints
     - +0.055
   * - shift, ff_n40C_1v95
     - -0.130
     - -14.08 on 186 endpoints
     - +0.008

Power on the bench's workload is 108.9 mW (41.5 mW of it in the SRAMs, from their Liberty and the
configured 4 mW each, so an estimate). Utilization after routing is 49.25%, with 110,451 placed
cells and 3.49 m of wire.
