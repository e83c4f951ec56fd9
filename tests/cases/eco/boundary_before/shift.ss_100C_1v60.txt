mode=shift corner=ss_100C_1v60 setup_wns=8.4386 setup_tns=0.0000 hold_wns=0.2011 hold_tns=0.0000 setup_end=core_ready_afe$_DFF_PN0_/RESET_B hold_end=u_apb.control[9]$_DFFE_PN1P_/D
