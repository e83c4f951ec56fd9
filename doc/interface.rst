Bodkin-XPIC interface
=====================

This is what you see at the ports and registers of ``bodkin_xpic``. The datapath, the frame
schedule and the number formats are in the specification. ``F`` is the parameter ``TAPS`` (default
10).

Ports
-----

Port delays count from the mean clock arrival at the block's registers, except the sample bus,
whose delays count from the clk_afe edge at its pin. Every input is driven by
``sky130_fd_sc_hd__buf_4`` (clock inputs by ``sky130_fd_sc_hd__clkbuf_4``) and every output drives
20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_afe
     - in
     - 1
     -
     - West
     - Forwarded sample clock, 150 MHz / F
   * - rst_afe_n
     - in
     - 1
     - async
     - West
     - clk_afe domain reset, active low
   * - afe_data
     - in
     - 80
     - clk_afe
     - West
     - Samples. Input i in bits 20i+19 to 20i, Q in the upper 10 bits. Delay 3 ns min, 36 ns max
   * - clk_dsp
     - in
     - 1
     -
     - East
     - Core clock, 75 MHz
   * - rst_dsp_n
     - in
     - 1
     - async
     - East
     - clk_dsp domain reset, active low
   * - m_axis_tdata
     - out
     - 48
     - clk_dsp
     - East
     - Output pair: H I in 11:0, H Q in 23:12, V I in 35:24, V Q in 47:36. Delay 5.3 ns
   * - m_axis_tvalid
     - out
     - 1
     - clk_dsp
     - East
     - Stream valid
   * - m_axis_tready
     - in
     - 1
     - clk_dsp
     - East
     - Stream ready. Delay 5.3 ns
   * - pclk
     - in
     - 1
     -
     - East
     - APB clock, 25 MHz
   * - presetn
     - in
     - 1
     - async
     - East
     - APB reset, active low
   * - apb_paddr
     - in
     - 12
     - pclk
     - East
     - Byte address. Bits 1:0 are ignored. Delay 16 ns
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - East
     - APB3 control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - East
     - Write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - East
     - Read data, valid with apb_pready in a read access
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - East
     - Transfer end and error
   * - txf_in_data, txf_in_valid
     - in
     - 64, 1
     - clk_dsp
     - North
     - Framer payload. Delay 6.7 ns
   * - txf_out_data, txf_out_valid
     - out
     - 64, 1
     - clk_dsp
     - South
     - Framer payload after exactly one register stage. Delay 6.0 ns
   * - scan_en, test_mode
     - in
     - 1 each
     - each chain's clock
     - South
     - Scan shift enable and test mode. Hold both at 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - each chain's clock
     - South
     - Scan chains 0 to 5 on clk_dsp, 6 on clk_afe, 7 on pclk. scan_out is 0 in the RTL

Sample bus
----------

afe_data is registered on every rising edge of clk_afe, and the registered sample is written into
the FIFOs at the next rising edge. Each edge carries one sample of each of the four inputs, and two
edges make a symbol. You can pause the stream by stopping clk_afe. The sample registered at the
last edge then waits in the port register and is written at the first edge after the restart, so
no sample is lost or repeated. The block takes samples only while the core is ready
(STATUS.ready), in pairs: the first sample taken after the core becomes ready is the even sample of
a symbol. The ready state that gates frame starts, which STATUS.ready shows, passes a two-flop
synchronizer in clk_afe. If clk_afe is stopped while the core becomes ready, the samples registered
at the first and second rising edges after the restart are dropped, and the sample registered at
the third edge is the first one taken. If rst_afe_n or rst_dsp_n was also released while clk_afe
was stopped, the clk_afe reset synchronizer takes the first two edges, and the sample registered
at the fifth edge is the first one taken. There is no handshake. A pair that finds fewer than two
free FIFO entries is dropped in all four inputs and sets STATUS.fifo_overflow.

Stream output
-------------

