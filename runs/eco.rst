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

A round that routes, on release run R7
--------------------------------------

Runs E6 to E9 worked on a copy of R7's routed database (5_route.odb) with 4 threads. The change in
E6 to E8 is a hold repair with a margin of 0.1 ns, timed on sign-off's parasitics of R7 (run S12,
read with ``read_spef -corner`` for each corner). S12 passes R7 with a hold slack of 0.042 ns at
ff_n40C_1v95, so the margin forces a small but real edit: 40 hold buffers (dlygate4sd3_1) for 44
endpoints.

Why E1 to E5 stopped. The router writes each path of a net's wire as one segment or one via. R7's
5_route.odb holds no path of more than two points and no junction. ``extract_parasitics`` rewrites
the wires into trees, and after it the same database holds 165,415 paths of more than two points,
120,794 junctions, and 540 nets with a path that turns into a point carrying its own extension.
The router's reader ends a path at a turn only when the next point has no extension, so it joins
the two segments into one diagonal segment and stops with DRT-1010. The scripts of E2 to E5
extracted before they repaired, so the router always read ordered wires. The round now never extracts in its
own session before routing. It reads sign-off's parasitics when they are given, and otherwise a
SPEF that a session of its own extracts from 5_route.odb. E3 and E4 were not repeated. Their kept
wires were ordered too, and with the wires as the router wrote them E8 converged around every kept
net.

Which nets the router routes. On a database with wires, the router runs its first three passes
in an incremental mode that leaves every net with wires as it is, so it routes only the nets
without wires. Track assignment still goes through the guides of every net (343,969 vertical
wires), which costs about 20 seconds.

DRT-1231. The first form of the round (E6) stopped in the router's first pass:

