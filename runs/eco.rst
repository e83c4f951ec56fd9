ECO on the routed database: the router and its own wires
========================================================

The slew misses that sign-off counts after routing (115 pins over 1 ns at ss_100C_1v60 in
release run R5) lie on a handful of nets, and repair on the routed database fixes them in one
round (run E1 on the routed trial D1, runs/sram_pins.rst). The round itself is short; the detailed
route after it is not. flow/eco.tcl is the round, and make does not run it. Runs E2 to E5 worked
on copies of R5's routed database (5_route.odb) with the script of each commit, 5 or 6 threads.
The ECO's own figures come from OpenRCX with the platform's rules and both corners in one session,
so they compare only with each other: its slews read about 6% below sign-off's (txf_out_data[52]:
1.14 ns against 1.208), and its setup and hold at the two corners read worse than sign-off's.

E2: the script of fa4ed34 on R5
-------------------------------

.. code-block:: text

   ECO before: 17 slew and 0 capacitance violators
   ECO before: setup WNS -0.111 ns at slow, hold WNS -0.034 ns at fast
   ECO: setup WNS -0.111 ns at slow, hold WNS 0.051 ns at fast after repair
   ECO: 19 cells new, resized or moved, 35 of 46 touched nets unrouted
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2252.85, 898.45) end=(2256.07, 898.79), layer met1 on net clk_dsp_skew_1_13527610
   ECO: detailed routing stopped (DRT-1010), routing every signal net again

The router stopped in its first optimization pass with 111 such errors on 106 nets, as in E1 on
D1. None of them has a non-orthogonal segment in the database. A check that decodes every wire of
R5's 5_route.odb found none, and none after each step of the round up to the router (extraction,
incremental global route, estimates, repair, legalization, unrouting). The named net's wire is
three orthogonal paths::

   PATH met1  (2252850, 898790) -> (2256070, 898790, extension 0)
   PATH met1  (2252850, 898450) -> (2252850, 898790)
   PATH met1  (2251010, 898450) -> (2252850, 898450), via L1M1_PR_MR

and the error joins the start of the second path with the extended end of the first. The router
misreads a wire with a point that carries its own extension. R5's database has 1,688 nets with such
a point, all with an extension of 0, and each of the 106 nets in the errors is among them.

E3: those nets unrouted as well (f99810e)
-----------------------------------------

.. code-block:: text

   ECO: 1679 nets with extended wire ends unrouted
   [INFO DRT-0184] Done with 343342 vertical wires in 7 frboxes and 210109 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 539936.     (0th optimization pass)
   [INFO DRT-0199]   Number of violations = 536359.     (1st)

No DRT-1010 now, but track assignment takes every net of the design, and the router lays new
routes over the old ones: 238,420 shorts and 101,643 spacing violations on met2 after the first
pass. The run was stopped after the second pass.

E4: as E3, with the guides of every still-routed net cleared
------------------------------------------------------------

.. code-block:: text

   ECO: guides cleared on 99792 routed nets
   [INFO DRT-0184] Done with 8110 vertical wires in 7 frboxes and 8780 horizontal wires in 6 frboxes.
       Completing 30% with 145685 violations.          (0th optimization pass)

Track assignment now takes only the unrouted nets, but the first pass again reports violations by
the hundred thousand. The run was stopped there. Why the router flags the kept wires was not
found.

So this router, as installed, does not route a change into a routed database of this size: it
either stops on its own wires (E1, E2) or does not converge around them (E3, E4). The ECO stage
stays out of make. The fallback in flow/eco.tcl, taking every signal wire off and routing again
from the global routes, is what E1 ran, in 69 minutes.

E5: the full reroute on R5
--------------------------

E5 takes every signal wire off before the first route, on a copy of R5, with a slew margin of 10% in
the ECO's repair (f99810e with those two changes; 6 threads, 57 minutes for the round). The final
report and stream of the stock flow then ran on its result, and sign-off ran its antenna,
electrical, clocks and timing checks on it (own output folder):

.. code-block:: text

   ECO before: 17 slew and 0 capacitance violators
   ECO: 92 cells new, resized or moved, 256 of 272 touched nets unrouted
   ECO: 99589 wires taken off before the first route
   ECO: antenna round 1, 37 nets over the ratio
   ECO: antenna round 2, 3 nets over the ratio
   ECO: antenna round 3, 0 nets over the ratio
   ECO after: 3 slew and 0 capacitance violators
   ECO after: setup WNS 0.032 ns at slow, hold WNS 0.047 ns at fast

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 6 pins over; worst _160060_/A2 1.052 ns (at most 1)
   OPEN  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 168.21 ps (at most 150), u_lane_0_v.coef[180]$_DFF_PN0_/CLK; 59 of 6536 pins over
   figures: period_ns=13.333 setup_slack_ns=0.31415 hold_slack_ns=0.054541

Against R5 at sign-off (S8): slew misses 115 pins to 6 (worst 1.208 to 1.052 ns), hold at ff
+0.042 to +0.055 ns, setup +0.332 to +0.314 ns, antennas still clean. The full reroute also lays the
clock nets again, and the clock-pin slew grew from 161.6 ps on 50 pins to 168.2 ps on 59. The last
six slew pins lie on three nets, at 1.024 to 1.052 ns: one driven by an o21ai_0 (_159943_),
one into txf_out_data[19]$_DFF_P_/D that carries a diode of the reroute's antenna rounds, and the
output of place26338.

So the round works as a full reroute, at about an hour a run, and closes most of the slew misses,
but it gives back clock-pin slew unless the clock nets keep their wires. It is not in make, so the
release run R6 does not include it; R6 instead repairs with a 30% slew margin at global route.