m_axis_tvalid rises when a pair is in the four-entry output buffer. tdata never changes while tvalid
is high and tready is low, and a pair is taken in a cycle with both high. With tready held high,
one pair leaves every F cycles, F + 9 cycles after its frame started. A pair that arrives when the
buffer is full is dropped and sets STATUS.stream_overflow. tvalid is low while rst_dsp_n is
asserted.

Framer pass-through
-------------------

txf_out_data and txf_out_valid equal txf_in_data and txf_in_valid one clk_dsp cycle earlier.
txf_out_valid is 0 while rst_dsp_n is asserted and in the first two cycles after its release, or
three when the release falls close to a clk_dsp rising edge, because the release passes the reset
synchronizer. txf_out_data is not reset.

APB
---

The slave follows APB3. Register accesses complete in the access phase with no wait state. A
register read returns the value at the pclk edge that ends its setup phase. Coefficient accesses
hold apb_pready low until the engine answers. An access to an unmapped address, a coefficient word
of 4F or more, or a coefficient while the clk_dsp domain is in reset completes with apb_pslverr
high, reads 0 and has no effect. So does a write to DELAY whose bits 7:0 exceed 192. A write to ID
is ignored and completes without error.

rst_dsp_n reaches pclk as a level through a two-flop synchronizer, behind a flop pair that it
clears at once. STATUS.dsp_reset therefore rises two pclk cycles after rst_dsp_n falls and falls
four pclk cycles after it rises. A coefficient access that starts within those four cycles after
rst_dsp_n rises can still end with apb_pslverr, and one that is waiting ends with
apb_pslverr once STATUS.dsp_reset is set. presetn is released through a two-flop synchronizer as
well, and a transfer whose setup phase falls into the two cycles after its release is served from
its access phase with wait states. A register read then returns the value at the edge at which
apb_pready rises.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - 0x585049_nn
     - Bits 31:8 0x585049, bits 7:0 the value of F
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0C10
     - See below
   * - 0x008
     - STATUS
     - R, W1C
     - 0
     - See below
   * - 0x010 + 4i
     - DELAY0 to DELAY3
     - RW
     - 0
     - Write: bits 7:0 load D of input i (0 to 192), and bits 31:8 are ignored. Read: bits 7:0 the
       current D, bits 11:8 the current tap offset
   * - 0x200 + 4w
     - COEF_H[w]
     - RW
     - none
     - Accumulator word w (0 to 4F - 1) of engine h: I in bits 15:0, Q in bits 31:16
   * - 0x300 + 4w
     - COEF_V[w]
     - RW
     - none
     - Accumulator word w of engine v

Bits that the tables do not name read as 0, and writes to them are ignored.

Word w holds lane (i, o) at storage slot s for ``w = 4s + i``. The logical tap of slot s is
``(s - off_i) mod F``, with off_i read from DELAYi.

.. list-table:: CTRL
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Function
   * - 0
     - enable
     - 0
     - The FIFOs accept samples while set (and the core is ready). Pairs already in the FIFOs when
       it is cleared stay there and are processed first when it is set again. rst_afe_n and
       rst_dsp_n empty them
   * - 1
     - adapt_h
     - 0
     - Engine h applies its updates
   * - 2
     - adapt_v
     - 0
     - Engine v applies its updates
   * - 3
     - track_en
     - 0
     - The delay trackers run
   * - 6:4
     - qam
     - 1
     - 0: 4-QAM, 1: 16, 2: 64, 3: 256, 4 to 7: 1024-QAM
   * - 12:8
     - mu_shift
     - 12
     - LMS step size 2^-mu_shift

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Function
   * - 0
     - fifo_overflow
     - Sticky. A sample pair was dropped at the FIFOs. Write 1 to clear
   * - 1
     - stream_overflow
     - Sticky. An output pair was dropped. Write 1 to clear
   * - 5:2
     - delay_limit
     - Sticky, one bit per input. A tracker shift beyond 0 or 192 was refused. Write 1 to clear
   * - 8
     - dsp_reset
     - The clk_dsp domain is in reset
   * - 9
     - ready
     - The core is ready: clearing done, settings received, enable set

