Bodkin-XPIC specification
=========================

Bodkin-XPIC is the receive equalizer of a split-mount microwave modem. It takes four complex sample
streams (antennas A and B, polarizations H and V), cancels the cross-polarization interference,
combines the two antennas and delivers one equalized symbol pair per symbol period. It is one flat
block, ``bodkin_xpic``, of 94,597 sky130hd cells after synthesis in the flow (run R16) and six SRAM
macros, clocked at 75 MHz.

This document is the specification of the block, with its floorplan and clocking. The ports and
registers are given in the interface description, which is written to be verified from.

Sizing
------

``TAPS`` is the only sizing parameter. It is a parameter of the top module with a default of 10 and
a legal range of 10 to 14. In this document ``F`` stands for ``TAPS``.

The default comes from the trial synthesis (runs/trial_synthesis.rst). The RTL maps to 49,605 cells
at TAPS = 10, 50,952 at 12 and 54,302 at 14, and the default is the legal value whose count lies
nearest the planned 40,000. Most cells sit in the lane multipliers and the trackers' squarers, whose
number does not depend on TAPS, so the count changes little with it.

The RTL is frozen at TAPS = 10. Placement at the slow corner with scan flops, clock gates, derates
and uncertainty came within 0.14 ns of setup with ideal clocks (run P7), and the routed layout met
setup and hold in func at every corner (sign-off run S3), so no pipeline change is called for. The
one setup miss, in shift, lies in how the scan enable is constrained, not in the pipeline. The
corrections made to the RTL after the freeze were laid out again from synthesis (runs R13 to R16).
For that netlist, 46% starting utilization and a 4:3 outline give a die of 2308.74 by 1738.08 um
(4,012,795 um2) and a core of 2288.50 by 1716.32 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - At F = 10
   * - Taps per filter
     - F
     - 10
   * - Frame length, clk_dsp cycles
     - F
     - 10
   * - Symbol rate
     - 75 MHz / F
     - 7.5 Mbaud
   * - clk_afe frequency
     - 150 MHz / F
     - 15 MHz (66.667 ns)
   * - Coefficients per LMS engine
     - 4F
     - 40
   * - Adaptation delay
     - 3F cycles (limit 6F)
     - 30 cycles

Data flow
---------

Input ``i`` is 0 for A-H, 1 for A-V, 2 for B-H and 3 for B-V. Output ``o`` is ``h`` or ``v``.
Lane (i, o) filters input i for output o, so output h sums the four lanes (0, h) to (3, h).

1. ``afe_capture`` registers the 80-bit sample bus on the rising edge of clk_afe.
2. Four ``sample_fifo`` instances carry the samples into clk_dsp. They are written together and
   read together.
3. ``frame_sequencer`` starts a frame when every FIFO holds two samples. It owns the frame and
   sweep counters and the SRAM slot table.
4. Each ``bulk_delay`` writes its input's two new samples into its SRAM and reads the filter window
   and the LMS re-reads from it.
5. Each ``fir_lane`` computes one complex dot product of F taps per frame.
6. Each ``combiner`` sums four lanes, rounds and saturates. Each ``slicer`` decides the symbol and
   forms the error.
7. The two ``lms_engine`` instances update the coefficient accumulators in their SRAMs and refresh
   the lanes' working copies.
8. The four ``delay_tracker`` instances move the bulk delays when the tap energy drifts.
9. ``axis_out`` sends each output pair on the stream. ``apb_regs`` holds the control registers.
   ``passthrough`` registers the framer bus once.

Number formats
--------------

All values are two's complement integers. ``>>>`` is an arithmetic shift right. ``sat_n(v)``
clamps v to the range of an n-bit signed number. Rounding is always half up, by adding half of the
weight of the lowest kept bit before the shift.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Sample x (I and Q)
     - 10 bits
     - integer
   * - Working coefficient w (I and Q)
     - 10 bits
     - 256 is 1.0
   * - Lane product, each real product
     - 20 bits
     -
   * - Lane term, the sum or difference of two real products
     - 21 bits
     -
   * - Lane accumulator (I and Q)
     - 26 bits
     -
   * - Output y and decision d (I and Q)
     - 12 bits
     - same as the sample
   * - Error e (I and Q)
     - 12 bits
     -
   * - Coefficient accumulator (I and Q)
     - 16 bits
     - 16384 is 1.0

Lane
   The complex product of a sample and a coefficient is
   ``pI = xI*wI - xQ*wQ`` and ``pQ = xI*wQ + xQ*wI``. The lane accumulator is the sum of the F
   products of one frame. It never overflows.

Combiner
   ``S = sum over i of acc(i, o)`` and ``y = sat_12((S + 128) >>> 8)``, for I and Q alike.

