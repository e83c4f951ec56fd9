Bodkin-XPIC integration notes
=============================

Bodkin-XPIC (``bodkin_xpic``) is one flat hard block of 2308.28 by 1738.08 um that holds the
receive equalizer and its six SRAM macros. You place it as a macro, drive it with three mutually
asynchronous clocks and three resets, and join its supplies at the ends of its met5 straps. What
the block does at its ports and registers is given in the interface description, and how it works
in the specification. These notes give what the block needs from the chip and what it gives.

Figures name the run that made them. R21 is the layout of release 1.5, commit
03b698e, from one make signoff on a clean clone at 11 threads, and S19 is the sign-off run on it
(see the document Runs). "make handoff on R21" means the hand-off views built from the database of
R21 with the parasitics that S19 extracted. S19 gives SIGNOFF PASS with 28 checks passed. The
project's clock check (make check-clocks) passes every item at both corners, and the four-state
check, the reset domain check, the scan shift simulation and the floorplan check (23 items) pass.

.. list-table:: Worst slack in S19 (ns)
   :header-rows: 1

   * - Mode
     - Setup, ss_100C_1v60
     - Setup, tt_025C_1v80
     - Setup, ff_n40C_1v95
     - Hold, ss_100C_1v60
     - Hold, tt_025C_1v80
     - Hold, ff_n40C_1v95
   * - func
     - +0.271
     - +4.331
     - +4.942
     - +0.140
     - +0.078
     - +0.021
   * - shift
     - +5.927
     - +9.303
     - +10.767
     - +0.190
     - +0.078
     - +0.021

Setup includes recovery. Every slack in the table is positive, so no path fails. The thinnest
margin is hold at ff_n40C_1v95 in both modes. In func it lies on the input path from ``scan_in[2]``
into the scan input of ``u_delay1.p0_rdata[16]`` (see Ports).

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
     - Port registers from the pin (make handoff on R21)
     - All sinks from the pin (make handoff on R21)
     - Port registers with the driver (make check-clocks on R21)
   * - ss_100C_1v60
     - 3.019 to 3.355 ns
     - 2.932 to 3.582 ns
     - 3.088 to 3.424 ns
   * - tt_025C_1v80
     - 1.713 to 1.892 ns
     - 1.636 to 2.021 ns
     - not recorded
   * - ff_n40C_1v95
     - 1.137 to 1.256 ns
     - 1.077 to 1.338 ns
     - 1.160 to 1.279 ns

.. list-table:: clk_afe
   :header-rows: 1

   * - Corner
     - Port registers from the pin (make handoff on R21)
     - All sinks from the pin (make handoff on R21)
     - Port registers with the driver (make check-clocks on R21)
   * - ss_100C_1v60
     - 3.108 to 3.210 ns
     - 3.108 to 3.321 ns
     - 3.194 to 3.296 ns
   * - tt_025C_1v80
     - 1.737 to 1.805 ns
     - 1.737 to 1.837 ns
     - not recorded
   * - ff_n40C_1v95
     - 1.167 to 1.214 ns
     - 1.167 to 1.225 ns
     - 1.197 to 1.244 ns

.. list-table:: pclk
   :header-rows: 1

   * - Corner
     - Port registers from the pin (make handoff on R21)
     - All sinks from the pin (make handoff on R21)
     - Port registers with the driver (make check-clocks on R21)
   * - ss_100C_1v60
     - 3.077 to 3.402 ns
     - 3.077 to 3.402 ns
     - 3.127 to 3.452 ns
   * - tt_025C_1v80
     - 1.678 to 1.867 ns
     - 1.678 to 1.867 ns
     - not recorded
   * - ff_n40C_1v95
     - 1.098 to 1.219 ns
     - 1.098 to 1.219 ns
     - 1.114 to 1.235 ns

In R21 the port registers of all three clocks lie inside the window, both from the pin and with the
assumed driver. The earliest is clk_dsp's at 3.019 ns from the pin, 0.019 ns above 3.0 ns, and the
latest is pclk's at 3.452 ns with the driver, 0.048 ns below 3.5 ns. The make handoff figures come
from 262 clk_dsp, 80 clk_afe and 132 pclk port registers, and the clock tree paths from 5,571
clk_dsp, 758 clk_afe and 258 pclk sinks.

make check-clocks on R21 puts the skew at ss_100C_1v60, latest minus earliest, at 0.336 ns among
the clk_dsp port registers and pass-through flops, 0.102 ns among the clk_afe and 0.325 ns among
the pclk port registers. With every other unscheduled flop of the clock it is 0.485, 0.213 and
0.325 ns. The limit is 0.6 ns, and no spread at ff_n40C_1v95 exceeds 0.183 ns.

Ports
-----