CTRL and DELAY reach clk_dsp through one transfer and act from the next frame start. The
write-1-to-clear bits travel in the same transfer and clear their flags when it arrives. A flag
whose event falls in that cycle stays set. A DELAY write while STATUS.dsp_reset is set has no
effect, because that reset sets every delay to 0.

STATUS and the DELAY read fields are a snapshot that is at most twelve pclk and ten clk_dsp cycles
old when the read's setup phase ends (specification, Control and status crossings). After presetn
or rst_dsp_n they read 0 until the first snapshot arrives, within ten pclk and nine clk_dsp
cycles after presetn ends and within 17 pclk cycles after rst_dsp_n ends. The snapshot handshake
runs on through presetn, so the first one taken after the reset synchronizer has released can be
up to one repeat away.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB coefficient read or write while frames run
     - Attached to the word's next sweep visit. A read returns the value written back at that visit.
       A write replaces that write-back and the lane's working copy. Done within the time given in
       the specification (section Coefficient access from APB)
   * - APB coefficient access while no frame runs
     - Served directly once the engine has no write-back pending. No frame starts until it is done
   * - APB coefficient access during the clearing sweep after rst_dsp_n
     - Waits for the end of the sweep, then follows the rules above
   * - APB coefficient access and rst_dsp_n
     - PSLVERR, no effect, whether the reset came before or during the access
   * - Tracker shift and updates of that input in flight
     - The shift is not delayed. Updates write back at the address they read. An update computed
       before the shift that targets the entering slot writes 0. The first update of that slot after
       the shift reads it as 0. An APB write to the entering word, attached or direct, stands in its
       engine: those updates then keep the written word and the first one starts from it
   * - Tracker shift and a DELAY load in the same frame
     - The load wins and the shift is dropped
   * - Tracker shift beyond 0 or 192
     - Refused, STATUS.delay_limit set for that input
   * - FIFO full at the first sample of a pair
     - Both samples dropped in all four FIFOs, STATUS.fifo_overflow set
   * - Stream buffer full when a pair arrives
     - New pair dropped, STATUS.stream_overflow set. The pair on the bus is kept. A pair that leaves
       in the same cycle makes no room for it
   * - Sample write and FIR read of one SRAM address
     - Never in one cycle. The FIR reads a sample at least one cycle after its write
   * - Sample write and LMS re-read of one SRAM
     - Never in one cycle. The slot table moves the write to another cycle
   * - APB write to CTRL or DELAY while a transfer is open
     - The new values follow in the next transfer. The last written values always arrive
   * - presetn, rst_dsp_n or rst_afe_n during a transfer between clocks
     - Neither end takes data that was not sent, and nothing is replayed. A control bundle or
       coefficient access that clk_dsp has taken completes there, so a coefficient write that presetn
       cuts off may or may not take effect. Its answer is dropped, and an access that starts after
       presetn waits for it and is then served on its own word. After rst_dsp_n or presetn the
       current control values are sent again

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - rst_afe_n
     - 3 clk_afe periods
     - Samples dropped, FIFOs empty, frames stop after those in flight. Coefficients kept
   * - rst_dsp_n
     - 3 clk_afe periods
     - clk_dsp domain and FIFOs cleared, accumulators cleared after release, control values sent
       again. The first frame starts with two samples in every FIFO
   * - presetn
     - 3 pclk periods
     - Registers to reset values, which then reach clk_dsp (enable 0 stops the stream)

After rst_dsp_n is released, STATUS.ready rises once the clearing sweep (4F cycles) and the control
transfer have both finished and CTRL.enable is set. Write the starting coefficients while ready is
low or the stream is stopped. They are served directly.
