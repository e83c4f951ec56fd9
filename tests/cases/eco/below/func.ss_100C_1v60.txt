mode=func corner=ss_100C_1v60 setup_wns=0.3238 setup_tns=0.0000 hold_wns=0.2011 hold_tns=0.0000 setup_end=u_delay2.u_sram.u_macro/addr0[6] hold_end=u_apb.control[9]$_DFFE_PN1P_/D
