mode=shift corner=ff_n40C_1v95 setup_wns=10.7569 setup_tns=0.0000 hold_wns=0.0146 hold_tns=0.0000 setup_end=u_lane_3_v.coef[5]$_DFF_PN0_/RESET_B hold_end=u_delay1.p0_rdata[16]$_DFF_P_/SCD
