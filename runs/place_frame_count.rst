Frame count on the write-back path
==================================

Run P4 left clk_dsp at -0.555 ns after detailed placement, with ideal clocks at ss_100C_1v60. A
fresh look at its worst 40 endpoints showed one start point behind nearly all of them, the
sequencer's ``resolve`` register, and two kinds of end point: the write data of both LMS SRAMs and
the trackers' probe registers.

.. code-block:: text

   -0.555  resolve$_DFF_PN0_/Q  ->  u_lms_h.u_sram.p0_wdata[17]$_SDFF_PN0_/D
   -0.507  resolve$_DFF_PN0_/Q  ->  u_tracker3.coef_qh[9]$_DFF_P_/D
   -0.354  result_h_q[3]$_DFF_PN0_/Q  ->  u_axis.pair_data[14]$_DFFE_PN0P_/D
   -0.334  u_tracker0.coef_qh[9]$_DFF_P_/Q  ->  u_tracker0.energy[18]$_DFF_P_/D

With net names in the report, the first path runs from ``resolve`` through ``frame_busy`` and
``frame_start`` to ``frame_id[2]`` at 5.6 ns, and from there through the LMS engine's entering-slot
compare (``pending_frame_now``, ``early_update``), the zero select of the accumulator, the scaled
update and its saturation into the write data at 13.0 ns. ``frame_id`` is combinational, because a
frame's first access must carry the new number in the cycle that the frame starts.

The LMS engine reads ``frame_id`` for the entering-slot rule only in the cycle of a shift event,
and the trackers read it only at a probe's first cycle. Both fall inside a running frame (cycles 4
and 6 of the frame, with TAPS at least 7), where ``frame_busy`` holds ``frame_start`` low and
``frame_id`` equals the registered ``frame_count``. Both now take ``frame_count``, and only the
access tags keep ``frame_id``. The bench runs bit-exact with the model on all eleven runs,
including the tracker run with its 14 shifts.

The same commit gave each lane's working-copy slot its own ``clock_gate`` in place of one bank
gate with an inferred gate per slot below it (see cts_clock_tree.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 (commit e3525bb)
     - P5 (commit dc86c8a)
   * - clk_dsp WNS after detailed placement (ns)
     - -0.555
     - +0.049
   * - clk_dsp TNS (ns)
     - -36.11
     - 0.00
   * - Worst path
     - ``resolve`` to ``u_lms_h`` write data
     - ``u_lms_h.tag[58]`` to ``u_lms_h`` write data

The paths through the slicer into ``u_axis.pair_data`` and through the tracker's squares into
``energy`` were not changed and now have positive slack at this stage.
