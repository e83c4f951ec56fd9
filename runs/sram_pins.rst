SRAM pins: antennas, slew, capacitance and clock-pin slew
==========================================================

R4 left four classes open at the SRAMs and their nets (sign-off S6):

- antenna: 8 nets into SRAM inputs over the ratio, worst u_delay3.u_sram.u_macro/csb0 at 16,629
  against 11,320;
- slew: 673 pins over 1 ns at ss_100C_1v60, worst u_lms_h.u_sram.u_macro/csb0 at 1.504 ns;
- capacitance: 4 SRAM outputs, worst u_lms_h.u_sram.u_macro/dout1[21] at 50.85 fF against 27.56;
- clock-pin slew: 225.6 ps at tt_025C_1v80 on 94 of 6,536 pins, worst
  u_delay1.p0_rdata[9]$_DFF_P_/CLK.

Cause
-----

The 673 slew pins lay on 84 nets. 30 of them reach an SRAM input and carried up to 66 diodes each
(net24421: 68 pins, 66 of them diodes); most of the other 54 are long nets to standard cells with
18 to 24 diodes each. 4,719 of R4's 5,637 diodes were already in place at global route, after the
stage's last repair_design, so nothing repaired the load that they add. The long routes into the
SRAM inputs carry the ratio of the macro's estimated gate area, and diodes alone did not bring them
under it.

The four capacitance pins were already over their limit in R4's global routes (70 fF on dout1[21]),
although the loads lie within 100 um of the pins. The output of the macro drives 27.56 fF at most,
so a long or detoured first segment is enough to break it.

