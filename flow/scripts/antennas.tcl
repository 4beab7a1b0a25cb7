# Antenna repair with a 30% margin on the ratio, so that detailed routing rarely needs another
# repair round. The SRAM inputs carry the gate area of their run-time LEF copies.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
