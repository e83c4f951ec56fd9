Clock skew measured as a spread
===============================

The requirements give the port registers and pass-through flops 3.0 to 3.5 ns of insertion delay
"with 0.6 ns skew among them and among all other unscheduled flops". Up to release run R8, make
check-clocks judged that skew as a band of plus or minus 0.3 ns about the mean of the unscheduled
clk_dsp flops, and of the port registers of clk_afe and pclk. The band is stricter than a 0.6 ns
skew, because a set can spread over less than 0.6 ns and still have sinks more than 0.3 ns from its
mean. R8 is such a case. Its unscheduled clk_dsp flops spread over 0.563 ns at ss_100C_1v60, yet
the band counted 36 of them outside and failed (Release run R7 and sign-off S12, section Release
run R8).

The check now measures skew as the requirements state it, latest minus earliest insertion delay.
For each clock it judges two sets at both corners: the port registers (on clk_dsp with the
pass-through flops), and all unscheduled flops together with the port registers. Each must spread
over at most 0.6 ns. The mean of each set and the number of its sinks outside the mean plus or
minus 0.3 ns are printed beside the spread as figures and are not judged. The insertion windows
(slow corner), the 4.0 ns ceiling, the 0.3 ns spread of each SRAM group and the lane_products
offset are judged as before. A new table at each corner gives every scheduled group against its
planned offset, the SRAM groups at 0 ns, in a form that pastes into a reStructuredText document.
The specification (Clock tree and skew) and design review finding R14 now state the measure.

Runs
----

Both releases were checked from the repository root with the sign-off parasitics of their own
build folders (S12 for R7, S13 for R8), two threads, about 80 s each::

    make check-clocks CLOCK_ODB=<release>/flow/results/sky130hd/bodkin_xpic/base/6_final.odb \
        FLOORPLAN_ODB=<release>/flow/results/sky130hd/bodkin_xpic/base/2_floorplan.odb \
        CLOCK_SPEF_SLOW=<release>/signoff/bodkin_xpic/parasitics/ss_100C_1v60.spef \
        CLOCK_SPEF_FAST=<release>/signoff/bodkin_xpic/parasitics/ff_n40C_1v95.spef CLOCK_THREADS=2

R7, ss_100C_1v60. This is the failing case for the new item, a spread of 0.633 ns:

.. code-block:: text

   Skew at ss_100C_1v60 (ns)
     Set                                               Count Earliest   Latest   Spread     Mean Outside band
     clk_dsp port registers and pass-through flops       262    3.121    3.355    0.234    3.301            0
     clk_dsp unscheduled flops with port registers      5201    3.014    3.647    0.633    3.270           76
     clk_afe port registers                               80    3.157    3.300    0.144    3.260            0
     clk_afe unscheduled flops with port registers       758    3.157    3.393    0.236    3.303            0
     pclk port registers                                 132    3.009    3.157    0.148    3.076            0
     pclk unscheduled flops with port registers          257    2.972    3.179    0.208    3.080            0
     Outside band counts the sinks more than 0.3 ns from the set's mean (figure only)
   PASS clk_dsp port registers and pass-through flops within 0.6 ns, earliest to latest (spread 0.234)
   FAIL clk_dsp unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.633): earliest u_fifo2.g_wr_sync[3].u_sync.q$_DFF_PN0_/CLK at 3.014, latest u_tracker3.energy[8]$_DFF_P_/CLK at 3.647
   PASS clk_afe port registers within 0.6 ns, earliest to latest (spread 0.144)
   PASS clk_afe unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.236)
   PASS pclk port registers within 0.6 ns, earliest to latest (spread 0.148)
   PASS pclk unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.208)

R7, ff_n40C_1v95:

.. code-block:: text

   Skew at ff_n40C_1v95 (ns)
     Set                                               Count Earliest   Latest   Spread     Mean Outside band
     clk_dsp port registers and pass-through flops       262    1.163    1.234    0.071    1.215            0
     clk_dsp unscheduled flops with port registers      5201    1.107    1.363    0.256    1.205            0
     clk_afe port registers                               80    1.184    1.244    0.060    1.226            0
     clk_afe unscheduled flops with port registers       758    1.184    1.248    0.064    1.216            0
     pclk port registers                                 132    1.084    1.139    0.055    1.111            0
     pclk unscheduled flops with port registers          257    1.066    1.145    0.079    1.113            0
     Outside band counts the sinks more than 0.3 ns from the set's mean (figure only)
   PASS clk_dsp port registers and pass-through flops within 0.6 ns, earliest to latest (spread 0.071)
   PASS clk_dsp unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.256)
   PASS clk_afe port registers within 0.6 ns, earliest to latest (spread 0.060)
   PASS clk_afe unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.064)
   PASS pclk port registers within 0.6 ns, earliest to latest (spread 0.055)
   PASS pclk unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.079)