Slicer
   The constellation is set by ``qam`` (0 for 4-QAM, then 16, 64, 256 and 1024-QAM for 4; values 5
   to 7 act as 4, which is 1024-QAM). With ``step = 2^(8 - qam)`` and ``k = 9 - qam``, for I and Q
   alike,
   ``d = clamp(((y >>> k) << k) + step, -(512 - step), 512 - step)`` and
   ``e = sat_12(d - y)``. The levels are the odd multiples of step up to 512 - step, so every
   constellation spans the same amplitude.

LMS update
   For a coefficient of lane (i, o) at logical tap t, the gradient is ``conj(x) * e``:
   ``gI = xI*eI + xQ*eQ`` and ``gQ = xI*eQ - xQ*eI``, where x is the sample that the tap held
   for the symbol whose error e is used. With the step size ``m = mu_shift`` (0 to 31),
   ``delta = (g + 2^(m-1)) >>> m`` for m of 1 or more, and ``delta = g`` for m = 0. When
   adaptation of output o is off, delta is 0. The new accumulator is
   ``acc' = sat_16(acc + delta)``, and the working copy is ``w = sat_10((acc' + 32) >>> 6)``.

Frames and the cycle schedule
-----------------------------

A frame is F cycles of clk_dsp. Cycle n of frame f counts from 0 at the frame's first cycle. Events
of one frame can fall after its cycle F - 1, in the next frame or in idle cycles. Frames follow each
other back to back while samples are available, and idle cycles can occur between them. Every
event is fixed relative to its own frame's start, and the schedule below makes every result
independent of the number of idle cycles between frames.

SRAM timing convention
   An SRAM access *in cycle n* means that the macro takes its inputs at the rising edge that ends
   cycle n. Read data is valid after the following falling edge and is held only briefly after the
   next rising edge, so it is captured by a register at that edge and can be used in cycle n + 2.
   A write in cycle n stores the word during cycle n + 1.

Frame start
   A frame starts in a cycle when every FIFO reports two or more samples, the core is ready, and no
   direct coefficient access is in progress. The two oldest samples of each input are taken from
   the FIFOs in cycle 0. The earlier one is the even sample of the symbol.

.. list-table:: Frame schedule
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Two samples taken from each FIFO. LMS access c = 0 (see below).
   * - 1 to 3
     - Each bulk-delay SRAM writes its two samples on port 0 in the first two cycles of 1, 2 and 3
       whose LMS re-read belongs to another input, the earlier sample first.
   * - c (0 to F - 1)
     - LMS access c: accumulator read on LMS port 1 and sample re-read on port 0 of one bulk-delay
       SRAM.
   * - 4 + t (t = 0 to F - 1)
     - FIR read of logical tap t on port 1 of every bulk-delay SRAM, newest sample first.
   * - 6 + t
     - Multiply of logical tap t in all eight lanes. The working coefficient is read in this cycle
       and held with the sample. The product is formed in cycle 7 + t and accumulated in 8 + t.
   * - F + 8
     - Lane results valid.
   * - F + 9
     - Combiner outputs valid. The output pair enters the stream buffer.
   * - F + 10
     - Slicer errors valid and stored for the LMS updates of frame f + 2.
   * - c + 5
     - LMS write-back of access c: accumulator written on LMS port 0, working copy written in the
       lane, visible from cycle c + 6.

The FIR reads of frame f end in cycle F + 3, and its multiplies in cycle F + 5. The next frame's
first multiply is in its cycle 6, and its first write-back becomes visible in its cycle 6. The
write-backs that spill from frame f become visible in cycles 0 to 5 of frame f + 1 or in idle
cycles, always before the first multiply of frame f + 1, and always after the last multiply of frame
f that reads the same tap. An RTL that keeps these cycle numbers therefore matches the model bit for
bit whatever the spacing of frames.

Bulk delay
----------

Each input has a 256-word SRAM that holds one 20-bit sample per word (I in bits 9:0, Q in bits
19:10). The write address starts at 0 after reset and advances by one per sample, so both samples
of a frame are written at addresses ``a`` and ``a + 1`` modulo 256, and the newest sample of the
frame is at ``a + 1``. A count ``W`` of samples written since reset is kept, saturating at 256.

The delay ``D`` of an input is 0 to 192 samples. Frame f reads logical tap t from address
``a + 1 - D - t`` modulo 256, so tap 0 is the newest sample of the window. The read is *valid* if
``D + t < W``, with W counted after the frame's own writes. An invalid read gives the sample 0, so
a sample that was never written since reset reads as zero. The oldest sample that is ever read is
``192 + F - 1 + 4`` samples behind the write address, well inside the 256 words.

With D = 0 the newest window sample is written in cycle 3 at the latest and read in cycle 4, so an
address is never written and read in one cycle.

FIR lanes
---------

Each lane holds F working coefficients in flip-flops, indexed by storage slot ``s``. Input i has a
tap offset ``off_i`` (0 to F - 1). Logical tap t uses slot ``s = (t + off_i) mod F``. The lane's
accumulator starts a new sum with the product of tap 0 and adds the others, in one cycle each. The
26-bit add uses a parallel-prefix carry.

LMS engines
-----------

