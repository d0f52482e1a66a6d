# Threshold-voltage ECO on the routed database
#
# Cells change only between the kit's flavours of one cell (L, R and SL),
# whose layouts differ only in the implant layers, so no wire changes and
# nothing is routed again. The two-round ECO (eco.tcl) leaves about 300
# router violations on the rerouted clock nets (runs sampler-eco-4 and
# sampler-eco-5), and the misses of the routed partition are a few ps
# (run sampler-route-6: -8.0 ps setup at SS, -0.4 ps hold at FF).
#
# Setup: each cell along the worst failing paths takes the next faster
# flavour that the flow may use. Hold: the launching cell of each missing path
# takes the next slower one. A swap stays only if it improves its figure and
# leaves the other no worse.
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]

source flow/stages/eco_common.tcl

# Parasitics from the route stage's extraction of the same wire: extracting
# here would drop the router's patches from the database that this stage
# writes (a trial of this stage lost one on M2, and signoff's gds/wires
# check failed on it)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF)
}

proc worst {kind} {
  set value 1e9
  foreach corner [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
    set value [expr {min($value, $slack)}]
  }
  return $value
}

# The same cell one flavour step slower (SL to L to R) or faster (R to L to
# SL), or nothing at the end of the range
proc flavour_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> cell flavour]} {
    return ""
  }
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set next [lindex $order [expr {[lsearch -exact $order $flavour] + 1}]]
  return [expr {$next eq "" ? "" : "${cell}_ASAP7_75t_$next"}]
}

proc dont_use {master} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set before [snapshot]
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "eco_vt: before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Swap one cell to another flavour; keep it if the figure named improves by
# more than 0.05 ps and the other kind gets no worse than its floor
proc try_swap {inst new improve other floor} {
  global db
  set old [[$inst getMaster] getName]
  set now [worst $improve]
  $inst swapMaster [$db findMaster $new]
  if {[worst $improve] > $now + 0.05 && [worst $other] >= $floor} {
    return 1
  }
  $inst swapMaster [$db findMaster $old]
  return 0
}

# No global route is loaded: the router's incremental mode takes the wire off
# every net whose cell was swapped, tried swaps too (59 nets in a trial of
# this stage), and repair_timing with no global route loaded stops the
# session (signal 11 in the router's addDirtyNet). A plain swapMaster keeps
# the wire.

# Setup: along the worst failing paths, each cell in turn takes the next
# faster flavour that the flow may use. repair_timing -sequence vt_swap also
# changes drive strength (SDFHx1 to SDFHx4 in a trial of this stage), which
# needs rerouting.
set setup_swaps 0
set hold_floor [expr {min([worst min], 0.0)}]
set tried [dict create]
for {set step 0} {$step < 200 && [worst max] < 0.0} {incr step} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $tried [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} {
    break
  }
  set inst [lindex $candidates 0]
  dict set tried [$inst getName] 1
  set old [[$inst getMaster] getName]
  set new [flavour_step $old faster]
  if {$new eq "" || [$db findMaster $new] eq "NULL" || [dont_use $new]} continue
  if {[try_swap $inst $new max min $hold_floor]} {
    incr setup_swaps
    puts [format "eco_vt: %s %s to %s: setup %.1f ps" [$inst getName] $old $new [worst max]]
  }
}
puts [format "eco_vt: after %d setup swaps: setup %.1f ps, hold %.1f ps" $setup_swaps [worst max] [worst min]]

# Hold, one path at a time, at most 50 swaps
set swaps 0
set tried [dict create]
for {set step 0} {$step < 50} {incr step} {
  if {[worst min] >= 0.0} {
    break
  }
  set found ""
  foreach corner [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20 -slack_max 0] {
      set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $tried [$inst getName]]} continue
      set found $inst
      break
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    break
  }
  set inst $found
  set found [$inst getName]
  dict set tried $found 1
  set old [[$inst getMaster] getName]
  set new [flavour_step $old slower]
  if {$new eq "" || [$db findMaster $new] eq "NULL" || [dont_use $new]} {
    puts "eco_vt: $found ($old) has no slower flavour to take"
    continue
  }
  if {![try_swap $inst $new min max [expr {min([worst max], 0.0)}]]} {
    puts "eco_vt: $found $old to $new undone"
    continue
  }
  incr swaps
  puts [format "eco_vt: %s %s to %s: setup %.1f ps, hold %.1f ps" $found $old $new [worst max] [worst min]]
}

# Every change is a flavour swap in place: the same cell, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: new cell $name"
  }
  lassign [dict get $before $name] master x y orient
  set now [[$inst getMaster] getName]
  if {[list $x $y $orient] ne [lrange [cell_state $inst] 1 end]} {
    error "eco_vt: $name moved"
  }
  if {$now ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} old_cell
    regsub {_ASAP7_75t_(L|R|SL)$} $now {} new_cell
    if {$old_cell ne $new_cell} {
      error "eco_vt: $name changed from $master to $now, not a flavour swap"
    }
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco_vt: the cell count changed"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    error "eco_vt: [$net getName] lost its wire"
  }
}
puts [format "eco_vt: %d cells swapped (%d for hold): setup %.1f ps, hold %.1f ps" $changed $swaps [worst max] [worst min]]
write_db $::env(FLOW_OUTPUT)
write_stage_metrics [dict create vt_swaps $changed hold_swaps $swaps]
