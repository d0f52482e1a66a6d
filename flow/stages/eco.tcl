# Timing ECO on the routed database
#
# Repair on extracted wire, then reroute only the nets whose pins were added,
# resized or moved. The other cells are locked during legalisation so that
# only new and resized cells move.
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/before.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $reports/before.spef
}

# Cell, master and place of every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of every new, resized or moved cell lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt -verbose
# The passes are capped: the violations that the full route left after 64
# passes are not cleared by more of them.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 12 -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
}
write_db $::env(FLOW_OUTPUT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/after.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $reports/after.spef
}
write_stage_metrics [dict create router_violations $violations eco_nets [dict size $touched]]
