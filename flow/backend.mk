# Bodkin-XPIC back-end settings

# Clock tree: scan, clock gates and the tree itself before the stock builder,
# which is told to skip every net of the tree; SRAM clocks, balancing,
# padding and repair after
export PRE_CTS_TCL = $(BODKIN_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(BODKIN_ROOT)/flow/cts.tcl
export SKIP_REPORT_METRICS = 1
export CTS_SNAPSHOTS = 1

# Global routing
# The hook repairs antennas with a margin after global routing, so the
# stage's own repair, which ran first and doubled the diodes, is left out.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL = $(BODKIN_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BODKIN_ROOT)/flow/post_global_route.tcl

# Detailed routing and antennas
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
