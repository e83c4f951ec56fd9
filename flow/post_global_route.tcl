# Antennas after global routing

# Repair with a margin, because the SRAM inputs carry only an estimated gate area
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
