# Global route and repair with routed wire
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
# A design may take the tree's non-default rules (double spacing) off
# its clock nets: the router otherwise drops them one net at a time once its
# passes against overflow are spent, each time with another round of passes
# (run top-groute-3).
if {[info exists ::env(FLOW_GROUTE_CLOCK_NDR)] && $::env(FLOW_GROUTE_CLOCK_NDR) eq "off"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "global route: non-default rules taken off $cleared clock nets"
}
# A design may cap the router's passes against overflow (50 unless told)
set passes 50
if {[info exists ::env(FLOW_GROUTE_PASSES)]} {
  set passes $::env(FLOW_GROUTE_PASSES)
}
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -allow_congestion \
  -congestion_iterations $passes -verbose]
estimate_parasitics -global_routing
report_clock_latency > $reports/clock_latency.rpt

# Setup repair here is limited to the worst tenth of the failing endpoints,
# because a full pass over the total negative slack takes longer than the
# detailed route and the tree stage has made one already. A design may leave
# all repair to later stages: at the top, setup repair of 169 endpoints took
# 55 minutes, and hold then read -328 ps on 1,921 endpoints on this wire (run
# top-groute-6); and with overflowed edges left, each repeater that
# repair_design inserts sends the router through its maze passes again (run
# top-groute-7: no net repaired in 50 minutes).
set logs [list $route_log]
if {![info exists ::env(FLOW_GROUTE_REPAIR)] || $::env(FLOW_GROUTE_REPAIR) ne "off"} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 10
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement
  tee -variable repair_log [list global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -verbose]
  lappend logs $repair_log
  estimate_parasitics -global_routing
} else {
  # Nothing moves, so nothing is legalised or routed again: with no repair,
  # the stage's legalisation still moved cells (1% of wire length) and the
  # router then rerouted 15,708 nets for over 45 minutes (run top-groute-8)
  puts "global route: repair left to later stages"
}

# ASAP7 has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas -report_file $reports/antennas.rpt

# Overflow is the last figure of the congestion table's total line
set overflow 0
foreach log $logs {
  if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> total]} {
    set overflow $total
  } else {
    error "global route: no congestion total in the log"
  }
}
write_stage_metrics [dict create overflow $overflow]
write_db $::env(FLOW_OUTPUT)