R8, ss_100C_1v60:

.. code-block:: text

   Skew at ss_100C_1v60 (ns)
     Set                                               Count Earliest   Latest   Spread     Mean Outside band
     clk_dsp port registers and pass-through flops       262    2.907    3.210    0.303    3.121            0
     clk_dsp unscheduled flops with port registers      5201    2.867    3.431    0.563    3.079           36
     clk_afe port registers                               80    3.082    3.252    0.170    3.187            0
     clk_afe unscheduled flops with port registers       758    3.082    3.360    0.278    3.276            0
     pclk port registers                                 132    2.887    3.123    0.236    3.036            0
     pclk unscheduled flops with port registers          257    2.866    3.134    0.268    3.039            0
     Outside band counts the sinks more than 0.3 ns from the set's mean (figure only)
   PASS clk_dsp port registers and pass-through flops within 0.6 ns, earliest to latest (spread 0.303)
   PASS clk_dsp unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.563)
   PASS clk_afe port registers within 0.6 ns, earliest to latest (spread 0.170)
   PASS clk_afe unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.278)
   PASS pclk port registers within 0.6 ns, earliest to latest (spread 0.236)
   PASS pclk unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.268)

R8, ff_n40C_1v95:

.. code-block:: text

   Skew at ff_n40C_1v95 (ns)
     Set                                               Count Earliest   Latest   Spread     Mean Outside band
     clk_dsp port registers and pass-through flops       262    1.086    1.189    0.103    1.155            0
     clk_dsp unscheduled flops with port registers      5201    1.059    1.258    0.199    1.139            0
     clk_afe port registers                               80    1.153    1.226    0.073    1.198            0
     clk_afe unscheduled flops with port registers       758    1.153    1.237    0.084    1.207            0
     pclk port registers                                 132    1.035    1.129    0.094    1.099            0
     pclk unscheduled flops with port registers          257    1.027    1.134    0.107    1.100            0
     Outside band counts the sinks more than 0.3 ns from the set's mean (figure only)
   PASS clk_dsp port registers and pass-through flops within 0.6 ns, earliest to latest (spread 0.103)
   PASS clk_dsp unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.199)
   PASS clk_afe port registers within 0.6 ns, earliest to latest (spread 0.073)
   PASS clk_afe unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.084)
   PASS pclk port registers within 0.6 ns, earliest to latest (spread 0.094)
   PASS pclk unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.107)

The port-register item was also seen to fail. The case
tests/cases/clock_checks/late_port_register.tcl put the clock pin of txf_out_data[0]'s flop behind
two delay buffers on R7's database after the clock tree (4_cts.odb). Run with CORNER=ff_n40C_1v95
and placement parasitics, both clk_dsp items failed:

.. code-block:: text

   FAIL clk_dsp port registers and pass-through flops within 0.6 ns, earliest to latest (spread 0.671): earliest txf_out_data[9]$_DFF_P_/CLK at 1.300, latest txf_out_data[0]$_DFF_P_/CLK at 1.971
   FAIL clk_dsp unscheduled flops with port registers within 0.6 ns, earliest to latest (spread 0.728): earliest u_lane_3_v.coef[108]$_DFF_PN0_/CLK at 1.242, latest txf_out_data[0]$_DFF_P_/CLK at 1.971

Before and after
----------------

The clk_dsp skew item at ss_100C_1v60, judged by the band before and by the spread now:

.. list-table::
   :header-rows: 1

   * - Run
     - Band about the mean (before)
     - Spread (now)
   * - R7
     - 76 of 5,201 outside 3.270 plus or minus 0.3 ns, FAIL
     - 3.014 to 3.647 ns, 0.633 ns, FAIL
   * - R8
     - 36 of 5,201 outside 3.079 plus or minus 0.3 ns, FAIL
     - 2.867 to 3.431 ns, 0.563 ns, PASS

The clk_afe and pclk sets spread over 0.278 ns at most in either run, and nothing changes there.
R7 still fails make check-clocks at ss on the clk_dsp spread and on the u_lms_v SRAM group
(0.483 ns). R8 fails only on two insertion windows at ss (clk_dsp pass-through flops down to
2.907 ns, pclk port registers down to 2.887 ns). Both pass at ff_n40C_1v95, and the hold-buffer
share (0.14% and 0.12%) and the utilization (46.44% at the floorplan) pass in both.

Offsets
-------

Achieved offsets are the group's mean minus the mean of its clock's unscheduled flops, in ns. The
SRAM groups' captures count among those flops. Spread is the group's own, latest minus earliest.
Only lane_products is judged against its plan. The SRAM groups are judged on their spread, and
their achieved offsets lie within 0.175 ns of 0 in both runs.

R7, ss_100C_1v60:

===============  =======  =====  =======  ========  ======  ======
Group            Clock    Sinks  Planned  Achieved   Error  Spread
===============  =======  =====  =======  ========  ======  ======
lane_products    clk_dsp    320    0.200     0.247  +0.047   0.310
u_delay0.u_sram  clk_dsp     42    0.000    -0.124  -0.124   0.087
u_delay1.u_sram  clk_dsp     42    0.000    -0.043  -0.043   0.137
u_delay2.u_sram  clk_dsp     42    0.000    -0.137  -0.137   0.179
u_delay3.u_sram  clk_dsp     42    0.000    -0.052  -0.052   0.103
u_lms_h.u_sram   clk_dsp     34    0.000    -0.044  -0.044   0.189
u_lms_v.u_sram   clk_dsp     34    0.000     0.175  +0.175   0.483
===============  =======  =====  =======  ========  ======  ======

R7, ff_n40C_1v95:

===============  =======  =====  =======  ========  ======  ======
Group            Clock    Sinks  Planned  Achieved   Error  Spread
===============  =======  =====  =======  ========  ======  ======
lane_products    clk_dsp    320    0.200     0.107  -0.093   0.112
u_delay0.u_sram  clk_dsp     42    0.000    -0.031  -0.031   0.033
u_delay1.u_sram  clk_dsp     42    0.000    -0.003  -0.003   0.055
u_delay2.u_sram  clk_dsp     42    0.000    -0.037  -0.037   0.058
u_delay3.u_sram  clk_dsp     42    0.000    -0.004  -0.004   0.040
u_lms_h.u_sram   clk_dsp     34    0.000    -0.001  -0.001   0.076
u_lms_v.u_sram   clk_dsp     34    0.000     0.079  +0.079   0.187
===============  =======  =====  =======  ========  ======  ======

R8, ss_100C_1v60:

===============  =======  =====  =======  ========  ======  ======
Group            Clock    Sinks  Planned  Achieved   Error  Spread
===============  =======  =====  =======  ========  ======  ======
lane_products    clk_dsp    320    0.200     0.246  +0.046   0.234
u_delay0.u_sram  clk_dsp     42    0.000    -0.027  -0.027   0.255
u_delay1.u_sram  clk_dsp     42    0.000    -0.055  -0.055   0.150
u_delay2.u_sram  clk_dsp     42    0.000    -0.113  -0.113   0.130
u_delay3.u_sram  clk_dsp     42    0.000    -0.058  -0.058   0.136
u_lms_h.u_sram   clk_dsp     34    0.000    -0.116  -0.116   0.080
u_lms_v.u_sram   clk_dsp     34    0.000     0.003  +0.003   0.198
===============  =======  =====  =======  ========  ======  ======

R8, ff_n40C_1v95:

===============  =======  =====  =======  ========  ======  ======
Group            Clock    Sinks  Planned  Achieved   Error  Spread
===============  =======  =====  =======  ========  ======  ======
lane_products    clk_dsp    320    0.200     0.106  -0.094   0.087
u_delay0.u_sram  clk_dsp     42    0.000     0.004  +0.004   0.096
u_delay1.u_sram  clk_dsp     42    0.000    -0.009  -0.009   0.059
u_delay2.u_sram  clk_dsp     42    0.000    -0.031  -0.031   0.038
u_delay3.u_sram  clk_dsp     42    0.000    -0.011  -0.011   0.057
u_lms_h.u_sram   clk_dsp     34    0.000    -0.032  -0.032   0.026
u_lms_v.u_sram   clk_dsp     34    0.000     0.009  +0.009   0.069
===============  =======  =====  =======  ========  ======  ======

Not checked
-----------

Sign-off itself was not run again, and its clocks check is unchanged. The SRAM clock pins load the
tree as the typical-only SRAM Liberty gives them, so the SRAM group figures are estimates. The
failing port-register case ran on placement parasitics, since the added buffers are not in R7's
extracted SPEF.
