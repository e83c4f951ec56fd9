mode=func corner=ff_n40C_1v95 setup_wns=4.9369 setup_tns=0.0000 hold_wns=0.0146 hold_tns=0.0000 setup_end=u_delay3.p0_rdata[0]$_DFF_P_/D hold_end=u_delay1.p0_rdata[16]$_DFF_P_/SCD
