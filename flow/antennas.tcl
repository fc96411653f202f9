# Antenna repair after global route

# Repair with a margin
# The SRAM LEF copy carries gate areas on its inputs, so nets into the macros are judged too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt
