Runs
====

Each row is one run of the flow that decided something. Timing is clk_dsp at ss_100C_1v60 with
func.sdc, 5% derates and 0.4 ns uncertainty. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement. The other clocks met with over 15 ns of slack in every run
listed. Hold, overflow and DRC are given once a run reaches the stage that measures them. Cells
count standard cells without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - P1
     - TAPS 12, before derates
     - Detailed placement
     - -0.39
     - -1.58
     -
     -
     -
     - 114,918
     - 48%
     - trial, no record
   * - P2
     - 0fcf4be, b734363
     - Detailed placement
     - -0.712
     - -15.43
     -
     -
     -
     - 120,119
     - 49%
     - place_onehot_select.rst
   * - P3
     - a19bef8 (one-hot select)
     - Detailed placement
     - -0.703
     - -24.33
     -
     -
     -
     - 108,247
     - 49%
     - place_onehot_select.rst
   * - P4
     - e3525bb (operands held)
     - Detailed placement
     - -0.555
     - -36.11
     -
     -
     -
     - 96,642
     - 48%
     - place_onehot_select.rst
   * - P5
     - dc86c8a (frame count, slot gates)
     - Detailed placement
     - +0.049
     - 0.00
     - -
     - -
     - -
     - not counted
     - -
     - place_frame_count.rst
   * - P6
     - 79a12b2 (synchronizer stages together)
     - Detailed placement
     - +0.038
     - 0.00
     - -
     - -
     - -
     - 97,415
     - 47%
     - place_frame_count.rst
   * - P7
     - 0de319a (clk_dsp at the band's middle)
     - Detailed placement
     - -0.14
     - -0.26
     - -
     - -
     - -
     - not counted
     - -
     - route.rst
   * - C1
     - 0fcf4be, stock tree
     - Clock tree
     - not repaired
     -
     -
     -
     -
     - 121,967
     - 49%
     - cts_clock_tree.rst
   * - C3
     - e3525bb, balanced tree
     - Clock tree, repaired
     - -0.28
     - not reported
     - +0.05
     -
     -
     - 99,447
     - 49%
     - cts_clock_tree.rst
   * - C5
     - e3525bb, skew schedule
     - Clock tree, repaired
     - -0.01
     - -0.01
     - +0.04
     -
     -
     - 99,467
     - 49%
     - cts_clock_tree.rst
   * - C6
     - 79a12b2, gates at leaf depth
     - Clock tree, repaired
     - +0.022
     - 0.00
     - +0.05
     - -
     - -
     - 100,189
     - 48%
     - cts_clock_tree.rst
   * - C7
     - 0de319a, SRAM groups with dummy loads
     - Clock tree, repaired
     - +0.006
     - 0.00
     - +0.05
     - -
     - -
     - not counted
     - -
     - route.rst
   * - G1
     - as C5
     - Global route, repair stopped
     - -0.66
     - -128
     -
     - 0
     -
     -
     -
     - route.rst
   * - G2
     - as C5, repair of the worst 5%
     - Global route, antennas
     - -0.643
     - -102.7
     - +0.05
     - 0
     -
     - 99,758
     - 50%
     - route.rst
   * - R1
     - 79a12b2 (C6)
     - Detailed route, stopped by GRT-0183 in antenna repair
     - -0.343 at global route
     - -56.7
     - +0.05
     - 0
     - 0
     - -
     - -
     - route.rst
   * - R2
     - 9792da4 (C7), stream fix
     - GDS, sign-off S1 to S3
     - +0.263 extracted
     - 0.00
     - +0.014 at ff
     - 0
     - 0
     - 100,565
     - 49%
     - route.rst, signoff_first.rst
   * - C9
     - beb603e tree with the +0.40 schedule of 21c440e, on R2's placement
     - Clock tree, repair
     - 0.00
     - 0.00
     - +0.05 at ff
     -
     -
     -
     -
     - clock_tree_quarters.rst
   * - R3
     - beb603e tree with the +0.40 schedule of 21c440e (C9), antenna margin at SRAM inputs only
     - GDS, sign-off S5
     - +0.326 extracted, -0.294 at global route
     - 0.00
     - +0.042 at ff
     - 0
     - 0
     - 106,237 placed, taps and diodes included
     - 49.04%
     - clock_tree_quarters.rst
   * - R4
     - fef1d40, make signoff from a clean clone
     - GDS, sign-off S6, project scripts
     - +0.293 extracted
     - 0.00
     - +0.054 at ff
     - 0
     - 0
     - 106,042 placed, taps and diodes included
     - 49.05%
     - release_r4.rst
   * - G3
     - R4's placement, SRAM pin buffers, repair after the diodes, SRAM clock buffers beside the leaves
     - Global route
     - -0.296
     - -67.1
     - +0.052 at ff
     - 0
     -
     - not counted
     -
     - sram_pins.rst
   * - D1
     - G3 taken on to GDS, sign-off's antenna, electrical and clocks checks only
     - GDS
     -
     -
     -
     - 0
     - 0 by the router
     - not counted
     -
     - sram_pins.rst
   * - E1
     - ECO round on D1 (trial script, not in make)
     - Detailed route again
     - -0.243 by the script's own extraction
     -
     - +0.055 at ff
     - 0
     - 0 by the router
     - not counted
     -
     - sram_pins.rst
   * - G4
     - as G3, SRAM clock buffers at the pins and sized
     - Global route
     - -0.260
     - -58.7
     - +0.052 at ff
     - 0
     -
     - not counted
     -
     - sram_pins.rst
   * - R5
     - 610fe96 (as G4), make signoff from a clean clone
     - GDS, sign-off S7 and S8, project scripts
     - +0.332 extracted
     - 0.00
     - +0.042 at ff
     - 0
     - 0
     - 105,444 placed, taps and diodes included
     - 49.09%
     - release_r5.rst
   * - C11
     - as R5, clock-gate clones at 12 registers and 36 fF
     - Clock tree
     - -0.00
     - 0.00
     - +0.04 at ff
     -
     -
     - not counted
     -
     - clock_leaves.rst
   * - G5
     - as C11
     - Global route
     - -0.287
     - -57.8
     - +0.053 at ff
     - 0
     -
     - not counted
     -
     - clock_leaves.rst
   * - C12
     - as C11, SRAM clock buffers as leaves of the tree, 20 loads a bottom quarter
     - Clock tree
     - -0.01
     - -0.01
     - +0.05 at ff
     -
     -
     - not counted
     -
     - clock_leaves.rst
   * - G6
     - as C12
     - Global route
     - -0.304
     - -69.3
     - +0.053 at ff
     - 0
     -
     - not counted
     -
     - clock_leaves.rst
   * - E2
     - ECO round of fa4ed34 on a copy of R5
     - stopped by the router (DRT-1010)
     - -0.111 own extraction
     -
     - -0.034 at ff before, +0.051 after repair
     -
     -
     - 19 changed
     -
     - eco.rst
   * - E3
     - as E2, nets with extended wire ends unrouted (f99810e)
     - stopped, router not converging
     -
     -
     -
     -
     - 536,359 after 2 passes
     -
     -
     - eco.rst
   * - E4
     - as E3, guides of routed nets cleared
     - stopped, router not converging
     -
     -
     -
     -
     - 145,685 at 30% of 1 pass
     -
     -
     - eco.rst
   * - E5
     - as E3, every signal wire taken off first, slew margin 10%, on a copy of R5
     - GDS, sign-off antenna, electrical, clocks, timing
     - +0.314 extracted
     - 0.00
     - +0.055 at ff
     - 0
     - 0
     - 92 changed
     -
     - eco.rst
   * - R6
     - f99810e (as C12, delay stage beyond 0.1 ns, 30% slew margin at global route), make signoff
       from a clean clone
     - GDS, sign-off S9 and S10, project scripts
     - +0.239 extracted
     - 0.00
     - +0.047 at ff
     - 0
     - 0
     - 106,194 placed, taps and diodes included
     - 49.38%
     - release_r6.rst
   * - C13
     - R6's placement, leaves span at most 250 um
     - Clock tree, stopped after the balancing
     -
     -
     -
     -
     -
     - not counted
     -
     - clock_stages.rst
   * - C14
     - as C13, bottom stage cut to 500 um parts, each at its own centre
     - Clock tree, stopped in the balancing
     -
     -
     -
     -
     -
     - not counted
     -
     - clock_stages.rst
   * - C15
     - as C13, buffers side by side on stages over 0.15 pF (8c76b0f)
     - Clock tree
     - +0.05
     - 0.00
     - +0.05 at ff
     -
     -
     - not counted
     -
     - clock_stages.rst
   * - G7
     - as C15
     - Global route
     - -0.279
     - -58.0
     - +0.051 at ff
     - 0
     -
     - not counted
     -
     - clock_stages.rst
   * - C16
     - as C15, parts' loads from the stage's centre, quarters cut in gaps
     - Clock tree
     - 0.00
     - 0.00
     - +0.06 at ff
     -
     -
     - not counted
     -
     - clock_stages.rst
   * - G8
     - as C16
     - Global route
     - -0.292
     - -63.1
     - +0.068 at ff
     - 0
     -
     - not counted
     -
     - clock_stages.rst
   * - C17
     - as C15, parts' loads from the stage's centre, far bottom parts at their own centre
     - Clock tree
     - +0.01
     - 0.00
     - +0.05 at ff
     -
     -
     - not counted
     -
     - clock_stages.rst
   * - G9
     - as C17
     - Global route
     - -0.406
     - -60.9
     - +0.066 at ff
     - 0
     -
     - not counted
     -
     - clock_stages.rst
   * - C18
     - as C17, pclk padded to 3.02 ns (after R8)
     - Clock tree
     - +0.01
     - 0.00
     - +0.05 at ff
     -
     -
     - not counted
     -
     - clock_stages.rst
   * - G10
     - as C18
     - Global route
     - -0.406
     - -61.3
     - +0.066 at ff
     - 0
     -
     - not counted
     -
     - clock_stages.rst
   * - C19
     - R8's tree with the macro detour and 0.194 fF/um, output pin buffers, from R6's global placement, R8's padding targets
     - Clock tree
     - +0.02
     - 0.00
     - +0.05 at ff
     - 
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - G11
     - as C19
     - Global route
     - -0.360
     - -66.3
     - +0.058 at ff
     - 0
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - C20
     - as C19 on R6's placement, without the output pin buffers
     - Clock tree
     - +0.00
     - 0.00
     - +0.06 at ff
     - 
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - G12
     - as C20
     - Global route
     - -0.247
     - -56.8
     - +0.060 at ff
     - 0
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - C21
     - as C19, trimmed padding to 3.29/3.39/3.01 ns, SRAM groups balanced again on a trial global route
     - Clock tree, stopped (EST-0104)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_calibration.rst
   * - C22
     - as C21, capture delays added by odb (the flow of R10)
     - Clock tree
     - +0.03
     - 0.00
     - -0.02 at ff (repaired at global route)
     - 
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - G13
     - as C22
     - Global route
     - -0.235
     - -63.1
     - +0.058 at ff
     - 0
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - C23
     - C19's tree, SRAM groups balanced in the global-route stage, one round
     - Clock tree of C19
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_calibration.rst
   * - G14
     - as C23
     - Global route
     - -0.360
     - -66.3
     - +0.058 at ff
     - 0
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - C24
     - as C23, two rounds
     - Global route, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_calibration.rst
   * - C25
     - 494b73c (R9's code) on C19's placement, 3 threads
     - Clock tree, equal to R9's
     - +0.02
     - 0.00
     - +0.05 at ff
     - 
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - C26
     - as C22, a late SRAM pin hung one stage higher and pins sized before the captures, on C19's placement
     - Clock tree
     - 
     - 
     - 
     - 
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - C27
     - ab90113's tree stage on R16's placement (f161afa's RTL), 6 threads
     - Clock tree, trim with the last pad's size: clk_dsp 3.196 ns against 3.18
     - 
     - 
     - 
     - 
     - 
     - not counted
     - 
     - release_1_5.rst
   * - G15
     - as C26
     - Global route
     - -0.245
     - -58.2
     - +0.062 at ff
     - 0
     - 
     - not counted
     - 
     - clock_calibration.rst
   * - R7
     - 8c76b0f (as C15), make signoff from a clean clone
     - GDS, sign-off S11 and S12, project scripts
     - +0.057 extracted
     - 0.00
     - +0.042 at ff
     - 0
     - 0
     - 104,946 placed, taps and diodes included
     - 49.30%
     - release.rst
   * - R8
     - 241cc61 (as C17, clk_dsp padded to 3.10 ns), make signoff from a clean clone, 6 threads
     - GDS, sign-off S13, project scripts
     - +0.158 extracted
     - 0.00
     - +0.026 at ff
     - 0
     - 0
     - 104,974 placed, taps and diodes included
     - 49.33%
     - release.rst
   * - R9
     - 494b73c, make signoff from a clean clone
     - Global route, stopped (RSZ-3006 at a dont_touch pin buffer)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_3.rst
   * - R10
     - 5836a29 (as C22, output pin buffers open to repair), make signoff from a clean clone
     - GDS, sign-off S14, project scripts
     - +0.325 extracted
     - 0.00
     - +0.037 at ff
     - 0
     - 0
     - 105,426 placed, taps and diodes included
     - 49.41%
     - release_1_3.rst
   * - R11
     - 4b52d39 (R10's tree, framer bus repeaters, clock ECO), make signoff from a clean clone
     - ECO stage, stopped by its comparison (0.2 ps across a rounding boundary); S15 on its ECO result completed by hand
     - +0.413 extracted
     - 0.00
     - +0.052 at ff
     - 0
     - 0
     - 104,789 placed, taps and diodes included
     - 49.42%
     - release_1_4.rst
   * - R12
     - 952315f (as R11, comparison judged on the change), make signoff from a clean clone
     - GDS, sign-off S16, project scripts
     - +0.348 extracted
     - 0.00
     - +0.054 at ff
     - 0
     - 0
     - 104,787 placed, taps and diodes included
     - 49.42%
     - release_1_4.rst
   * - R13
     - cfed9db (corrected RTL: 21-bit lane terms, entering-slot writes, reset levels), make signoff from a clean clone
     - Global route, stopped by GRT-0116 along the north SRAMs' write edge
     -
     -
     -
     - 74
     -
     -
     -
     - release_1_5.rst
   * - R14
     - 37fa01e (as R13, SRAM rows snapped away from the core edge), make signoff from a clean clone
     - GDS, sign-off (design check failed: 13 bench runs), project scripts (pclk window missed)
     - +0.301 extracted
     - 0.00
     - +0.060 at ff
     - 0
     - 0
     - 106,011 placed, taps and diodes included
     - 49.42%
     - release_1_5.rst
   * - R15
     - 72f7148 (reset catchers, twelve bench runs), make signoff from a clean clone at 8 threads
     - GDS, sign-off; setup missed after the ECO stage (-0.032), clk_dsp window missed
     - -0.032 extracted
     - -0.03
     - +0.046 at ff
     - 0
     - 0
     -
     -
     - release_1_5.rst
   * - R16
     - d88373b (ECO setup repair to 0.15 ns) on R15's route, make signoff from the ECO stage
     - GDS, sign-off S17 (SIGNOFF PASS), project scripts (clk_dsp window missed)
     - +0.074 extracted
     - 0.00
     - +0.037 at ff
     - 0
     - 0
     - 105,890 placed, taps and diodes included
     - 49.39%
     - release_1_5.rst
   * - R17
     - bb3cd88 (root-pad edit in the clock ECO, first form) on R15's route
     - ECO stage, round 1, stopped by hand (the edit measured the wrong set)
     -
     -
     -
     - 0
     -
     -
     -
     - release_1_5.rst
   * - R18
     - f9cb66b (root-pad edit on the window check's set) on R15's route
     - ECO stage, stopped by its comparison (func ff setup 5.092 to 5.084 ns)
     - +0.074 extracted
     - 0.00
     - +0.037 at ff
     - 0
     - 0
     -
     -
     - release_1_5.rst
   * - R19
     - a54e392, make signoff from a clean clone, 7 threads
     - ECO stage, stopped by its comparison (func ff setup 4.987 to 4.937 ns)
     - +0.234 extracted
     - 0.00
     - +0.015 at ff
     - 0
     - 0
     - 
     - 
     - release_1_5.rst
   * - R20
     - 81b3856, make signoff from a clean clone, 7 threads
     - Stopped by hand in routing (R19's inputs up to the ECO stage)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_5.rst
   * - R21
     - 03b698e, make signoff from a clean clone, 11 threads
     - GDS, sign-off S19 (SIGNOFF PASS), every project script passes; release 1.5
     - +0.271 extracted
     - 0.00
     - +0.021 at ff
     - 0
     - 0
     - 107,255 placed, taps and diodes included
     - 49.49%
     - release_1_5.rst
   * - R22
     - 03b698e on R19's route, make signoff from the ECO stage, 4 threads
     - GDS, sign-off S18 (SIGNOFF PASS), every project script passes
     - +0.241 extracted
     - 0.00
     - +0.015 at ff
     - 0
     - 0
     - 107,241 placed
     - 49.49%
     - release_1_5.rst

From C1 on, the clocks are propagated and hold is the worst at ff_n40C_1v95 after repair. Rows C
use placement parasitics and rows G the global routes' estimates. C1 and C3 ran on earlier
placements, so their cell counts differ. Antenna diodes are not counted in Cells.

P1 was made before the move to TAPS = 10 and before the derates were in the constraints, so its
figures are not comparable with the others. The records list the tool's lines and the fixes.

Figures that rest on the SRAM's timing are estimates, because its Liberty is typical only and is
scaled by 1.3 for the slow corner.

Rows R use extracted parasitics from sign-off once routed. Other records: trial_synthesis.rst
(the choice of TAPS), signoff_first.rst (the first sign-off runs), clock_measure.rst (skew as
spread), repeatability.rst (stage by stage against R7), eco.rst (the ECO stage, runs E1 to E10),
clock_eco.rst (the clock ECO, trials X1 to X4 and runs E11 to E14), release_1_5.rst (runs R13 to
R22 on the corrected RTL). routed.png is written by make picture from the final database of R21,
and signoff.csv by signoff run --record (S19 on R21).
