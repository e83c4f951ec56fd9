Bodkin-XPIC integration notes
=============================

Bodkin-XPIC (``bodkin_xpic``) is one flat hard block of 2305.98 by 1735.36 um that holds the
receive equalizer and its six SRAM macros. You place it as a macro, drive it with three mutually
asynchronous clocks and three resets, and join its supplies at the ends of its met5 straps. What
the block does at its ports and registers is given in the interface description, and how it works
in the specification. These notes give what the block needs from the chip and what it gives.

These notes describe the hand-off of release 1.4. The RTL has been corrected since, and its layout
(run R16) is not released yet, so none of its figures appear here. Figures name the run that made
them. R12 is the routed and streamed layout of release 1.4 and S16
the sign-off run on it (see the document Runs and its record Release 1.4: runs R11 and R12).
"make handoff on R12" means the hand-off views built from the database of R12 with the parasitics
that S16 extracted. S16 gives SIGNOFF PASS, and every item of the project's own clock check passes
at both corners. Two thin margins remain open. They are listed on the repository's front page
(section Closed and open) and at the end of these notes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Source
     - Setup uncertainty
   * - clk_dsp
     - 75 MHz (13.333 ns)
     - 25 MHz (40 ns)
     - Chip clock generator
     - 0.4 ns
   * - clk_afe
     - 150 MHz / TAPS, 15 MHz (66.667 ns) at TAPS = 10
     - 25 MHz (40 ns)
     - Forwarded with the sample bus
     - 1.6 ns
   * - pclk
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - APB clock
     - 0.8 ns

In functional operation the three clocks are asynchronous to each other, and every crossing is
made inside the block. clk_afe may have any phase, but it must be frequency-locked to the symbol
rate, because the core takes exactly two samples per frame and has no spare rate. Its phase may
wander while it runs, by less than 53.3 ns peak to peak at TAPS = 10. An offset of a few parts per
million fills or empties the sample FIFOs within milliseconds (specification, section Sample
crossing and FIFOs). The constraints assume a 50% duty cycle and a hold uncertainty
of 0.05 ns on every clock. TAPS is frozen at 10.

Clock insertion
~~~~~~~~~~~~~~~

The trees are padded so that the registers at the ports see the same insertion delay as those of
the neighbouring blocks, and the clock ECO of the ECO stage corrects the residuals at the leaves
after routing. The specification's window is 3.0 to 3.5 ns at ss_100C_1v60. Port registers are the
flops with a timed path from a data input or to a data output. The resets and the test ports are
left out, because they reach nearly every flop.

The port register figures are rising-edge arrivals, midway between early and late. The columns
marked "from the pin" count from the block's clock pin, as the timing models do, and are nominal
(see Timing models). make check-clocks counts from the input of the ``sky130_fd_sc_hd__clkbuf_4``
that the constraints assume at each clock port, with the derates, so its figures include that
buffer. "All sinks" runs from the earliest to the latest rising-edge arrival at any register or
SRAM clock pin of the clock, which the timing models carry as their clock tree paths.

.. list-table:: clk_dsp
   :header-rows: 1

   * - Corner
     - Port registers from the pin (make handoff on R12)
     - All sinks from the pin (make handoff on R12)
     - Port registers with the driver (make check-clocks on R12)
   * - ss_100C_1v60
     - 3.105 to 3.396 ns
     - 3.044 to 3.644 ns
     - 3.170 to 3.461 ns
   * - tt_025C_1v80
     - 1.747 to 1.895 ns
     - 1.711 to 2.048 ns
     - not recorded
   * - ff_n40C_1v95
     - 1.159 to 1.254 ns
     - 1.126 to 1.361 ns
     - 1.180 to 1.275 ns

.. list-table:: clk_afe
   :header-rows: 1

   * - Corner
     - Port registers from the pin (make handoff on R12)
     - All sinks from the pin (make handoff on R12)
     - Port registers with the driver (make check-clocks on R12)
   * - ss_100C_1v60
     - 3.159 to 3.322 ns
     - 3.159 to 3.395 ns
     - 3.209 to 3.372 ns
   * - tt_025C_1v80
     - 1.764 to 1.854 ns
     - 1.760 to 1.873 ns
     - not recorded
   * - ff_n40C_1v95
     - 1.186 to 1.245 ns
     - 1.174 to 1.250 ns
     - 1.202 to 1.261 ns