Engine ``u_lms_h`` adapts the four lanes of output h and ``u_lms_v`` those of output v. Each keeps
4F accumulators in its SRAM, one per word, with I in bits 15:0 and Q in bits 31:16. The word of
lane (i, o) at slot s has address ``4s + i``.

Sweep
   The sweep index ``q`` (0 to 3) counts frames modulo 4 from the first frame after reset. In frame
   f, access c is update ``j = qF + c`` of the sweep, which belongs to input ``i = j mod 4`` and
   logical tap ``t = j div 4``. Both engines perform the same update in the same cycle, so one
   sample re-read serves both. Every accumulator is visited once per sweep of four frames.

Error and sample of an update
   The updates of frame f use the errors of the symbol of frame f - 2, and the delay, offset and
   sample count that frame f - 2 used. The sample is re-read from the address that frame f - 2 read
   for tap t, with the same validity rule. In the first two frames after reset the error is 0.

Pipeline
   Access c reads the accumulator and the sample in cycle c. The sample is registered in cycle
   c + 2, the gradient is formed in cycle c + 3 and the new accumulator in cycle c + 4. The
   accumulator and its working copy are written back in cycle c + 5, to the address that was read.
   An update always starts from the value that the previous update of the same word wrote back,
   even when that write-back is still in the pipeline (at F = 10 a shift to D - 1 makes two updates
   of one word four cycles apart), so the result does not depend on the spacing of frames.

Clearing after reset
   After rst_dsp_n is released, each engine writes 0 to its 4F words, one per cycle, before the
   first frame can start. The working copies are reset to 0 by rst_dsp_n.

Adaptation delay
   The delay is counted from the FIR read of the newest sample of a symbol's window (cycle 4 of
   frame f) to the write-back of the last accumulator updated with that symbol's error (cycle
   F + 4 of frame f + 2). It is ``3F`` cycles when frames run back to back, 30 cycles at F = 10,
   against the limit of 6F.

Coefficient access from APB
---------------------------

APB reaches an accumulator only through its engine. While frames run, an access is attached to the
word's next visit: the first access c, issued after the request has arrived in clk_dsp, whose
address is the requested word. A read returns the value written back at that visit. A write
replaces that visit's write-back value and so also its working copy.

While frames run back to back there is one access per cycle, and every word is visited once in
each sweep of 4F accesses. A tracker shift of the word's input moves the word's place in the sweep
by one tap, four accesses, from frame N + 2 on (see Delay tracker). For D + 1 the place moves four
accesses earlier, or from the first tap to the last, so the last visit with the old offset and the
first with the new one can lie 8F - 4 accesses apart. The tracker skips a sweep's measurement after
each shift, so the next shift of that input comes two sweeps later at the earliest, and a waiting
access is moved at most once. The visit therefore comes within 4F cycles after the request has
arrived, or within 8F - 4 cycles (76 at F = 10) when a tracker shift of that input moves the
word's place meanwhile. The access completes with the visit's write-back five cycles later, plus
the crossing.

When no frame runs, no clearing is in progress and the engine has no write-back pending (six cycles
after its last access), the access is served directly on the SRAM ports, and no frame starts until
it has finished. So an access never waits on the sample bus. A direct write also sets the lane's
working copy to the rounded value. A direct read returns the stored word, because the rule for an
entering slot below applies to sweep visits only. If a frame can start in the cycle in which a
direct access could begin, the frame starts and the access waits for its visit. An access that
arrives during the clearing sweep waits for its end. An access that is waiting when frames stop is
served directly once the pipeline has drained.

Delay tracker
-------------

The tracker of input i follows the energy centroid of the taps of lanes (i, h) and (i, v). It is
enabled by ``track_en``.

Measurement
   The tracker reads the working copies of logical taps 0 to F - 1 in order, one tap per cycle, in
   cycles 6 to F - 1 of successive frames, starting in the first frame of a sweep (q = 0). With
   ``E_t = wIh^2 + wQh^2 + wIv^2 + wQv^2`` at slot ``(t + off_i) mod F``, it forms
   ``S = sum E_t`` and ``M = sum t*E_t``. It reads only in cycles 6 and later, so every write-back
   of the previous frame is visible.

Decision
   If S = 0 nothing happens. If ``2M > (F + 1)*S`` the centroid lies more than one tap older than
   the window centre ``(F - 1)/2``, and the tracker requests D + 1. If ``2M < (F - 3)*S`` it
   requests D - 1. The request is checked against the limits in frame N (below). A request that
   would take D beyond 0 or 192 is refused there and sets the input's sticky ``delay_limit`` flag.
   ``track_en`` is sampled when a measurement would start (cycle 6 of a frame with q = 0), and a
   measurement that has started always completes.

