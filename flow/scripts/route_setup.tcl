# Global routing capacity by layer. met1 is mostly taken by cell pins and rails and met4 carries
# the vertical straps of the grid. A reserve on met1 and met2 spreads pin access, and met3 and met4
# keep most of their tracks for the long nets between the macro rows. The 100 um bus gaps carry the
# 144 monitor nets and the macros' outer nets on met2 and met4, and with 0.35 on met2 they kept
# 72 overflow edges there (grt-5). With 0.45 on met1 detailed routing began with 35,000 met1
# shorts and spacing markers at the cells' pins (route-1), while met3 and met4 were a third used.
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

source $::env(FLOW_SCRIPTS)/padding.tcl

# The main route must end without overflow, so it stops on any. The incremental
# reroutes after repair keep whatever one-track overflow they make for detailed routing to clear.
# The router writes a reroute's edges over the main route's congestion report, whatever file the
# reroute is given (make-signoff-8, and make-signoff-9, where one 2D edge of the repair's reroute
# failed the route report). So the main route's report is copied as it ends, and after each
# reroute whatever the router wrote there goes to a report of its own and the copy comes back.
set ::main_congestion_report $::env(REPORTS_DIR)/congestion.rpt
set ::main_congestion_copy $::env(REPORTS_DIR)/congestion_main.rpt
set ::reroute_congestion_report $::env(REPORTS_DIR)/congestion_reroute.rpt

proc keep_main_congestion_report {} {
  set report $::main_congestion_report
  set copy $::main_congestion_copy
  if {![file exists $report]} {
    return
  }
  if {[file exists $copy]} {
    set channel [open $report]
    set written [read $channel]
    close $channel
    set channel [open $copy]
    set main [read $channel]
    close $channel
    if {$written eq $main} {
      return
    }
  }
  file copy -force $report $::reroute_congestion_report
  if {[file exists $copy]} {
    file copy -force $copy $report
  } else {
    file delete $report
  }
}

rename global_route ddc_stock_global_route
proc global_route {args} {
  set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  if {$incremental && "-congestion_report_file" ni $args} {
    lappend args -congestion_report_file $::reroute_congestion_report
  }
  if {!$incremental} {
    file delete $::main_congestion_report $::main_congestion_copy $::reroute_congestion_report
  }
  ddc_stock_global_route {*}$args
  if {!$incremental && [file exists $::main_congestion_report]} {
    file copy -force $::main_congestion_report $::main_congestion_copy
  }
  if {"-end_incremental" in $args} {
    keep_main_congestion_report
  }
}
