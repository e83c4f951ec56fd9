# Bodkin-XPIC flow constraints

# Leave scan_en and test_mode free, so that repair sees shift and capture paths
# at the functional periods.
set ::test_controls_free 1
source $::env(BODKIN_ROOT)/constraints/func.sdc
