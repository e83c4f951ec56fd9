mode=shift corner=ff_n40C_1v95 setup_wns=11.6828 setup_tns=0.0000 hold_wns=0.0368 hold_tns=0.0000 setup_end=u_lane_2_h.coef[8]$_DFF_PN0_/RESET_B hold_end=u_lms_v.p1_rdata[18]$_DFF_P_/SCD