.. code-block:: text

   ECO: 40 cells new or resized, 0 removed
   [ERROR DRT-1231] Pin u_lane_2_h.coef\[35\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_lane_3_h.coef\[36\]$_DFF_PN0_/RESET_B does not have access point

No flop of the five that stopped E6 lies closer than 79 um to a changed cell. In its incremental mode the router takes a kept
net's pin into a tile of the first pass when the net's wire touches the pin inside that tile, and
it then needs one of the pin's access points inside the same tile. The tiles are seven
global-routing cells (48.3 um) square. Every pin that stopped E6 is the RESET_B of an sdfrbp flop
whose right end lies 55 nm past a tile edge, with the wire's contact in that sliver and every
access point on the other side. E6 took the named nets off and called the router again in the
same session. The second call stopped on three more such pins. The third started from the
markers of the first two (125 violations after its first pass), reached 43 in its fourth pass and
stayed at 43 up to its 60th. After a stop the router keeps stale shapes and markers, so a stopped
round can't be mended in its own session.

The fix is in flow/eco.tcl. Before routing, the round takes the wires off every kept net with a
pin that crosses a tile edge of the first pass, where the part beyond the edge is narrower than
half a track, holds a contact of the net's wire and has no preferred access point. The database
gives only the preferred access points, so this test is wider than the router's own. On R7 it
takes 74 kept nets, the five of E6 among them. A net that still stops the router is written to
6_1_eco_unroute.txt, and make runs the round again in a new session, which takes that net off as
well. E7 was the first round with this test and routed clean, but its script was edited while it
ran, so E8 repeats it with the committed script.

E8: one round on R7
-------------------

.. code-block:: text

   ECO before: 0 slew and 0 capacitance violators
   ECO before: setup WNS -0.486 ns at slow, hold WNS 0.042 ns at fast
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   ECO repaired: setup WNS -0.486 ns at slow, hold WNS 0.101 ns at fast
   ECO: 40 cells new or resized, 0 removed
   ECO: 74 kept nets with a clipped pin and 0 listed nets unrouted
   [INFO DRT-0199]   Number of violations = 245.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: router left 0 violations after 755 s
   ECO: antenna round 1, 0 nets over the ratio
   ECO: wrote 6_1_fill.odb and 6_1_fill.sdc after 929 s

The resizer's last line counts only its last pass. The result holds 40 new hold buffers and no
resized or moved cell. The 80 nets that the repair touched had already lost their wires to the
resizer, so the router routed 154 nets: those 80 and the 74 kept nets with a clipped pin. Of
the 755 s of routing, pin access took 460 s and the six passes about 270 s. Against 5_route.odb, 92 nets have other wires,
40 nets are new and 101,140 are unchanged. The setup figure of the ECO's own lines comes from the
flow's SDC, whose worst path (the set_max_delay crossing into apb_prdata[8]) sign-off's modes time
differently. The stock final report and stream then ran on the result, and sign-off ran its
placement, antenna, parasitics, electrical, slack, corners, routing and clocks checks on it (own
output folder):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 317 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  clocks       22 of 22 items passed, 500 s
   figures: ... setup_slack_ns=0.057808 hold_slack_ns=0.05012

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R7 (S12)
     - E8
   * - Setup slack, func, ss_100C_1v60
     - 0.0566 ns
     - 0.0578 ns
   * - Hold slack, func, ff_n40C_1v95
     - 0.0418 ns
     - 0.0954 ns
   * - Hold slack, shift, ff_n40C_1v95
     - 0.0418 ns
     - 0.0501 ns (afe_data[66] into fifo_wdata[66])
   * - Cell area
     - 742,450 um2
     - 742,850 um2
   * - Wire length
     - 3,524,000 um
     - 3,524,200 um
   * - Checks run (8 of them)
     - pass
     - pass

The worst hold path of shift mode is now afe_data[66] into fifo_wdata[66], which the ECO's own
timing on the flow's SDC read above the margin, so the repair left it alone.

E9: the stage as make runs it
-----------------------------

flow/eco.mk runs the round as the target ``eco``, from 5_route.odb to 6_1_fill.odb and
6_1_fill.sdc, which the stock final report reads. A first session extracts 5_route.odb with the
platform's rules into 6_1_eco_before.spef, and the round reads that for both corners unless
ECO_SPEF_SLOW and ECO_SPEF_FAST name other files. With no margin set, the round repairs only
what its parasitics show as a violation, and when that is nothing it copies 5_route.odb and its
SDC unchanged. On R7 that took 2 minutes 12 seconds, and the copy is byte for byte 5_route.odb:

.. code-block:: text

   ECO before: 0 slew and 0 capacitance violators
   ECO before: setup WNS -0.307 ns at slow, hold WNS 0.011 ns at fast
   ECO: nothing to repair, 5_route.odb passes unchanged

The same target then ran the whole round on R7 with ``ECO_HOLD_MARGIN=0.1`` on make's command line
and the stage's own parasitics, which read R7's hold slack at ff_n40C_1v95 as 0.011 ns:

.. code-block:: text

   ECO repaired: setup WNS -0.307 ns at slow, hold WNS 0.101 ns at fast
   ECO: 78 nets touched, 0 of them still with wires
   ECO: 74 kept nets with a clipped pin and 0 listed nets unrouted
   ECO: 153 nets to route
   [INFO DRT-0199]   Number of violations = 278.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: router left 0 violations after 638 s
   ECO: wrote 6_1_fill.odb and 6_1_fill.sdc after 797 s
   ECO after: setup WNS -0.307 ns at slow, hold WNS 0.086 ns at fast

It added 39 hold buffers, and 102 nets have other wires while 39 are new. The target took 19
minutes from start to end, extraction before and after included.

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Change
     - Nets routed
     - Router passes to 0
     - Routing
     - Round
   * - E8
     - Sign-off's (S12)
     - 40 hold buffers
     - 154
     - 6
     - 755 s
     - 929 s
   * - E9, no margin
     - Platform rules
     - None, database copied
     - 0
     - none
     - none
     - 132 s
   * - E9, hold margin 0.1 ns
     - Platform rules
     - 39 hold buffers
     - 153
     - 6
     - 638 s
     - 797 s

What is still open. The Makefile does not include flow/eco.mk yet, so ``make gds`` still reads
5_route.odb, and the stage's hash does not cover margins given on make's command line. The round
repairs slew, capacitance and hold but not setup, because the flow's SDC reads a setup miss of 0.3
to 0.5 ns on the apb_prdata[8] crossing that sign-off's modes pass. The clipped-pin test takes 74
nets where five stopped the router, and a net that it misses costs a further round in a new
session, with pin access alone at about 7 minutes. That retry in make, the antenna rounds after
routing and the reading of 6_1_eco_unroute.txt were not exercised, since no run needed them.
Sign-off ran eight of its checks on E8 only, and none on E9. DRC, LVS, power, IR drop and the
netlist checks were not run on either result.

E10: correlation with sign-off on release run R10
-------------------------------------------------

On R10's routed database the stage's own extraction read hold at -0.003 ns at the fast corner,
where sign-off S14 read +0.037 ns, and the round added a hold buffer that the layout did not need.
That extraction uses the platform's rules for one corner and reads the same SPEF at both. Three
scripts now give the stage sign-off's view of the database:

- flow/extract.tcl extracts one corner in a session of its own, with the kit's OpenRCX rules
  (max for slow, nom for tt, min for fast) and the cut resistances of sign-off.
- flow/eco_timing.tcl times one mode at one corner in a session of its own, with only that
  corner's Liberty, the SPEF of that corner and the mode's SDC, and writes one line of figures.
- flow/eco_compare.py reads the figures of every mode and corner before and after a round, prints
  them side by side and fails if a setup or hold WNS is lower after, at 1 ps resolution, or if a
  file is missing.

You call them with the inputs in the environment:

.. code-block:: text

   EXTRACT_ODB=5_route.odb EXTRACT_CORNER=slow EXTRACT_SPEF=slow.spef \
       openroad -no_splash -no_init -threads 2 -exit flow/extract.tcl
   TIMING_ODB=5_route.odb TIMING_SPEF=slow.spef TIMING_CORNER=ss_100C_1v60 TIMING_MODE=func \
       TIMING_OUT=before/func.ss_100C_1v60.txt BODKIN_ROOT=$PWD \
       openroad -no_splash -no_init -threads 2 -exit flow/eco_timing.tcl
   python3 flow/eco_compare.py before after

The figures file is named MODE.CORNER.txt, and its line gives setup WNS, setup TNS, hold WNS and
hold TNS in ns with the worst setup and hold endpoints. The figures cover every path group, and
recovery and removal count as setup and hold, as in sign-off (S14's worst shift path is a recovery
check). Each script stops with an error on a missing input, an unknown corner or mode, or a figure
that does not read as a number, and eco_timing.tcl also stops when it finds no path.
tests/cases/eco/run.sh runs the comparison on R10's figures against themselves (pass), against a
copy with func hold at ff_n40C_1v95 2 ps lower (must fail) and against a copy with one file
missing (must fail).

E10 ran the scripts on R10's 6_final.odb and 5_route.odb, two sessions of 2 threads at a time.
The run folder is build/eco_corr. An extraction took 25 to 27 s and a timing session 33 to 50 s.
Both SPEFs of 6_final.odb are the same as S14's, byte for byte apart from the date line, and so
are the figures, to the last digit of S14's reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, E10 (ns)
     - Setup WNS, S14 (ns)
     - Hold WNS, E10 (ns)
     - Hold WNS, S14 (ns)
   * - func ss_100C_1v60
     - +0.3250
     - +0.325
     - +0.2011
     - +0.201
   * - func ff_n40C_1v95
     - +5.0009
     - +5.001
     - +0.0368
     - +0.037
   * - shift ss_100C_1v60
     - +8.4171
     - +8.417
     - +0.2011
     - +0.201
   * - shift ff_n40C_1v95
     - +11.6828
     - +11.683
     - +0.0368
     - +0.037

TNS is 0 in every row. The worst endpoints are those of S14's reports, for example
u_delay2.u_sram.u_macro/addr0[6] for func setup at ss_100C_1v60 and
u_lms_v.p1_rdata[18]$_DFF_P_/SCD for hold at ff_n40C_1v95. The shift setup figures are recovery
checks (core_ready_afe$_DFF_PN0_/RESET_B at ss_100C_1v60).

5_route.odb, the stage's input, differs from 6_final.odb in its bytes but not in anything that
extraction reads: its SPEFs match those of 6_final.odb at both corners, and all eight figures are
the same. So there is no gap to explain between the stage's input and what sign-off times.

Note that the cut resistances must be set. The database carries those of the platform's RC
settings (mcon 9.249, via 4.5, via2 3.369, via3 0.377 and via4 0.0058 ohms per cut), and the kit's
rule files give none. Extracted with those, the slow SPEF differs from S14's and func setup at
ss_100C_1v60 reads +0.3295 ns, 4.5 ps above sign-off. flow/extract.tcl sets sign-off's values
(mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohms) before it extracts.

What was not run. flow/eco.tcl and flow/eco.mk do not call these scripts yet, so no round has
repaired on these figures. The tt corner of flow/extract.tcl and the stop on a timing session
without paths were not exercised.

The clock ECO that the stage now runs first, and its runs E11 to E14, are recorded in
runs/clock_eco.rst.