Shift
   A request is applied in the frame N that follows the frame in which tap F - 1 was read. From
   cycle 4 of frame N the FIR reads use the new D. From cycle 6 the multiplies use the new offset.
   For D + 1 the offset becomes ``off + 1`` and the entering slot is the old ``off``. For D - 1
   the offset becomes ``off - 1`` and the entering slot is the new offset (both modulo F). The
   window then holds the same samples at the same coefficients, except the tap that leaves, and
   coefficients are never moved.

Entering slot
   The working copy of the entering slot is 0 from cycle 6 of frame N, in both lanes. Updates issued
   in frames N and N + 1 carry errors and offsets from before the shift. One of them whose slot is
   the entering slot writes 0 to the accumulator and the working copy. The first update of the
   entering slot issued from frame N + 2 on reads its accumulator as 0. Other updates in flight
   complete normally, at the address that they read.

   An APB write to the word of the entering slot stands in its engine when it is attached to one
   of these updates, or served directly after the shift and before that first update from frame
   N + 2 on. A later update of that word issued in frame N or N + 1 then writes back the stored
   word unchanged, with its rounded value as the working copy, and the first update from frame
   N + 2 on starts from the stored word instead of 0. The word of the other engine follows the
   rule above.

Rate
   After a shift the tracker skips the next sweep's measurement, so two shifts of one input are at
   least seven frames apart and every slot has been visited with the new offset in between. A
   refused or dropped request is not a shift and causes no skip.

Delay load
   A value written to an input's DELAY register is applied at the next frame start, as D for the
   reads from cycle 4. It does not change the offset. A load in the same frame as a shift wins, and
   the shift is dropped without setting ``delay_limit``.

Sample crossing and FIFOs
-------------------------

Each FIFO holds eight 20-bit samples. Its write pointer enters clk_dsp through a three-flop
synchronizer and its read pointer enters clk_afe through a two-flop synchronizer, both Gray-coded.
The four FIFOs are written and read in the same cycles. The write decision of all four is made from
the view of ``u_fifo0``. Because every FIFO holds the same number of samples and every synchronized
view is pessimistic, no FIFO can overflow. The read side removes two samples at a time, so its
pointer counts pairs and its Gray code still changes in one bit per step.

Samples are accepted in pairs so that the symbol phase is kept. The FIFOs accept samples only while
the core is ready (see Resets), and acceptance starts and stops at a pair boundary. At the first
sample of a pair, if fewer than two entries are free, both samples of the pair are dropped in all
four FIFOs together and the sticky ``fifo_overflow`` flag is set in clk_dsp. The flag is carried by
a toggle that is synchronized into clk_dsp.

clk_afe must be frequency-locked to ``150 MHz / F``, because the core consumes exactly two samples
per frame and has no spare rate. A few parts per million of offset fill or empty the FIFO within
milliseconds. Its phase against clk_dsp may wander by less than F/2 - 1 clk_dsp cycles peak to
peak while clk_afe runs, 53.3 ns at F = 10. A frame waits for its pair, so frames follow a phase
that moves later, but they start at most once every F cycles, so a phase that moves earlier leaves
samples in the FIFO. A frame that has waited, as the first one does, starts at most four clk_dsp
cycles after the clk_afe edge that writes the second sample of its pair (three synchronizer stages
and the start cycle). Its pair has then been in the FIFO for one clk_afe period and those four
cycles, and the write side counts the removal two clk_afe periods late. Of the eight clk_afe
periods of samples that the FIFO holds, five clk_afe periods less four clk_dsp cycles
(333.3 - 53.3 ns at F = 10) therefore remain before a pair is dropped. Less remains after enable
has been cleared and set again while clk_afe runs. The pairs kept while enable was clear are then
taken in back-to-back frames from the first cycle in which the core is ready, and the second sample
of the first new pair is written more than four clk_afe periods after that cycle. With all four
pairs kept, every new pair is therefore taken less than five clk_afe periods and one clk_dsp cycle
after its first sample was written, and only one clk_afe period less one clk_dsp cycle
(66.7 - 13.3 ns at F = 10) remains, which gives the limit above. The FIFO keeps all four only when
the phase has moved earlier since the last frame that waited, and at most three otherwise. This
lasts until a frame waits again, so pulse rst_afe_n, or stop clk_afe with enable set until the
core has taken every pair, to regain the wider margin. After a set that found all four pairs kept,
a later clear of enable can also drop the last pair that arrives before the FIFOs stop accepting,
and set ``fifo_overflow``, when the phase has moved earlier in between.

Stream output
-------------

``axis_out`` holds up to four output pairs. A pair enters in cycle F + 9 of its frame. When the
buffer is full the new pair is dropped and the sticky ``stream_overflow`` flag is set. A pair on
the bus with tvalid high never changes until it is taken.

Control and status crossings
----------------------------