Every one of the 12 SRAM clock pins hung on a leaf buffer together with 4 to 11 capture registers.
The wire from the leaf to the macro's pin edge loaded the leaf, and its registers are the 94 pins
over 150 ps. The pins are counted per leaf in this table (R4's database):

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Leaf
     - Pins on the leaf net
   * - u_delay1 clk0
     - clk_dsp_leaf_197
     - 11
   * - u_delay0 clk1, u_delay2 clk0, u_delay3 clk0, u_lms_h clk0 and clk1, u_lms_v clk0
     - one leaf each
     - 12
   * - u_delay1 clk1, u_delay2 clk1, u_delay3 clk1, u_lms_v clk1, u_delay0 clk0
     - one leaf each
     - 4 to 7

Fix
---

- Before global routing, every SRAM data, address and control input gets a buf_2 outside the halo
  in front of the pin, and every SRAM output whose farthest load lies more than 20 um away gets a
  buf_4 there (flow/pre_global_route.tcl, sram_pins::guard_inputs and guard_outputs). The long
  routes then end on standard-cell gates and the macro's pins see a short wire. Clock pins get a
  diode there instead.
- After the antenna repair of global routing, repair_design runs again with the diodes as loads,
  with a slew margin of 10% and a capacitance margin of 20%, followed by an incremental route and one
  more antenna round where the new buffers changed a route (flow/post_global_route.tcl). The same
  repair also runs before the antenna repair, which ends the resizer's watch on the database so
  that the diodes leave no stale parasitics behind (the repair after them otherwise stops with
  EST-0104).
- Each SRAM clock pin is driven by a clock buffer of its own, outside the halo in front of the
  pin and fed from the same net as the leaf that the tree builder chose for it (flow/cts.tcl). Its
  size (clkbuf_16, 8 or 4) brings the pin nearest the median of its captures at ss, and a clkbuf_2
  ahead of it adds a stage where the pin would be more than 0.2 ns early.

Runs
----

G3 and G4 ran from R4's placement (3_place.odb of commit fef1d40) to global routing with 8 threads;
R5 is the release run from a clean clone (runs/release_r5.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Diodes at global route
     - Antenna nets at global route
     - Setup WNS at global route (ns)
   * - R4
     - none
     - 4,719
     - 10
     - -0.277
   * - G3
     - SRAM pin buffers, repair after the diodes, SRAM clock buffer beside the leaf, unsized
     - 4,335
     - 1 (u_delay2 clk0, met4 side area 18,140 against 17,435)
     - -0.296
   * - G4
     - as G3, SRAM clock buffer at the pin and sized
     - 4,181
     - 0
     - -0.260

In G3, 248 inputs got a buffer, 12 clock pins a diode and 82 inputs were tied or left alone, and 167
of 384 outputs got a buffer. The repair after the diodes found 43 slew and one capacitance
violation and mended them with 9 buffers and 42 resized cells; `report_check_types -violators`
then listed none. The one antenna net left in G3 was the long met4 wire from a clock buffer beside
the leaf to the SRAM's clock pin, which G4 moves to the pin.

At the clock-tree stage of G4 (placement parasitics), the SRAM clock pins came within 0.034 ns of
their captures' median, one pin taking the extra stage (u_delay3 clk0, 0.233 ns early on a
clkbuf_4). The SRAM groups spread 0.042 to 0.200 ns at ss (R4's tree: 0.083 to 0.248) and 0.021 to
0.095 ns at ff.

Detailed routing of G3 (D1)
---------------------------

G3 was taken on through detailed routing, fill and stream with 6 threads (D1, 64 minutes of
detailed routing), and sign-off's antenna, electrical and clocks checks were run on it alone with
`signoff run --only antenna,electrical,clocks -D work=build/t5`. The router's antenna repair found
85 nets after the first pass, inserted 156 and then 18 diodes, and ended with none.

.. list-table::
   :header-rows: 1

   * - Check
     - R4 (S6)
     - D1
   * - Antenna nets
     - 8
     - 0
   * - Slew over 1 ns at ss
     - 673 pins
     - 77 pins, worst txf_out_data[52] at 1.154 ns
   * - Capacitance
     - 4 SRAM outputs
     - none
   * - Clock-pin slew at tt
     - 225.6 ps, 94 pins
     - 177.25 ps, 63 pins, worst u_tracker3.energy[16]

The 77 slew pins lie on a dozen nets. Four carry the router's late diodes, which no repair
followed: the input port nets txf_in_data[26] (21 diodes on one load) and txf_in_data[28] (3), and
net26333 (16) and net26346 (13). Output ports txf_out_data[14], [17], [28] and [52] are driven over
long wires, and five logic nets lie just over the limit.

The clock-pin slew misses are no longer at the SRAMs. Two pins hang on clk_dsp_leaf_12, a leaf with
two registers (177 ps), and the other 61 hang on clones of the lane clock gates
(sdlclkp_4, at most 16 registers and 45 fF by placement estimate), at 151 to 160 ps. A lower load
limit for the clones would be the next step. It changes the tree, so it was not tried in this
release.

ECO round on D1 (E1)
--------------------

A script for an ECO round on the routed database (flow/eco.tcl, with its make rules in
flow/eco.mk, which the Makefile does not include) was tried on a copy of D1 with 6 threads. It extracts with the platform's rules, runs
repair_design and hold repair, locks every unchanged cell around detailed placement, takes the
wires off every net whose pins changed or moved, and routes again with up to three antenna rounds.
Its own extraction counts fewer slew violators than sign-off does, so its figures compare only with
each other:

.. code-block:: text

   ECO before: 29 slew and 0 capacitance violators
   ECO before: setup WNS -0.267 ns at slow, hold WNS 0.017 ns at fast
   ECO: 11 cells new, resized or moved, 29 of 33 touched nets unrouted
   ECO: detailed routing stopped (DRT-1010), routing every signal net again
   ECO: antenna round 1, 34 nets over the ratio
   ECO: antenna round 2, 1 nets over the ratio
   ECO: antenna round 3, 0 nets over the ratio
   ECO after: 4 slew and 0 capacitance violators
   ECO after: setup WNS -0.243 ns at slow, hold WNS 0.055 ns at fast

The repair itself is small, but the router stops on wires that it reads back from the routed
database (DRT-1010, non-orthogonal segments of about a micron on nets that the ECO never touched,
clock nets among them), and the script then routes every signal net again from the guides. The
round took 69 minutes, and sign-off was not run on its result. The round is therefore not in make
and not in the release. Making the router accept its own wires is the open step.

Release run R5
--------------

R5 (runs/release_r5.rst) repeats G4 exactly up to global routing and goes on to sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - R4 (S6)
     - R5 (S7)
   * - Antenna nets
     - 8
     - 0
   * - Slew over 1 ns at ss
     - 673 pins
     - 115 pins, worst txf_out_data[52] at 1.208 ns
   * - Capacitance
     - 4 SRAM outputs
     - none
   * - Clock-pin slew at tt
     - 225.6 ps, 94 pins
     - 161.6 ps, 50 pins, worst u_lane_0_v.coef[180]
   * - clk_dsp mean insertion at ss (make check-clocks)
     - 3.589 ns
     - 3.707 ns
   * - Sinks above 4.0 ns
     - 2
     - 143
   * - SRAM groups at ss
     - 0.138 to 0.279 ns
     - 0.056 to 0.373 ns (u_delay0 over 0.3)

The SRAM clock buffers cost the tree about 0.12 ns at ss once extracted, because each leaf net that
feeds one now carries a branch to the macro's pin edge. That moved 141 more sinks over 4.0 ns and
left one of u_delay0's clock pins at 3.628 ns, 0.37 ns ahead of its latest capture. Placing the buffer beside the leaf (G3)
left the tree as it was but put a long wire on the macro's pin (one antenna net at global route,
none after the router's repair in D1). The next attempt is to size the buffer against the
extracted arrivals of R5 or to keep it beside the leaf with a diode at the pin.
