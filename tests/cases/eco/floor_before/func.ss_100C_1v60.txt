mode=func corner=ss_100C_1v60 setup_wns=0.2338 setup_tns=0.0000 hold_wns=0.1417 hold_tns=0.0000 setup_end=u_lms_h.u_sram.p0_wdata[13]$_SDFF_PN0_/D hold_end=fifo_wdata[18]$_DFF_P_/D