The control registers live in pclk. Their values reach clk_dsp as one bundle through a four-phase
handshake: pclk loads the bundle, raises the request one cycle later, lowers it when the
acknowledge arrives and sends nothing new until the acknowledge has fallen again. A new transfer is
sent after any write to CTRL, DELAY or STATUS, after presetn and after rst_dsp_n. The clk_dsp side
applies a bundle from the first frame start at or after its arrival, and every later event uses
those values. After a bundle with enable at 0 arrives, one more frame can start, with the bundle's
other values, because the ready state is registered from the bundle. The bundle marks each DELAY
register written since the previous transfer, and only a marked value is loaded, so a write to
CTRL or STATUS never moves D. Status (delays, offsets, sticky flags, state) returns to pclk as a
snapshot through a second four-phase handshake that repeats continuously. Coefficient requests use
a third, with the response on its acknowledge. Requests, acknowledges and single bits cross through
``sync_2ff``.

Each sender loads its data one cycle before it raises the request, and held data has no reset.
The coefficient request's address and data are loaded from the APB transfer when the last
handshake has returned to idle. presetn does not touch the requests, the acknowledges or their
synchronizers, so a handshake that is open when presetn falls completes all four phases, and the
answer of a coefficient access that presetn ended is dropped in pclk. A request that follows the
release waits until that handshake is idle. rst_dsp_n clears the clk_dsp end at once and the pclk
end through its synchronized level, so both ends are idle again before it ends. Neither end
therefore takes data that was not sent, or an answer that belongs to another access. When presetn
falls at the edge at which an armed flop raises its request, the request may or may not rise,
because the armed flop is cleared at once and the request has no reset. Either outcome is a valid
handshake, since its data was loaded one edge earlier, and the pclk logic that reads the request
is held in reset until it has settled.

With the synchronizers' two stages, and one more cycle at each when its first stage goes
metastable, a bundle arrives in clk_dsp at most one pclk and four clk_dsp cycles after the end of
the write that asked for it, 93 ns at 75 MHz and 25 MHz. When a transfer is already open, it arrives
at most nine pclk and twelve clk_dsp cycles after that end (520 ns), because the open handshake must
first complete its four phases. The snapshot repeats at most every eight pclk and nine clk_dsp
cycles, and it reaches pclk at most four pclk and one clk_dsp cycle after it was taken, so STATUS
and the DELAY read fields are at most twelve pclk and ten clk_dsp cycles old (613 ns).

Change the constellation, the step size or the adaptation enables while the stream is stopped.
Changed during traffic, the symbols in flight at the change can use either value.

Resets
------

Each domain has its own active-low reset (``rst_dsp_n``, ``rst_afe_n``, ``presetn``), asserted
asynchronously and released through a ``reset_sync``. A flop is cleared at once only by the reset of
its own clock domain, so that the assertion of another domain's reset never changes the inputs of
its logic between two clock edges. The clk_afe side is the one exception: rst_dsp_n clears it as
well, because clk_afe may be stopped. Another domain's reset is caught by a flop pair that it
clears at once, and arrives from there as a level through a ``sync_2ff``: rst_dsp_n in pclk, where it ends a waiting coefficient access, sets STATUS.dsp_reset
and asks for a new control transfer, and rst_afe_n in clk_dsp, where it empties the read side of
the FIFOs and masks the drop toggle. The write pointers and the drop toggle enter clk_dsp through
three stages, so the change that rst_afe_n makes to them arrives no earlier than the synchronized
reset. The check in tests/reset_domains lists every flop whose logic takes a flop that another
reset clears at once, and requires that there is none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_afe_n
     - afe_capture and the write side of the four FIFOs at once, their read side two clk_dsp
       edges later (released four edges after rst_afe_n)
     - 3 clk_afe periods (200 ns at F = 10)
   * - rst_dsp_n
     - The clk_dsp domain and the clk_afe side at once, the pclk end of the APB handshakes two
       pclk edges later (released four edges after rst_dsp_n)
     - 3 clk_afe periods (200 ns at F = 10)
   * - presetn
     - apb_regs in pclk, except the handshakes' requests, acknowledges and synchronizers
     - 3 pclk periods (120 ns)

rst_afe_n alone
   Samples are dropped and the FIFOs are empty, so no frame starts. The frames in flight complete
   and their outputs are sent. Coefficients, delays and offsets are kept. The change of the drop
   toggle is masked while the synchronized reset is low, so the reset sets no sticky flag. After
   release, samples are accepted from the next pair boundary.

rst_dsp_n alone
   The clk_dsp domain returns to reset: working copies 0, delays 0, offsets 0, sample count 0,
   sweep index 0, stream buffer empty, sticky flags clear. The FIFOs are emptied. An APB access to a
   coefficient while rst_dsp_n is asserted, or that is waiting when pclk sees it asserted, completes
   with PSLVERR and has no effect. The control registers keep their values. After release the engines
   clear their accumulators, apb_regs sends the current control values as a new transfer, and the
   core is ready when both have happened and ``enable`` is set. Only then do the FIFOs accept
   samples, so the first frame starts with exactly two samples in every FIFO.

