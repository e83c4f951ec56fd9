mode=func corner=ss_100C_1v60 setup_wns=0.2405 setup_tns=0.0000 hold_wns=0.1414 hold_tns=0.0000 setup_end=u_axis.pair_data[40]$_DFFE_PN0P_/D hold_end=fifo_wdata[18]$_DFF_P_/D