.. list-table:: pclk
   :header-rows: 1

   * - Corner
     - Port registers from the pin (make handoff on R12)
     - All sinks from the pin (make handoff on R12)
     - Port registers with the driver (make check-clocks on R12)
   * - ss_100C_1v60
     - 3.138 to 3.310 ns
     - 3.117 to 3.327 ns
     - 3.187 to 3.358 ns
   * - tt_025C_1v80
     - 1.713 to 1.817 ns
     - 1.705 to 1.827 ns
     - not recorded
   * - ff_n40C_1v95
     - 1.124 to 1.195 ns
     - 1.117 to 1.200 ns
     - 1.140 to 1.211 ns

In R12 the port registers of all three clocks lie inside the window, both from the pin and with the
assumed driver. The earliest is clk_dsp's at 3.105 ns from the pin, and the latest is also
clk_dsp's, at 3.461 ns with the driver, 0.039 ns inside the limit. The make handoff figures come
from 262 clk_dsp, 80 clk_afe and 132 pclk port registers, and the clock tree paths from 5,533
clk_dsp, 758 clk_afe and 257 pclk sinks.

Ports
-----

Port delays count from the mean clock arrival at the block's registers, except those of the sample
bus, which count from the clk_afe edge at its pin. A single figure is a maximum, and the minimum is
then 0 ns. An input delay is the part of the cycle that your logic may use before the pin, and an
output delay is the part left to your logic after the pin. Every input is timed as driven by a
``sky130_fd_sc_hd__buf_4`` (clock inputs by a ``sky130_fd_sc_hd__clkbuf_4``) and every output as
loaded with 20 fF. Drive the pins at least that strongly and load the outputs no more, or time the
boundary with the timing models.

Every output pin except ``scan_out[7:0]`` is driven by a ``sky130_fd_sc_hd__buf_8`` placed beside
the pin. The buffer is named after the port with ``_pin`` (``txf_out_data_41_pin`` drives
``txf_out_data[41]``), and the block's output drive is that buffer's. The scan outputs are driven
by a ``sky130_fd_sc_hd__buf_4`` each (``scan_out_5_port_buffer``). On the framer bus the wire from
the pass-through registers ends on the buffer's input, not on the pin, and 197
``sky130_fd_sc_hd__buf_8`` repeaters, placed in the framer channel before global routing, split it.
In R12 the bus's worst slew at ss_100C_1v60 is 0.504 ns over its 1,093 load pins (the project's own
script on S16's slow extraction), and the pass-through budgets hold with +3.199 ns from input to
register and +3.357 ns from register to output. The worst slew of the design in S16 is 0.971 ns
at ``place24867/A``, a repair buffer off the framer bus, against the limit of 1.0 ns. In
S14 it was the input of ``txf_out_data_41_pin`` at the end of the bus, at 0.962 ns.

Pin positions are read from the hand-off abstract (make handoff on R12). They are the same as in
R10. The position runs along the edge from the block's origin at its lower left corner: upwards on
the west and east edges and eastwards on the north and south edges. The pins reach 0.8 um into the
block on met3 and 0.485 um on met2.