presetn alone
   The control registers return to their reset values. A control bundle or a coefficient access
   that the clk_dsp side has already taken completes there, so a coefficient write that presetn
   cuts off may or may not take effect. The answer of the cut access is dropped. An access that
   starts after the release waits until the cut one has completed in clk_dsp, and is then served on
   its own word. The clk_dsp domain keeps running with its last settings until the transfer that
   follows the release, which carries the reset values (with ``enable`` at 0, so the FIFOs stop
   accepting and frames stop).

The core is ready when the clearing sweep has ended, a control bundle has arrived since the last
rst_dsp_n, and ``enable`` is set.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Source
   * - clk_dsp
     - 13.333 ns
     - 40 ns
     - 0.4 ns
     - Chip clock generator
   * - clk_afe
     - 66.667 ns at F = 10
     - 40 ns
     - 1.6 ns
     - Forwarded with the sample bus
   * - pclk
     - 40 ns
     - 40 ns
     - 0.8 ns
     - APB clock

Hold uncertainty is 0.05 ns on every clock. The three clocks are mutually asynchronous, and every
crossing is bounded by set_max_delay of 13.333 ns with the hold check removed.

The sign-off modes are ``func`` and ``shift``. In func, ``scan_en`` and ``test_mode`` are held at 0
by case analysis. In shift, all three clocks run at 25 MHz and both are held at 1, the shift
condition, so the tester must settle scan_en before the first shift edge. With test_mode at 1 every
clock gate is open and every ``reset_sync`` passes its raw reset input, so the flops are controlled
from the ports. The flow inserts eight scan chains: six on
clk_dsp, one on clk_afe and one on pclk. No chain crosses clocks or ends on the first stage of a
synchronizer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Port 0 (read/write)
     - Port 1 (read)
   * - ``u_delay0..3/u_sram``
     - Samples of input i
     - Sample writes, LMS re-reads
     - FIR reads
   * - ``u_lms_h/u_sram``, ``u_lms_v/u_sram``
     - 4F accumulators of one output
     - Write-backs, clearing, direct writes
     - Accumulator reads, direct reads

Each ``sram_256x32`` wraps one ``sky130_sram_1kbyte_1rw1r_32x256_8`` and holds the capture
registers of both read ports. The kit's model drives read data unknown 1 ns after the next rising
edge and the Liberty has no arc for that hold time, so timing analysis cannot see the hazard. The
capture registers are therefore placed against the macro's data pins, with no logic between, and
clocked within 0.3 ns of the macro's own clock pins. An SRAM is never cleared by reset.

Floorplan
---------

The outline is a 4:3 rectangle at 46% starting utilization, counted as OpenROAD's
report_design_area counts it (standard cells and macros over the core). The six SRAMs, 479.78 by
397.5 um each, stand in two rows of three. Port 1's data pins are on the macro's top edge and port
0's on its bottom edge. The south row is placed in orientation N and the north row in FS, so both
rows face their read data into a centre band and their write ports into outer bands.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - South row (N)
     - North row (FS)
   * - 1
     - ``u_delay0`` (A-H)
     - ``u_delay2`` (B-H)
   * - 2
     - ``u_delay1`` (A-V)
     - ``u_delay3`` (B-V)
   * - 3
     - ``u_lms_h``
     - ``u_lms_v``

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West column, about 240 um
     - afe_capture, FIFOs, clk_afe domain
   * - Centre band, about 650 um
     - The eight lanes against their SRAM's read pins, delay trackers, combiners, slicers and LMS
       datapaths
   * - South and north bands, at least 80 um
     - Bulk-delay write and address logic, LMS re-read capture, LMS write-back. Each SRAM row's
       top edge lies 0.8 um above a multiple of 6.9 um, the global-routing cell, snapped away from
       the core edge
   * - Channel between columns 1 and 2, about 80 um
     - The framer bus, kept clear by a placement blockage except for its own buffers
   * - Channel between columns 2 and 3, about 80 um
     - Re-read data and write-back routes
   * - East column, about 280 um
     - axis_out, apb_regs, pclk domain