Port delays count from the mean clock arrival at the block's registers, except those of the sample
bus, which count from the clk_afe edge at its pin. A single figure is a maximum, and the minimum is
then 0 ns. An input delay is the part of the cycle that your logic may use before the pin, and an
output delay is the part left to your logic after the pin. Every input is timed as driven by a
``sky130_fd_sc_hd__buf_4`` (clock inputs by a ``sky130_fd_sc_hd__clkbuf_4``) and every output as
loaded with 20 fF. Drive the pins at least that strongly and load the outputs no more, or time the
boundary with the timing models.

With these minimum delays the block keeps a hold margin of +0.078 ns on its functional inputs
(``apb_pwdata[9]`` into ``u_apb.request_wdata[9]``), +0.021 ns on ``scan_in[7:0]`` (``scan_in[2]``
into the scan input of ``u_delay1.p0_rdata[16]``) and +0.356 ns on its outputs (the register
``txf_out_data[40]`` to the port of the same name), all at ff_n40C_1v95. They were timed by OpenSTA
on R21's database with S19's parasitics and the func constraints. A launching clock at your side
that arrives earlier than the block's mean arrival, or a capturing clock that arrives later, takes
from these margins.

Every output pin except ``scan_out[7:0]`` is driven by a ``sky130_fd_sc_hd__buf_8`` placed beside
the pin. The buffer is named after the port with ``_pin`` (``txf_out_data_41_pin`` drives
``txf_out_data[41]``), and the block's output drive is that buffer's. The scan outputs are driven
by a ``sky130_fd_sc_hd__buf_4`` each (``scan_out_5_port_buffer``). On the framer bus the wire from
the pass-through registers ends on the buffer's input, not on the pin, and 199
``sky130_fd_sc_hd__buf_8`` repeaters, placed in the framer channel before global routing, split it.
In R21 the bus's worst slew at ss_100C_1v60 is 0.556 ns over its 1,891 load pins, none above 0.6 ns
(OpenSTA on S19's slow extraction, following the bus through its buffers and hold delay cells), and
the pass-through budgets hold with +3.024 ns from input to register and +4.343 ns from register to
output. The worst slew of the design in S19 is 0.953 ns, at the ``D`` pin of
``u_tracker3.energy[4]`` (a ``sky130_fd_sc_hd__sdfxtp_1``) off the framer bus, against the limit of
1.0 ns.

Pin positions are read from the hand-off abstract (make handoff on R21). Since release 1.4 (R12),
whose outline was smaller, rst_afe_n, rst_dsp_n, the stream outputs, m_axis_tready, pclk, presetn,
the APB inputs, the APB outputs, test_mode and scan_out[7:0] have moved, and the other pins have
kept their positions. The position runs along the edge from the block's origin at its lower left
corner: upwards on the west and east edges and eastwards on the north and south edges. The pins
reach 0.8 um into the block on met3 and 0.485 um on met2.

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
     - 956.4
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
     - 952.3
     - async
     - See Resets
   * - ``m_axis_tdata[47:0]``, ``m_axis_tvalid``
     - out
     - East, met3
     - 763.3 to 885.7
     - clk_dsp
     - Output 5.3 ns
   * - ``m_axis_tready``
     - in
     - East, met3
     - 884.3
     - clk_dsp
     - Input 5.3 ns
   * - ``pclk``
     - in
     - East, met3
     - 982.3
     -
     -
   * - ``presetn``
     - in
     - East, met3
     - 980.9
     - async
     - See Resets
   * - ``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - East, met3
     - 851.7 to 986.3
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
     - 854.4 to 985.0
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
     - 10.3 and 603.8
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
     - 93.2 to 157.6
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
synchronizer. You can therefore assert and release a reset at any time with respect to its clock.
A reset clears at once only the flops of its own domain. The clk_afe domain is the exception,
because clk_afe may be stopped, so rst_dsp_n clears it at once as well. rst_afe_n reaches clk_dsp,
and rst_dsp_n reaches pclk, only as a level through a two-flop synchronizer, two edges of that
clock later. presetn reaches clk_dsp only through the control values sent after it. The minimum
lengths are counted in periods of running clocks. The effect of each reset alone, and of a reset
during a transfer between clocks, is given in the specification (section Resets) and in the
interface description (sections Resets and Where requests meet).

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
     - Registers to their reset values, which then reach clk_dsp and stop the stream (enable 0). The
       handshakes between pclk and clk_dsp are left alone and complete

An APB coefficient access that needs the clk_dsp domain while it is in reset completes with
PSLVERR and has no effect. A coefficient write that presetn cuts off may or may not take effect,
depending on whether clk_dsp has already taken it, and its answer is dropped.

Scan test
---------

The flow inserts eight scan chains, stitched after placement. No chain crosses clocks.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in[k]`` to ``scan_out[k]``)
     - Clock
     - Flops
   * - 0, 2 and 4
     - clk_dsp
     - 926 each
   * - 1, 3 and 5
     - clk_dsp
     - 927 each
   * - 6
     - clk_afe
     - 758
   * - 7
     - pclk
     - 258

