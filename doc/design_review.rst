Design review
=============

The plan was reviewed before any design work by readers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and reported the faults that
they could show. A second reading of the plan against the requirements added cases S1 to S4. The
table keeps each failing case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Bench runs are named as in tb/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SRAM clocked 1.0 ns early lets its capture registers clock after the macro has dropped its
       read data (the kit model drives it unknown 1 ns after the rising edge, and the Liberty has no
       arc for it). The same offset built from cell delay is about 0.4 ns at the fast corner.
     - Serious
     - No early SRAM group. Each SRAM's clock pins and its capture registers form one sink group
       within 0.3 ns. A scheduled offset is at most about 0.8 ns at the slow corner and is judged at
       both corners.
     - Skew-schedule report at both corners with the SRAM-to-capture clock difference per macro
   * - R2
     - The LMS SRAM ports are busy in every cycle, so an APB coefficient access during adaptation
       never gets a slot and PREADY stays low, or an update is lost.
     - Serious
     - APB reaches an accumulator through the sweep. A read takes the word's next visit, a write
       replaces its next write-back and working copy. Served directly when no frame runs.
     - Bench run apbcoef
   * - R3
     - A tap shift at a frame boundary with updates of that input in flight puts a main-tap value on
       a neighbour's index, has no write slot for the clear, and one product uses the shifted
       coefficient.
     - Serious
     - Coefficients stay in place behind a per-input tap offset modulo F. The entering tap is
       cleared in the working copy and written as 0 by the updates in flight. The lane takes the new
       offset from the first multiply of the frame (see S2 for the timing).
     - Bench run tracker, bit-exact against the model
   * - R4
     - Toggle handshakes replay after a reset of one side, and a write in flight during rst_dsp_n
       is still performed after release.
     - Serious
     - Every flop is cleared at once only by its own domain's reset, and another domain's reset
       arrives as a synchronized level. The handshakes are four-phase, held data has no reset, and
       presetn leaves the handshakes' own flops alone, so an open handshake always completes and
       nothing is replayed. Minimum reset
       lengths cover three cycles of the slowest clock that each reset clears.
     - Bench run resets, and the reset domain check in tests/reset_domains
   * - R5
     - Reset does not clear the SRAMs, so old accumulators survive, and at D = 192 the filter reads
       up to 192 + F never-written samples.
     - Serious
     - Each engine clears its 4F accumulators after reset before the first frame. Each bulk delay
       counts the samples written since reset and a never-written sample reads as zero.
     - Sign-off gate simulation from random starts, bench runs delays and resets
   * - R6
     - A centre band of 410 um would start at about 55% and reach 63 to 70% after scan, the tree and
       repair.
     - Serious
     - Outer bands reduced to about 80 um and the centre band widened to about 650 um, starting near
       34%. Outline unchanged.
     - Placement density and congestion map, floorplan check script
   * - R7
     - The core has no spare rate, so a clk_afe 20 ppm fast overflows the FIFO in about 25 ms.
     - Minor
     - clk_afe must be frequency-locked (an integration requirement). An overflow drops a whole
       sample pair in all four FIFOs and sets a sticky flag.
     - Bench run fifo, integration notes
   * - R8
     - Corrected after the first sign-off runs. The finding that scan_en must not be held in shift
       misread the held-port check, which rejects only a port held at one value in every mode.
       Timing a free scan_en against clk_dsp put its paths into the clk_afe and pclk scan flops under
       the 13.333 ns crossing bound, after 10 ns of input delay and about 4 ns of tree, a 6.2 ns
       setup miss that no layout can remove.
     - Minor
     - func holds scan_en and test_mode at 0, and shift holds both at 1 (the shift condition). The
       tester settles scan_en before the first shift edge. The flow constraints leave both free, so
       shift paths get hold repair.
     - Sign-off slack, constrained and exceptions checks in both modes on the routed database (run
       S4)
   * - R9
     - At D = 0 a window sample can be written on port 0 and read on port 1 in one cycle.
     - Minor
     - The newest sample is written by cycle 3 and read from cycle 4.
     - Bench run delays
   * - R10
     - Back-pressure could drop the pair already on the bus with tvalid high.
     - Minor
     - A full buffer drops the new pair and sets a sticky flag. The pair on the bus never changes.
     - Bench run backpressure
   * - R11
     - The start of the adaptation delay was undefined, so D = 192 could add 1152 cycles.
     - Minor
     - The delay runs from the FIR read of a symbol's newest window sample to the last write-back
       with its error, 3F cycles.
     - Bench figure adaptation_delay_cycles against the limit
   * - R12
     - The floorplan regions added up to 2149.3 um against a 2142.9 um core.
     - Minor
     - West column about 240 um, east column about 280 um.
     - Floorplan check script
   * - R13
     - IR feed points on north and south met5 strap ends, while met5 runs east to west.
     - Minor
     - Feed points at the met5 strap ends on the west and east edges, given to sign-off as sources.
     - Sign-off ir with those sources
   * - R14
     - (Amended after release run R8.) The plan stated the skew as a 0.6 ns spread, while sign-off
       holds the registers on port paths near their mean. The first fix applied a band of plus or
       minus 0.3 ns about the mean to every unscheduled flop, which is stricter than the
       requirements' skew of 0.6 ns, the spread from the earliest to the latest sink. In run R8 the
       unscheduled clk_dsp flops lay between 2.867 and 3.431 ns at the slow corner (a skew of
       0.563 ns) while 36 of them were outside the band.
     - Minor
     - For each clock, the port registers (with the pass-through flops on clk_dsp) and all
       unscheduled flops together with them are each held to a skew of at most 0.6 ns, latest
       minus earliest sink, at the slow and the fast corner. The mean and the count outside the
       band are reported as figures only. Sign-off's clocks check still holds the port-path
       registers near their mean.
     - make check-clocks at both corners, seen to fail on release run R7 (clk_dsp 0.633 ns at the
       slow corner, run record Clock skew measured as a spread), and sign-off's clocks check
   * - S1
     - The clearing sweep after reset lets the FIFOs fill before the first frame, so they run at
       their limit and later clk_afe wander drops a single sample, which moves every window by half
       a symbol.
     - Serious
     - The FIFOs accept samples only once the core is ready (clearing done, settings received,
       enable set), so the first frame starts with two samples. An overflow drops whole pairs, so
       the symbol phase is kept.
     - Bench runs resets (first frame after reset) and fifo (forced overflow, outputs after it)
   * - S2
     - "Shift only when no update of that input is in flight" is never true for three of the four
       inputs, because write-backs of the last updates of a frame always cross the frame boundary.
     - Serious
     - The shift is not delayed. Each update writes back at the address it read. Updates computed
       before the shift that target the entering slot write 0, and the first visit after the shift
       reads it as 0. The tracker skips one sweep after a shift.
     - Bench run tracker, with shifts on several inputs both ways
   * - S3
     - An APB coefficient write served at once is overwritten by the clearing sweep after reset, or
       by a write-back still in flight when frames stop.
     - Serious
     - Direct service only when no frame runs, no clearing is in progress and no write-back is
       pending. No frame starts during a direct access. An access during the clearing waits for its
       end.
     - Bench runs apbcoef (access right after the stream stops) and resets (access during the
       clearing)
   * - S4
     - After rst_dsp_n alone the clk_dsp copies of the settings return to reset values while the APB
       registers keep theirs, and presetn alone gives the reverse, because a cleared handshake never
       sends the settings again.
     - Serious
     - After either reset, apb_regs sends all current control values as a new transfer, and the core
       is not ready (no samples, no frames) until they have arrived.
     - Bench run resets