The pass-through bus runs from the framer inputs on one edge to the framer outputs on another, so
its nets cross the macro field. Each output pin is driven by a buf_8 beside it, and before global
routing every net of the bus, into the pass-through registers and out of them, is cut into
segments with buf_8 repeaters placed in the framer channel where the net crosses it. A buf_8 at
the slow corner drives 800 um of met1 with the next buf_8 (0.145 pF) to a 0.37 ns edge at its
output, and the wire adds about 0.12 ns, so the far end sees 0.49 ns against the 0.8 ns aim for
the bus and the 1.0 ns limit. A weaker driver reaches less in proportion to its drive resistance
(a flop's Q about 130 um), so its first repeater stands beside it, and every segment is held to
0.95 of the reach to allow for the move into the channel.

Signals use met1 to met4. The grid is met1 rails, met4 straps outside the macros and met5 straps
over everything, with the SRAM rings joined from met5. met5 runs east to west, so the block is fed
at the met5 strap ends on its west and east edges. For IR analysis each SRAM draws 4 mW.

Clock tree and skew
-------------------

clk_dsp enters on the east edge at the centre band's height and its trunk runs west along the
centre band. Port registers and pass-through flops must see 3.0 to 3.5 ns of insertion delay at the
slow corner. Their skew, the spread from the earliest to the latest sink, is at most 0.6 ns, and so
is the skew of all unscheduled flops of the clock taken together with them. The clk_afe and pclk
port registers are held to the same window and to the same two skews within their clocks. Both skews
are judged at the slow and the fast corner. The mean of each set and the number of its sinks more
than 0.3 ns from that mean are reported as figures only, because such a band is stricter than the
0.6 ns skew that the requirements set. Sign-off's clocks check holds the registers on port paths
near their mean.

Each SRAM's clock pins and its capture registers form one sink group, planned at 0 ns, whose sinks
lie within 0.3 ns of each other. Its captures count among the unscheduled flops. Scheduled groups
take one planned offset each, at most about 0.8 ns at the slow corner, and no sink is later than
4.0 ns. The offset of a group is its mean latency minus the mean of the unscheduled flops of its
clock. The project's clock check (make check-clocks) reports every group's planned and achieved
offset at both corners. The lane accumulators get no offset.

The tree is the project's own (flow/clock_tree.tcl). A clkbuf_16 leaf drives each compact group of
free registers (at most 0.1 pF, 40 registers and 250 um half-perimeter, for the clock pin slew limit
of 150 ps at the typical corner; in release run R6 a leaf without the span limit drove two
registers 530 um apart and reached 165.5 ps), and every clock gate is cloned until each clone
drives one group of its registers directly (at most 36 fF and 12 registers; the gate's output is
weaker than a clkbuf_16's, and at 45 fF and 16 registers its clones' clock pins reached 161.6 ps at
tt in release run R5). Each SRAM clock pin gets a clkbuf_16 of its own outside the halo in front of
the pin before the tree is built, and that buffer counts as one more leaf. Above the leaves and
gates the registers' box is cut into quarters a fixed number of times, three for clk_dsp, two for
clk_afe and one for pclk, and each stage drives its four quarters from their centre. Every register
of a clock is therefore the same number of stages from the port. A sky130 clkbuf_16 costs 0.35 to
0.8 ns a stage at the slow corner, mostly its own delay and the slew of its load, so the tree is
kept to as few stages as reach the whole die: a binary tree needs two stages where a quarter stage
needs one. A stage whose load passes 0.15 pF is driven by two or more clkbuf_16 side by side at
its centre, each driving one part of the stage's loads, so that no buffer drives the 0.25 to
0.39 pF that held R6's stages at 0.6 to 0.8 ns with 0.45 to 0.6 ns of slew.
At the bottom stage, a part whose own centre lies more than 250 um from the stage's centre gets its
buffer there instead. This keeps the capture leaves of an SRAM on the far side of the macro from
hanging on a stage 430 um away, which spread u_lms_v's group over 0.48 ns in release run R7. Each
load that the builder weighs counts its pins, its wire at 0.194 fF/um and, when the driver and a
pin lie on opposite sides of a macro, the way round it. The wire figure is fitted to the slow-corner
extraction of release run R8 (met3 0.220, met4 0.156 fF/um).

The latency budget of clk_dsp at the slow corner, from the clock-tree stage with placement
parasitics (trial C15 in the runs record Buffers side by side on the heavy stages of the clock
tree, the tree of release run R7), is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Distance and layers
     - Cells
     - Arrival after it
   * - Port and padding
     - at the east edge, centre band height
     - two clkbuf_2 beside the port
     - 0.46 ns
   * - Trunk buffer and trunk
     - 1.1 mm west along the centre band on met3 and met4 to the die's centre
     - clkbuf_16 driving the root's buffers
     - 0.90 ns
   * - Root stage
     - 0.57 mm and 0.43 mm to the quarters
     - five clkbuf_16 side by side, one for each part of about 0.2 pF
     - 1.65 ns
   * - Second and third quarter stages
     - 0.29 and 0.14 mm to each quarter's centre
     - clkbuf_16, one to four side by side
     - 2.6 ns
   * - Bottom stage
     - about 18 leaves and gates within a quarter of about 290 by 215 um
     - clkbuf_16, one to three side by side
     - 2.95 to 3.05 ns
   * - Leaf buffer or clock gate
     - registers within about 100 um, met1 and met2
     - clkbuf_16 or sdlclkp_4
     - 3.06 to 3.65 ns (mean 3.26)

The late end of that range is the scheduled lane_products group (+0.2 ns) and the bottom stage of
sparse quarters that reach across an SRAM, where u_lms_v's capture leaves sit. After the tree, each
SRAM clock buffer is sized (clkbuf_16, 8 or 4, with a clkbuf_2 ahead where the pin would be more than
0.1 ns early) to bring the pin to the middle of its captures' range. The tree stage then routes
the design globally on trial and does both once more on those routes, which the routing stage
repeats from the start. On placement parasitics alone u_lms_v's group spread 0.15 ns at the tree
stage and 0.38 ns at global route (trial C19), and 0.24 ns with the second pass (trial C22). Fed from the upper net of a
capture leaf instead, as in release run R5, the buffer's branch to the macro loaded that net and
the whole tree came out 0.12 ns later after extraction. Early leaves are delayed towards the late
tenth of the registers, the roots of all three clocks are padded up to the planned mean with delay
cells beside the port, and the scheduled groups get their buffers on their leaf nets.

Each root is padded to a planned mean insertion at the tree stage, from a coarse delay cell and
clkbuf_2 cells while a whole one fits. One more buffer, sized between clkbuf_1 and clkbuf_16 or
left out, is chosen together with the size of the last clkbuf_2 to land nearest the target, since
one more buffer moves the mean by 0.15 ns or more and a size of the last one by 0.01 to 0.05 ns.
The targets put the centre of each clock's window of port registers near 3.25 ns after
extraction. They assume the place of that window against the mean at the tree stage that runs R14
and R16 showed after the ECO stage's extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target at the tree stage
     - Window after extraction, from that mean
     - Window aimed at
     - Margin inside 3.0 to 3.5 ns
   * - clk_dsp
     - 3.18 ns
     - -0.10 to +0.25 ns
     - 3.08 to 3.43 ns
     - 0.08 and 0.07 ns
   * - clk_afe
     - 3.39 ns
     - -0.17 to -0.05 ns
     - 3.22 to 3.34 ns
     - 0.22 and 0.16 ns
   * - pclk
     - 2.93 ns
     - +0.24 to +0.50 ns
     - 3.17 to 3.43 ns
     - 0.17 and 0.07 ns

Clock ECO after routing
~~~~~~~~~~~~~~~~~~~~~~~

The tree stage estimates a few long clock nets poorly, and in release run R10 the clk1 pin of
u_delay0 came out 0.2 ns later after extraction than on global routes. The ECO stage therefore
measures every clock sink on the routed database with its own extraction of each corner and
corrects the residuals at the leaves. It works to aims inside the limits, so that sign-off's
extraction does not tip a set over:

.. list-table::
   :header-rows: 1

   * - Set
     - Limit
     - Aim of the clock ECO
   * - Unscheduled flops of a clock with its port registers, latest minus earliest
     - 0.6 ns
     - 0.53 ns
   * - SRAM clock pins with their capture registers, spread and offset from the clock's mean
     - 0.3 ns
     - 0.23 ns

The edits are, in this order: an SRAM clock pin's own buffer is hung from another tap of the same
clock and sized (clkbuf_4, 8 or 16), the buffer standing beside the new tap; a leaf whose registers
all lie early gets a buffer between it and its registers, and one whose registers all lie late
loses the single-load delay buffer ahead of it; a leaf is hung from another tap with all its
registers; and single registers move to a nearby leaf of the same clock gate. Every choice is
timed before it is kept. An edit that would take a path through the moved sink below 0.45 ns of
setup slack (or below its slack before, if that was less) at the slow corner is not made, and a
register pin's slew at the slow corner is held to 0.2 ns or its slew before. Sign-off's clock-slew
check covers register pins only, so an SRAM clock pin may take up to 0.4 ns. The schedule of
flow/skew_schedule.csv and the SRAM groups' offset of 0 are realized, never changed, and the
scheduled lane_products registers are left where the tree put them.

The stage runs two rounds, each on a new extraction, and stops with an error that names the set
when its estimate after the edits leaves a set beyond its limit. Hold repair in the round that
follows the edits keeps the fast corner's worst hold slack of the sign-off modes at least where
it was before the stage, and the stage fails if any setup or hold WNS of either sign-off mode at
either corner is lower after it.

The lane working copies have one ``clock_gate`` for each slot, so no register sits behind two
gates.

Timing budgets at the slow corner
---------------------------------

The SRAM Liberty is typical only, so it is scaled by 1.3 at the slow corner and 0.8 at the fast
corner. Figures that rest on it are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Available
   * - SRAM read to capture register
     - 6.667 - 0.63 (macro output delay, scaled) - 0.4 = 5.6 ns
   * - Lane accumulator loop (26-bit add and clear mux)
     - 13.333 - 0.4 = 12.9 ns
   * - Framer input to pass-through register
     - 13.333 - 6.7 - 0.4 = 6.2 ns
   * - Pass-through register to output
     - 13.333 - 6.0 - 0.4 = 6.9 ns
   * - Stream output
     - 13.333 - 5.3 - 0.4 = 7.6 ns
   * - APB input to register, register to APB output (pclk)
     - 40 - 16 - 0.8 = 23.2 ns each way
   * - Sample bus capture
     - setup 66.667 - 36 - 1.6 = 29.07 ns at F = 10. Hold needs about 0.7 ns of added delay against
       3.0 to 3.5 ns of insertion.
