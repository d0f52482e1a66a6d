# Detailed route on the global route's guides
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)

# Detailed routing starts only from a global route with no more overflowed
# edges than the design's limit (none unless the stage is told otherwise) and
# with setup slack at the slow corner above the floor
set metrics [dict create]
foreach {key value} [exec cat $::env(FLOW_GLOBAL_METRICS)] {
  dict set metrics $key $value
}
foreach key {overflow setup_wns_slow_ps} {
  if {![dict exists $metrics $key]} {
    error "detailed route: $key missing from $::env(FLOW_GLOBAL_METRICS)"
  }
}
set overflow_limit 0
if {[info exists ::env(FLOW_ROUTE_OVERFLOW_LIMIT)]} {
  set overflow_limit $::env(FLOW_ROUTE_OVERFLOW_LIMIT)
}
if {[dict get $metrics overflow] > $overflow_limit} {
  error "detailed route: global route overflow [dict get $metrics overflow] above $overflow_limit"
}
if {[dict get $metrics overflow] > 0} {
  puts "detailed route: starting with [dict get $metrics overflow] overflowed global-route edges"
}
if {[dict get $metrics setup_wns_slow_ps] < $::env(FLOW_ROUTE_SLACK_FLOOR)} {
  error "detailed route: global route setup slack [dict get $metrics setup_wns_slow_ps] ps below $::env(FLOW_ROUTE_SLACK_FLOOR) ps"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -verbose 1
check_antennas -report_file $reports/antennas_routed.rpt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
}
write_db $::env(FLOW_OUTPUT)

# Timing on extracted wire
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/routed.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $reports/routed.spef
}
write_stage_metrics [dict create router_violations $violations]
