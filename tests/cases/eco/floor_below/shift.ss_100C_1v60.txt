mode=shift corner=ss_100C_1v60 setup_wns=5.9588 setup_tns=0.0000 hold_wns=0.0995 hold_tns=0.0000 setup_end=u_lane_2_h.term_i[17]$_DFF_PN0_/RESET_B hold_end=u_delay1.p0_rdata[16]$_DFF_P_/SCD