.. list-table:: Functional mode
   :header-rows: 1

   * - Pins
     - Dir
     - Edge, layer
     - Position (um)
     - Clock
     - Delay
   * - ``afe_data[79:0]``
     - in
     - West, met3
     - 491.3 to 1244.7
     - clk_afe
     - 3.0 ns min, 36.0 ns max after the clk_afe edge at its pin
   * - ``clk_afe``
     - in
     - West, met3
     - 1190.3
     -
     -
   * - ``rst_afe_n``
     - in
     - West, met3
     - 775.5
     - async
     - See Resets
   * - ``clk_dsp``
     - in
     - East, met3
     - 858.5
     -
     -
   * - ``rst_dsp_n``
     - in
     - East, met3
     - 763.3
     - async
     - See Resets
   * - ``m_axis_tdata[47:0]``, ``m_axis_tvalid``
     - out
     - East, met3
     - 900.7 to 983.6
     - clk_dsp
     - Output 5.3 ns
   * - ``m_axis_tready``
     - in
     - East, met3
     - 925.1
     - clk_dsp
     - Input 5.3 ns
   * - ``pclk``
     - in
     - East, met3
     - 770.1
     -
     -
   * - ``presetn``
     - in
     - East, met3
     - 775.5
     - async
     - See Resets
   * - ``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - East, met3
     - 786.4 to 899.3
     - pclk
     - Input 16 ns
   * - ``apb_paddr[1:0]``
     - in
     - East, met3
     - 1.7 and 3.1
     - pclk
     - Input 16 ns. Ignored by the block, so placed at the south end of the edge
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - East, met3
     - 785.1 to 896.6
     - pclk
     - Output 16 ns
   * - ``txf_in_data[63:0]``, ``txf_in_valid``
     - in
     - North, met2
     - 690.2 to 749.1
     - clk_dsp
     - Input 6.7 ns
   * - ``txf_out_data[63:0]``, ``txf_out_valid``
     - out
     - South, met2
     - 690.2 to 749.1
     - clk_dsp
     - Output 6.0 ns
   * - ``scan_en``, ``test_mode``
     - in
     - South, met2
     - 10.3 and 586.3
     -
     - Held at 0 (see Scan test)
   * - ``scan_in[7:0]``
     - in
     - South, met2
     - 11.3 to 17.7
     - Each chain's clock
     - Input 3.333 ns on clk_dsp chains, 16.667 ns on clk_afe, 10 ns on pclk
   * - ``scan_out[7:0]``
     - out
     - South, met2
     - 95.9 to 132.7
     - Each chain's clock
     - Output, as scan_in

The framer bus passes the block from north to south through exactly one register stage, over the
channel between the first and second SRAM columns. In scan shift every data and scan port is timed
at a quarter of the 40 ns period (10 ns) in and out, from the mean arrival of its own clock, and
the sample bus counts from that arrival too.

The hand-off constraints resolve each "mean clock arrival" to one register whose arrival lies
nearest the mean at all three corners (``-reference_pin``), so they read without this database.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a reset
synchronizer in every domain that it clears. You can therefore assert and release a reset at any
time with respect to its clock. The minimum lengths are counted in periods of running clocks. The
effect of each reset alone, and of a reset during a transfer between clocks, is given in the
specification (section Resets) and in the interface description (sections Resets and Where
requests meet).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone, in brief
   * - ``rst_afe_n``
     - 3 clk_afe periods, 200 ns at TAPS = 10
     - Samples dropped and the FIFOs empty, so frames stop after those in flight. Coefficients,
       delays and offsets kept
   * - ``rst_dsp_n``
     - 3 clk_afe periods, 200 ns at TAPS = 10
     - clk_dsp domain and FIFOs cleared. After release the accumulators are cleared and the control
       values sent again before the core is ready
   * - ``presetn``
     - 3 pclk periods, 120 ns
     - Registers to their reset values, which then reach clk_dsp and stop the stream (enable 0)

An APB coefficient access that needs the clk_dsp domain while it is in reset completes with
PSLVERR and has no effect.

Scan test
---------

The flow inserts eight scan chains, stitched after placement. No chain crosses clocks.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in[k]`` to ``scan_out[k]``)
     - Clock
     - Flops
   * - 0 to 4
     - clk_dsp
     - 920 each
   * - 5
     - clk_dsp
     - 921
   * - 6
     - clk_afe
     - 758
   * - 7
     - pclk
     - 257

The lengths are those of the routed database of R12 (its chain list, 6,536 flops in all), the same
as in R10. The scan shift simulation, which holds test_mode and scan_en at 1, passes on that
database (front page, section Closed and open).

In functional operation, hold ``scan_en`` and ``test_mode`` at 0. For scan shift the tester must
meet the conditions of the shift mode, the only test mode that is timed:

- ``test_mode`` and ``scan_en`` at 1 for the whole shift. test_mode opens every clock gate and
  makes every reset synchronizer pass its raw input, and scan_en selects the scan input of every
  flop.
- ``rst_dsp_n``, ``rst_afe_n`` and ``presetn`` held high, because with test_mode at 1 they reach
  the flops directly.
- clk_dsp, clk_afe and pclk at 40 ns from one tester source, with their rising edges together. The
  shift constraints define the three clocks with the same period and edges, and each chain's port
  budget counts from its own clock.
- scan_en and test_mode changed only while the three clocks are stopped, and settled across the
  block before the first shift edge. Allow one shift period (40 ns) after a change before the next
  clock edge.

