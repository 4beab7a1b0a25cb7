# Antenna repair with a 30% margin on the ratio, so that detailed routing rarely needs another
# repair round. The SRAM inputs carry the gate area of their run-time LEF copies.
# The repair reroutes incrementally, and without -allow_congestion that reroute stopped on the
# global route's few remaining overflow edges (GRT-0232 in grt-8 and grt-11).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