The lengths are those of the routed database of R21 (its chain list, 6,575 flops in all). The scan
shift simulation, which holds test_mode and scan_en at 1, passes on that database in R21's make
signoff.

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
     - 110.8 mW
     - S19
   * - SRAMs
     - 41.4 mW
     - S19
   * - Clock network
     - 17.2 mW (1,785 buffers, inverters and gates)
     - S19
   * - Leakage
     - 0.06 mW
     - S19
   * - Static IR drop, VDD
     - 0.338% (6.08 mV), at clk_dsp_tree_3
     - S19
   * - Static IR drop, VSS
     - 0.337% (6.07 mV), at clk_dsp_tree_6
     - S19

The drop was computed with ideal supplies at both ends of every met5 strap: 62 points for VDD and
64 for VSS. Sign-off feeds each point over the end of its strap, from x = 0 to 3.20 um on the west
edge and from x = 2305.00 to 2308.28 um on the east edge. The straps are 3.2 um wide, run east to
west, and repeat every 54.4 um for each supply. The block uses about 11% of the 3% static limit per
rail (0.34% on the worse rail, VDD). Your grid's drop up to the strap ends adds to it, so with 3%
for the whole chip your grid may drop up to about 2.66% at the strap ends. The figures hold only if
you connect every strap at both ends. Signals do not use met5, and the abstract blocks every layer
over the whole block, so you route nothing across it.

SRAM timing estimates
---------------------

The SRAM Liberty is typical only. The flow and sign-off use copies scaled by 1.3 at ss_100C_1v60
and by 0.8 at ff_n40C_1v95, so every figure that rests on the macro's timing is an estimate. The
worst slacks in func on paths that start or end at a macro, timed by OpenSTA on R21's database with
S19's parasitics of each corner and the func constraints, are below. The worst path into an SRAM
input at ss_100C_1v60 runs from ``u_fifo0.rd_pairs[0]`` into u_delay2's addr0[2] at +1.242 ns.
S19's worst setup path lies outside the macros (``result_v_q[3]`` into ``u_axis.pair_data[40]``,
+0.271 ns). The minimum periods are S19's own:

.. list-table::
   :header-rows: 1

   * - Path (R21, func)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - SRAM read data to capture register, setup
     - +2.787 ns
     - +4.331 ns
     - +4.942 ns
   * - SRAM read data to capture register, hold
     - +6.746 ns
     - +6.746 ns
     - +6.757 ns
   * - Into SRAM inputs, setup
     - +1.242 ns
     - +6.839 ns
     - +9.168 ns
   * - Into SRAM inputs, hold
     - +1.096 ns
     - +0.521 ns
     - +0.311 ns
   * - Minimum period at the SRAM clock
     - +11.005 ns
     - +11.542 ns
     - +11.900 ns

The macro's read data is held only briefly after the next rising edge, and its Liberty has no arc
for that, so timing analysis cannot see the hazard. Each capture register therefore sits against
the macro's data pins and is clocked within 0.3 ns of the macro, whose clock pins have a clock
buffer each. In R21 the SRAM groups of all six macros span 0.102 to 0.196 ns at ss_100C_1v60 and
0.044 to 0.075 ns at ff_n40C_1v95 (make check-clocks on R21). The SRAM clock pins count among the
sinks of the timing models' clock tree paths.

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
and ``HANDOFF_THREADS`` the threads of each OpenROAD session (4 by default). On R21 the whole
target took about 690 s with 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - Size (R21)
     - Content
     - Checked by make handoff
   * - ``bodkin_xpic.gds``
     - 122,997,028 bytes
     - Stream of the block with the kit's SRAM layout merged
     - Copied unchanged from the flow's stream, which sign-off's DRC and LVS read
   * - ``bodkin_xpic.lef``
     - 65.1 kB
     - Abstract: 365 signal pins on met2 and met3, VDD and VSS on met5, every layer blocked
     - Read with the platform's LEF, its pins compared with both netlists by name and direction
   * - ``bodkin_xpic.v``
     - 11.9 MB
     - Netlist without supplies or physical-only cells, 107,261 instances
     - Read and linked, its 365 ports compared with the abstract
   * - ``bodkin_xpic.pwr.v``
     - 48.2 MB
     - Netlist with VDD and VSS and every cell, 423,763 instances
     - Read and linked, its 367 ports compared with the abstract
   * - ``bodkin_xpic_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - 103.5 to 105.1 MB
     - Sign-off's extraction of each corner: maximum RC, nominal and minimum RC
     - Read into the database: one net for each of the 102,496 routed nets, no unknown name,
       and total capacitance falling from slow to fast (663.5, 610.0 and 543.6 pF)
   * - ``bodkin_xpic.func.sdc``, ``bodkin_xpic.shift.sdc``
     - 144.5 and 154.0 kB
     - Constraints of each mode, with the budgets resolved to reference registers
     - Read in a fresh session on the netlist: every query matches, and the file writes back
       unchanged
   * - ``bodkin_xpic_func_<corner>.lib``, ``bodkin_xpic_shift_<corner>.lib``
     - 273.3 to 273.7 kB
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

- Metal density. S19's DRC ran without it.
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