The block's timing assumes that scan_en never changes while a clock runs. func holds scan_en and
test_mode at 0 and shift holds both at 1, so no mode times a change of scan_en, and the capture
state (test_mode at 1, scan_en at 0) is not timed at all. S3 still timed scan_en in shift, as a
port with a quarter period from the clk_dsp arrival, and its paths into the pclk and clk_afe flops
missed setup by 6.22 ns at ss_100C_1v60 (First sign-off runs in both modes). A scan enable that
switches while the clocks run is therefore covered by no timing check.

Power and IR drop
-----------------

Power was measured by sign-off on the bench's workload in func at tt_025C_1v80. The SRAM power
comes from the macro's Liberty and the configured 4 mW for each SRAM, so it and the total are
estimates. The activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Total power
     - 111.6 mW
     - S16
   * - SRAMs
     - 41.4 mW
     - S16
   * - Clock network
     - 19.1 mW (1,999 buffers, inverters and gates)
     - S16
   * - Leakage
     - 0.06 mW
     - S16
   * - Static IR drop, VDD
     - 0.353% (6.35 mV), at clk_dsp_tree_10
     - S16
   * - Static IR drop, VSS
     - 0.354% (6.38 mV), at clk_dsp_tree_9
     - S16

The drop was computed with ideal supplies at both ends of every met5 strap: 62 points for VDD and 64
for VSS, at x = 1.00 um on the west edge and x = 2304.98 um on the east edge. The straps are 3.2 um
wide, run east to west, and repeat every 54.4 um for each supply. The block uses about 12% of the
3% static limit per rail (0.35% of VDD on the worse rail, VSS). Your grid's drop up to the strap
ends adds to it, so with 3% for the whole chip your grid may drop up to about 2.65% at the strap
ends. The figures hold only if you connect every strap at both ends. Signals do not use met5, and
the abstract blocks every layer over the whole block, so you route nothing across it.

SRAM timing estimates
---------------------

The SRAM Liberty is typical only. The flow and sign-off use copies scaled by 1.3 at ss_100C_1v60
and by 0.8 at ff_n40C_1v95, so every figure that rests on the macro's timing is an estimate. The
worst slacks in func on paths that start or end at a macro, timed by OpenSTA on R12's database with
S16's parasitics of each corner and the func constraints, are below. The worst path into an SRAM
input at ss_100C_1v60 runs from accumulate_first into u_delay2's addr0[6] at +0.376 ns. S16's worst
setup path lies outside the macros (u_lane_2_h.sample_held[19] into u_lane_2_v.term_q[18], +0.348
ns). The minimum periods are S16's own:

.. list-table::
   :header-rows: 1

   * - Path (R12, func)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - SRAM read data to capture register, setup
     - +3.042 ns
     - +4.456 ns
     - +5.030 ns
   * - SRAM read data to capture register, hold
     - +6.727 ns
     - +6.751 ns
     - +6.762 ns
   * - Into SRAM inputs, setup
     - +0.376 ns
     - +6.198 ns
     - +8.697 ns
   * - Into SRAM inputs, hold
     - +0.871 ns
     - +0.392 ns
     - +0.234 ns
   * - Minimum period at the SRAM clock
     - +11.005 ns
     - +11.542 ns
     - +11.900 ns

The macro's read data is held only briefly after the next rising edge, and its Liberty has no arc
for that, so timing analysis cannot see the hazard. Each capture register therefore sits against
the macro's data pins and is clocked within 0.3 ns of the macro, whose clock pins have a clock
buffer each. In R12 the SRAM groups of all six macros span 0.126 to 0.190 ns at ss_100C_1v60 and
0.044 to 0.074 ns at ff_n40C_1v95 (make check-clocks on R12). u_delay0's group, which missed the
limit in R10, spans 0.171 ns at ss_100C_1v60. The SRAM clock pins count among the sinks of the
timing models' clock tree paths.

Timing models
-------------

There is one model for each mode and corner, written by OpenSTA's write_timing_model from that
corner's Liberty and parasitics in a session of its own. The models give setup and hold arcs at
every timed input, clock-to-output arcs at every output and the clock tree paths of each clock pin.

- write_timing_model sets the block's derates aside while it measures, so every arc is nominal at
  its corner. Apply your own on-chip variation to the models. The block's own constraints derate
  every cell and net by 5% early and late and the SRAM by 10%.
