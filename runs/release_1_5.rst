Release 1.5 candidate: runs R13 to R20
=======================================

These runs lay out the corrected RTL again from synthesis, as the candidate for release 1.5. Five
defects of release 1.4's RTL were mended together:

- The lane term, the sum of two real products, is 21 bits wide. At 20 bits, x = w = -512-512j
  wrapped pQ from +2^19 to -2^19 (bench run extremes, which failed on release 1.4's RTL with the
  pair 0x800000000000 where 0x7FF000000000 was due).
- An APB write to the word of an entering slot stands (bench run entering, which failed on release
  1.4's RTL with COEF_H[0] reading 0 where 0xF448_1388 was written).
- A reset's assertion no longer reaches another reset's registers unsynchronized. The reset domain
  check (tests/reset_domains) reported 67 registers, 291 bits, on release 1.4's RTL, in the three
  groups of the defect report: the APB transfer state in pclk (coef_pending, coef_wait,
  ready_out, error_out, read_data), the clk_dsp registers fed from the handshakes (settings,
  bundle_strobe, cfg_delay_load, flags, the engines' direct_busy, coef_attached and write-back
  state), and the clk_dsp registers fed from the FIFO read side (flags[0], the sequencer's
  started, frame_count and sweep_index, the bulk delays' head and counts). It reports none now.

The flow is release 1.4's but for one floorplan rule (R13 below) and the ECO stage's setup repair
(R15). The bench has twelve runs, the most that sign-off allows, so the two resets runs became one
run over both seeds.

R13: commit cfed9db, stopped in global routing
----------------------------------------------

R13 ran ``make signoff THREADS=10 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit cfed9db with an empty build folder. Synthesis gave 94,593 cells (R12: 93,869), and the
outline grew by one row and six sites to 2308.74 by 1738.08 um. Global routing stopped the run
after 2,144 s:

.. code-block:: text

   met2            502592        163965           32.62%             0 /  1 / 55
   met3            520988        131679           25.27%             1 /  0 /  7
   met4            355560         49356           13.88%             0 /  1 / 12
   Total          1831402        502418           27.43%             1 /  2 / 74
   [ERROR GRT-0116] Global routing finished with congestion.

All 67 entries of the congestion report lie in one row of routing cells, y 1649.1 to 1656.0 um,
along the write-port edge of the north SRAMs (30 over u_delay2, 29 over u_delay3, 8 over
u_lms_v), each a vertical edge of capacity 0 that one net needed. The SRAM rows are placed so that
their top edge lies 0.8 um above a multiple of 6.9 um. With the taller core, rounding to the
nearest such place moved the north row up by one routing cell, to a top edge of 1649.9 um, and
left a north band of 77.3 um instead of R12's 81.5 um. The write-port nets of those SRAMs and
their guard buffers live in that band.

The snap now goes away from the core edge, down for the north row and up for the south row, so
neither outer band is narrower than 80 um (commit 37fa01e). The north row's top edge is back at
R12's 1643.0 um, with an 84.2 um band, and the south row is unchanged. R14 below routed globally
with no overflow.

R14: commit 37fa01e, laid out to the end, two faults found
---------------------------------------------------------

R14 ran the same command from a clean clone of commit 37fa01e. It took 7,135 s, and global
routing ended with no overflow. Its sign-off gave SIGNOFF FAIL, 27 passed, with one failure: the
bench had thirteen runs, one more than sign-off allows.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)

Every other check passed, with func setup at +0.301 ns (ss), hold at +0.060 ns (ff), shift setup
at +6.669 ns, clock-pin slew at typical 146.2 ps, IR drop 0.33% and DRC clean. The four-state
check, the reset domain check and the scan shift simulation passed. make check-clocks failed on one
item, and so did the ECO stage's own clock report:

.. code-block:: text

   FAIL pclk port registers within 3.0 to 3.5 ns: 41 outside, worst apb_prdata[17]$_DFFE_PN0P_/CLK at 3.565

The pclk port registers lay at 3.367 to 3.565 ns, against 3.187 to 3.358 ns in R12. The tree stage
had padded pclk to a mean of 3.063 ns against its target of 3.010 ns, because the last whole
clkbuf_2 left the mean 0.09 ns short and the smallest trim cell overshot by 0.053 ns. The window's
centre then lay 0.40 ns after that mean, where R12 had 0.26 ns. R14's pclk root net had 30
registers and 59 clock gates (R13, of the same RTL, 54). The port registers sit behind gates,
while the mean also counts the gates' own clock pins, so the offset between the two follows the
tree's shape. R12's counts were not kept, so the cause of the larger offset is not settled.

CI on the same RTL failed the flow check in all three SDCs, because the level synchronizers of the
resets took the raw ports on their D pins and OpenSTA counts such an endpoint as unconstrained:

.. code-block:: text

   FAIL flow/bodkin_xpic.flow.sdc leaves nothing unconstrained:   u_sync_afe_up.stage1$_DFF_PN0_/D;   u_sync_dsp_up.stage1$_DFF_P_/D

Sign-off's own constrained check passed them, with a note that they are timed by set_max_delay
alone. Commit 72f7148 catches each reset in a flop pair that it clears at once and synchronizes
that pair's output, and commit 87bc201 runs both seeds of the resets test in one bench run. R15
lays out that RTL.

R15: commit 72f7148, func setup missed after routing
----------------------------------------------------

R15 ran ``make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 72f7148. Its stages up to detailed routing took 74 min (synthesis 1 min 12 s, placement
7 min, tree 14 min 35 s, global routing 15 min 31 s with no overflow, detailed routing 31 min 46 s
to 0 violations). The ECO stage's own extraction then read func setup at ss at -0.071 ns, on one
endpoint:

.. code-block:: text

   mode=func corner=ss_100C_1v60 setup_wns=-0.0713 setup_tns=-0.0713 ... setup_end=u_delay0.u_sram.u_macro/addr0[2]

The path starts at afe_up, the synchronized rst_afe_n that masks each FIFO's rd_has2, and runs
through the frame start into the SRAM address. afe_up's clock-to-output took 0.97 ns and three
buffers another 1.88 ns before the four-input NAND of the FIFOs' rd_has2. R14, with the same
structure, met func setup with +0.301 ns. The stage aimed its setup repair only 15 ps above the slack
before the stage, so it ended at -0.032 ns. Its comparison passed, since no WNS went lower, and
make check-clocks on the stage's extraction missed the clk_dsp port window:

.. code-block:: text

   FAIL clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns: 148 outside, worst u_axis.slots[3][33]$_DFFE_PP_/CLK at 3.563

The tree stage had padded clk_dsp to a mean of 3.348 ns against its target of 3.290 ns (R14:
3.238 ns), because the last trim cell overshoots whenever the gap left by whole clkbuf_2 steps is
smaller than its own delay. The clock ECO has no edit for port registers, so the stage could not
move the window.

Commit d88373b makes the ECO stage repair setup to at least ECO_SETUP_MARGIN, 0.15 ns by default,
because in R15's round 1 the session read +0.059 ns after its repair where the extraction then read
-0.087 ns.

R16: commit d88373b, R15's route with the new ECO stage
-------------------------------------------------------

R16 is R15's build up to detailed routing, copied into a clean clone of commit d88373b, and then
``make signoff THREADS=8 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record``. Between 72f7148 and d88373b only
flow/eco.tcl changed among the stage inputs, so make found every stamp up to routing equal and
redid the ECO stage and everything after it (3,093 s). It is not one make signoff from a clean
clone: a clean make signoff of d88373b would redo the stages up to routing, whose inputs are the
same, at 8 threads.

The ECO stage ran its two rounds as before, with nine clock edits in round 1 and one in round 2,
and the setup repair now aimed at 0.15 ns. The comparison on the stage's own extraction:

.. code-block:: text

   Mode   Corner                   Setup WNS            Setup TNS             Hold WNS             Hold TNS  Verdict
   func   ss_100C_1v60    -0.071 ->    0.074   -0.071 ->    0.000    0.214 ->    0.214    0.000 ->    0.000  ok
   func   ff_n40C_1v95     5.092 ->    5.092    0.000 ->    0.000    0.046 ->    0.046    0.000 ->    0.000  ok
   shift  ss_100C_1v60     6.043 ->    6.042    0.000 ->    0.000    0.342 ->    0.342    0.000 ->    0.000  ok
   shift  ff_n40C_1v95    10.811 ->   10.811    0.000 ->    0.000    0.036 ->    0.037    0.000 ->    0.000  ok

Its sign-off S17 gave **SIGNOFF PASS, 28 passed** (not applicable: lock, frozen, rebuilt, levels,
faults, record).

.. list-table:: S17 on R16 (ns; TNS 0 everywhere, setup includes recovery)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func ss_100C_1v60
     - +0.074
     - +0.214
   * - func tt_025C_1v80
     - +4.544
     - +0.123
   * - func ff_n40C_1v95
     - +5.092
     - +0.046
   * - shift ss_100C_1v60
     - +6.042
     - +0.342
   * - shift tt_025C_1v80
     - +9.382
     - +0.118
   * - shift ff_n40C_1v95
     - +10.811
     - +0.037

Clock-pin slew at typical is 137.5 ps, IR drop 0.33% (5.94 mV) at 110.7 mW, the worst slew
0.911 ns at ANTENNA_39/DIODE, 105,890 cells placed and 49.39% utilization routed (46.40% at the
floorplan). The four-state check, the reset domain check and the floorplan check (23 of 23)
passed. The scan shift simulation failed at first, because the copy had left out the chain list
that the tree stage writes (scan_chains.tsv); with R15's list copied in, it was run again on R16's
final database. make check-clocks failed on the one item that R15's ECO stage had already missed:

.. code-block:: text

   FAIL clk_dsp port registers and pass-through flops within 3.0 to 3.5 ns: 148 outside, worst u_axis.slots[3][33]$_DFFE_PP_/CLK at 3.563

.. list-table:: Insertion at ss_100C_1v60, R16 with S17's parasitics (ns)
   :header-rows: 1

   * - Set
     - Earliest
     - Latest
     - Spread
   * - clk_dsp port registers and pass-through flops
     - 3.273
     - 3.563
     - 0.290
   * - clk_dsp unscheduled flops with port registers
     - 3.201
     - 3.694
     - 0.493
   * - clk_afe port registers
     - 3.191
     - 3.292
     - 0.101
   * - pclk port registers
     - 3.191
     - 3.370
     - 0.179

Every SRAM group lies within 0.061 to 0.183 ns at ss and 0.034 to 0.082 ns at ff, the latest sink
is at 3.834 ns, lane_products is at +0.259 ns against its plan of +0.20 at ss, and hold buffers
take 0.19% of the cell area. The miss stands in signoff/pending. R16 is therefore not a release,
and release 1.4 (R12) remains the last one.

R17 and R18: a root-pad edit in the clock ECO, stopped by the comparison
-------------------------------------------------------------------------

Both start again from R15's route, as R16 did. The clock ECO gained an edit that takes out one
single-load pad at a clock's root when its port registers end past 3.5 ns, since every sink of the
clock then moves by the pad's delay. R17 (commit bb3cd88) measured only the first registers of
timed port paths, before the other edits, found them inside the window and made no such edit. It
was stopped in its first round. R18 (commit f9cb66b) took the set that make check-clocks judges,
after the other edits:

.. code-block:: text

   Clock ECO: clk_dsp port registers 262, 3.274 to 3.565 ns
   Clock ECO: took out root pad clk_dsp_pad_330319 of clk_dsp, 262 port registers from 3.274..3.565 to 3.119..3.410 ns

Both rounds routed to 0 violations, and func setup at ss came to +0.074 ns as in R16, but the
comparison then stopped the stage:

.. code-block:: text

   func   ff_n40C_1v95     5.092 ->    5.084    0.000 ->    0.000    0.046 ->    0.046    0.000 ->    0.000  worse setup_wns
   FAIL func ff_n40C_1v95 setup_wns 5.092 -> 5.084 ns at u_delay2.p0_rdata[4]$_DFF_P_/D

The endpoint is an SRAM read capture. Why a shift of the whole clk_dsp tree lowered its slack by
8 ps was not found in this session. Main's flow went back to R16's (commit 733e7e3). The
edit needs that capture's correction in the same stage, or a comparison that allows for a uniform
shift of one clock.

The presetn handshake repair and a finer root trim
--------------------------------------------------

Commit a54e392 changed apb_regs so that presetn no longer clears the handshake requests, the
snapshot acknowledge or the three pclk-side synchronizers. On f161afa a coefficient access that
started in the first pclk cycle after presetn took the answer of the access that presetn had cut
off (the new phase of bench run apbcoef, commit fbb4ed2, failed there with 'read of 0x358 right
after presetn cut a read of 0x210 gave 0xfab80b1f, expected 0x16380099', 15 errors in 28 trials,
and passes on a54e392).

The same commit series made the tree stage trim each root together with the size of its last
clkbuf_2 pad (commit ab90113). R16's tree stage had landed clk_dsp at 3.348 ns against a target of
3.290, and its port registers ended at 3.273 to 3.563 ns after extraction. R14 and R16 put the
window of clk_dsp port registers at -0.10 to +0.25 ns from the tree-stage mean, and pclk's at +0.24
to +0.50 ns, so the targets became 3.18 ns for clk_dsp and 2.93 ns for pclk (clk_afe stays at
3.39).

Trial C27 ran the tree stage of ab90113 on R16's placed database (f161afa's RTL, so every earlier
stage was R16's) at 6 threads. The trim tried 30 combinations on clk_dsp and kept clkbuf_2 on the
last pad with a clkbuf_1 trim (-0.016 ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at the tree stage, R16
     - C27
     - Port registers at the tree stage (placement parasitics), R16
     - C27
   * - clk_dsp
     - 3.348 ns
     - 3.196 ns
     - 3.288 to 3.515 ns
     - 3.109 to 3.337 ns
   * - clk_afe
     - 3.356 ns
     - 3.397 ns
     - 3.427 to 3.622 ns
     - 3.442 to 3.637 ns
   * - pclk
     - 2.950 ns
     - 2.928 ns
     - 3.147 to 3.326 ns
     - 3.188 to 3.367 ns

Added to R16's windows after extraction, these shifts predict clk_dsp at 3.094 to 3.384 ns, clk_afe
at 3.206 to 3.307 ns and pclk at 3.232 to 3.411 ns.

The bench's resets run then failed on a54e392 with '3 outputs after rst_afe_n, at most two frames
were in flight'. The one-cycle later coefficient launch had moved the run's timing onto a phase in
which a frame starts at the second clk_dsp edge after rst_afe_n falls, which the specification
allows (the read side is cleared two clk_dsp edges later). Commit 81b3856 allows that third frame
and bounds the time of its output instead.

R19 and R20: commits a54e392 and 81b3856, stopped by the ECO comparison
-------------------------------------------------------------------------

R19 ran ``make signoff THREADS=7 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
a54e392, and R20 the same from a clean clone of 81b3856 (the corrected bench), side by side.
Synthesis gave 94,317 cells. The tree stage landed both runs alike:

.. code-block:: text

   Clock: clk_dsp padded with 2 cells, mean 3.185 ns against 3.180
   Clock: clk_afe padded with 5 cells, mean 3.394 ns against 3.390
   Clock: pclk padded with 8 cells, mean 2.928 ns against 2.930

Global routing of R19 ended with no overflow and a WNS of -0.257 ns on the global routes' estimate
after repair (R15: -0.299 ns). Detailed routing ended with 0 violations. On the ECO stage's own
extraction the route gave func setup +0.234 ns at ss and hold +0.015 ns at ff, so no setup repair
was needed. The clock ECO found no clock item missed and made its usual leaf edits, but the
comparison then stopped the stage after 6,851 s:

.. code-block:: text

   func   ff_n40C_1v95     4.987 ->    4.937    0.000 ->    0.000    0.015 ->    0.015    0.000 ->    0.000  worse setup_wns
   shift  ss_100C_1v60     5.958 ->    5.959    0.000 ->    0.000    0.173 ->    0.173    0.000 ->    0.000  worse hold_wns
   FAIL func ff_n40C_1v95 setup_wns 4.987 -> 4.937 ns at u_delay3.p0_rdata[0]$_DFF_P_/D
   FAIL shift ss_100C_1v60 hold_wns 0.173 -> 0.173 ns at u_delay1.p0_rdata[16]$_DFF_P_/SCD

Both figures stayed far above anything that sign-off judges, as in R18: the clock ECO moves clock
arrivals on purpose, and a 5 ns setup slack at ff or a 0.17 ns hold slack at ss has no use for the
last picosecond. Commit 03b698e lets a WNS go lower while it stays at or above 0.45 ns for setup
(the clock ECO's own floor for every edit) or 0.10 ns for hold (twice the hold uncertainty), with
fault cases from R19's figures in tests/cases/eco. R20, which had the same inputs up to the ECO
stage and had reached routing, was stopped, since its stage would have failed the same way.

R22: R19's route with the ECO stage of 03b698e, sign-off S18
------------------------------------------------------------

R19's clone was brought to commit 03b698e and ``make signoff THREADS=4 CLOCK_THREADS=6
SIGNOFF_FLAGS=--record`` run there again. make found every stamp up to routing equal and redid
the ECO stage and everything after it (3,656 s). The comparison passed with the same figures as
in R19, and S18 gave **SIGNOFF PASS, 28 passed**. The four-state check, the reset domain check, the
scan shift simulation, the floorplan check and make check-clocks all passed. R22 is not one make
signoff from a clean clone; it served as the first look at the new layout while R21 ran.

.. list-table::
   :header-rows: 1

   * - Figure (S18 on R22)
     - Value
   * - Setup WNS, func at ss, tt, ff
     - +0.241, +4.323, +4.937 ns
   * - Setup WNS, shift at ss, tt, ff
     - +5.959, +9.300, +10.757 ns
   * - Hold WNS, func and shift at ss, tt, ff
     - +0.141 and +0.173, +0.067 and +0.067, +0.015 and +0.015 ns
   * - clk_dsp port registers at ss
     - 3.087 to 3.430 ns (spread 0.343)
   * - clk_afe port registers at ss
     - 3.197 to 3.295 ns (spread 0.097)
   * - pclk port registers at ss
     - 3.125 to 3.443 ns (spread 0.318)
   * - clk_dsp unscheduled flops with port registers at ss
     - 2.998 to 3.468 ns (spread 0.470)
   * - Clock-pin slew at typical, IR drop, power
     - 138.6 ps, 0.34% (6.09 mV), 110.8 mW
   * - Worst framer bus slew (own script on S18's slow parasitics)
     - 0.591 ns at ANTENNA_4574/DIODE over 1,891 load pins, none above 0.6 ns

R21: commit 03b698e, the release run of release 1.5
----------------------------------------------------

R21 ran ``make signoff THREADS=11 CLOCK_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 03b698e with an empty build folder, in 7,633 s. Synthesis gave 94,311 cells, and the die is
2308.28 by 1738.08 um. The tree stage landed the roots as in R19 (clk_dsp 3.185 ns against 3.18).
Global routing had no overflow, and detailed routing ended with 0 violations. On the ECO stage's
extraction the route gave func setup +0.241 ns at ss and hold +0.021 ns at ff. The clock ECO found
no item missed before its edits, and the comparison passed:

.. code-block:: text

   func   ss_100C_1v60     0.241 ->    0.271    0.000 ->    0.000    0.140 ->    0.140    0.000 ->    0.000  ok
   func   ff_n40C_1v95     4.991 ->    4.942    0.000 ->    0.000    0.021 ->    0.021    0.000 ->    0.000  ok
   shift  ss_100C_1v60     5.929 ->    5.927    0.000 ->    0.000    0.191 ->    0.190    0.000 ->    0.000  ok
   shift  ff_n40C_1v95    10.767 ->   10.767    0.000 ->    0.000    0.021 ->    0.021    0.000 ->    0.000  ok
   PASS no setup or hold WNS lower after the ECO below 0.45 ns (setup) or 0.10 ns (hold), 4 modes and corners

S19 gave **SIGNOFF PASS, 28 passed** (not applicable: lock, frozen, rebuilt, levels, faults,
record). The four-state check, the reset domain check, the scan shift simulation, the floorplan
check (23 of 23) and make check-clocks all passed.

.. list-table::
   :header-rows: 1

   * - Figure (S19 on R21)
     - Value
   * - Setup WNS, func at ss, tt, ff
     - +0.271, +4.331, +4.942 ns
   * - Setup WNS, shift at ss, tt, ff
     - +5.927, +9.303, +10.767 ns
   * - Hold WNS, func and shift at ss, tt, ff
     - +0.140 and +0.190, +0.078 and +0.078, +0.021 and +0.021 ns
   * - clk_dsp port registers at ss
     - 3.088 to 3.424 ns (spread 0.336)
   * - clk_afe port registers at ss
     - 3.194 to 3.296 ns (spread 0.102)
   * - pclk port registers at ss
     - 3.127 to 3.452 ns (spread 0.325)
   * - Unscheduled flops with port registers at ss
     - clk_dsp 0.485 ns, clk_afe 0.213, pclk 0.325
   * - At ff
     - port registers at most 0.121 ns, unscheduled at most 0.183 ns
   * - Scheduled groups at ss
     - lane_products +0.249 ns against +0.20; SRAM groups -0.167 to +0.109 ns; latest sink 3.651 ns
   * - SRAM with its captures
     - 0.102 to 0.196 ns at ss, at most 0.075 ns at ff
   * - Hold buffers
     - 87 dlygate4sd3_1, 0.12% of the standard-cell area
   * - Clock-pin slew at typical, power
     - 138.0 ps, 110.8 mW
   * - Worst slew
     - 0.953 ns at u_tracker3.energy[4] (D pin), against 1.0
   * - Worst framer bus slew (own script on S19's slow parasitics)
     - 0.556 ns at ANTENNA_4558/DIODE over 1,891 load pins, none above 0.6 ns

The sign-off configuration still listed the power sources of R16's outline, whose met5 straps end
0.46 um further east (x = 2307.74 against 2307.28 um). Both points lie inside the strap end pieces
that the IR check feeds (x = 2305.00 to 2308.28 um on the east edge, in S19's IR scripts), so S19's
drop does not depend on the old list. Commit c070366 lists the strap ends of R21 again, from
flow/power_sources.tcl. ``signoff run signoff/bodkin_xpic.toml --release --out
build/signoff_release -j 8`` then ran on R21's database and GDS with the corrected list:
**SIGNOFF PASS, 29 passed** (not applicable: lock, frozen, rebuilt, levels, faults). Its static IR
drop is 0.34% (6.08 mV) at 110.8 mW, the same as S19's.

make handoff ran on R21 with S19's parasitics (doc/integration.rst). runs/routed.png comes from make
picture on R21, and runs/signoff.csv from S19's --record.

Open
----

- afe_up sits on the frame-start path into the SRAM addresses, because each FIFO's rd_has2 is
  masked with it. R21 meets setup without a repair (+0.241 ns at ss after routing), but gating the
  frame start once in frame_sequencer would take it off that path.
- Detailed routing depends on the thread count: R19 (7 threads) and R21 (11 threads) had the same
  inputs and came out with func setup +0.241 and +0.271 ns. R21 is rebuilt with THREADS=11.
- The thinnest clock margins of R21 are pclk's latest port register (3.452 ns, 0.048 ns inside the
  window) and the worst slew (0.953 ns against 1.0).