- The port delays are set aside too, so the arcs describe the block's own paths, not the budgets
  above.
- The models are written without the driving cells of the constraints, so every arc starts at the
  block's own pin and you add your drivers.

Hand-off files
--------------

make handoff writes the views into build/handoff. It reads the final database and the parasitics
of the last full sign-off, and never runs the flow or sign-off itself. It stops with a message when
sign-off's parasitics are missing or older than the database. You rebuild everything with:

.. code-block:: text

   make gds        # the flow from RTL to the stream
   make signoff    # the flow, then sign-off in both modes, which extracts every corner
   make handoff    # the views, each checked as below

``HANDOFF`` selects another folder, ``HANDOFF_PARASITICS`` another folder of sign-off's parasitics
and ``HANDOFF_THREADS`` the threads of each OpenROAD session (4 by default). On R12 the whole target
took 515 s with 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - Size (R12)
     - Content
     - Checked by make handoff
   * - ``bodkin_xpic.gds``
     - 122,587,772 bytes
     - Stream of the block with the kit's SRAM layout merged
     - Copied unchanged from the flow's stream, which sign-off's DRC and LVS read
   * - ``bodkin_xpic.lef``
     - 65.1 kB
     - Abstract: 365 signal pins on met2 and met3, VDD and VSS on met5, every layer blocked
     - Read with the platform's LEF, its pins compared with both netlists by name and direction
   * - ``bodkin_xpic.v``
     - 11.8 MB
     - Netlist without supplies or physical-only cells, 104,793 instances
     - Read and linked, its 365 ports compared with the abstract
   * - ``bodkin_xpic.pwr.v``
     - 47.8 MB
     - Netlist with VDD and VSS and every cell, 420,549 instances
     - Read and linked, its 367 ports compared with the abstract
   * - ``bodkin_xpic_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - 103.4 to 105.0 MB
     - Sign-off's extraction of each corner: maximum RC, nominal and minimum RC
     - Read into the database: one net for each of the 101,470 routed nets, no unknown name, and
       total capacitance falling from slow to fast (673.2, 619.1 and 551.8 pF)
   * - ``bodkin_xpic.func.sdc``, ``bodkin_xpic.shift.sdc``
     - 145.0 and 154.6 kB
     - Constraints of each mode, with the budgets resolved to reference registers
     - Read in a fresh session on the netlist: every query matches, and the file writes back
       unchanged
   * - ``bodkin_xpic_func_<corner>.lib``, ``bodkin_xpic_shift_<corner>.lib``
     - 273.5 to 273.9 kB
     - Timing model of each mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - Read with the Liberty reader. The clock tree paths of each clock equal its earliest and
       latest sink in the database, with the same corner and parasitics, within 0.002 ns, and the
       port registers lie inside them

Each check prints its progress and stops make on a bad input. Each was seen to fail once on a bad
copy: a LEF without ``afe_data[5]``, a LEF with ``m_axis_tready`` as an output, a SPEF with one
unknown net, the slow SPEF delivered as the fast one, a model with one clock tree value changed,
a model checked against another corner's parasitics, and missing or older sign-off parasitics.

What was not checked
--------------------

- Metal density. S16's DRC ran without it.
- The SRAM's internals. LVS treats the macros as the kit's black boxes, and their timing is the
  typical Liberty, scaled.
- The stream against the abstract. The LEF is written from the database and is not compared with
  the GDS shapes.
- The interface arcs of the timing models (setup, hold and clock-to-output) against a flat analysis
  of the block. Only their clock tree paths are compared.
- The content of the hand-off constraints against the specification's budgets. make handoff checks
  that they read back unchanged, and sign-off judges the source constraints.
- Capture timing (test_mode at 1, scan_en at 0) and the settling of scan_en and test_mode. The
  40 ns allowance above is a requirement, not a measured figure.
- The open items of R12 (front page, section Closed and open). Every item of make check-clocks
  passes at both corners, but the latest clk_dsp port registers (3.461 ns at ss_100C_1v60 with the
  driver) lie 0.039 ns inside the 3.5 ns limit, where the release aimed at 0.05 ns of margin. The
  worst slew of the design (``place24867/A``) has 0.029 ns of margin to the 1.0 ns limit. Sign-off
  S16 passes every check.
