# Top ECO on the routed database, timed on extracted wire
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/stages/eco_common.tcl

proc worst {kind} {
  set value 1e9
  foreach corner [sta::scenes] {
    set value [expr {min($value, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]])}]
  }
  return $value
}

proc slew_misses {} {
  tee -quiet -variable report [list report_check_types -max_slew -violators]
  set count 0
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  return $count
}

proc progress {step} {
  puts [format "eco: %-30s %5d s  setup %7.1f ps  hold %7.1f ps  cells %d" $step \
    [expr {[clock seconds] - $::started}] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [worst min] [llength [[ord::get_db_block] getInsts]]]
}

# Parasitics of the route stage's extraction. Extracting in this session
# before the database is written drops router patches from it (run
# signoff-sampler-5), so the stage extracts only after its last write.
if {[info exists ::env(FLOW_ECO_SPEF)]} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(FLOW_ECO_SPEF)
  }
} else {
  read_extracted before
}
set slew_before [slew_misses]
progress "extracted wire read, $slew_before slew misses"

# Nets named like an instance
# The global-route repair names its hold nets like their buffers, and a SPEF
# node of such a net (hold_capture21924:10) reads as a pin of the buffer, so
# its wire is dropped on every later read. They take a name of their own.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "eco: net $name shares an instance's name, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "eco: $renamed nets renamed apart from the instance of the same name"

# The router may keep edges that the global route left overflowed. Each call
# of the command clears -allow_congestion and sets 50 passes unless told
# otherwise, and the shared reroute procedure calls it without either, so the
# command is wrapped to pass both: with 50 passes and no congestion allowed,
# each update went through the maze passes again (run top-groute-7).
rename global_route global_route_command
proc global_route {args} {
  global_route_command -allow_congestion -congestion_iterations 2 {*}$args
}
set before [snapshot]
global_route -start_incremental

# Slew, capacitance and fanout
repair_design
progress "repair_design"

# Setup by size, threshold voltage, pin order and buffering
# A move that rebuilds a net's tree from its global route can stop the
# repair on a routed database (RSZ-0074, run sampler-eco-1); the pass then
# goes on without buffering.
if {[catch {repair_timing -setup -repair_tns 100 -verbose} message]} {
  puts "eco: setup repair stopped ($message), again without buffering"
  repair_timing -setup -sequence "vt_swap,sizeup,swap" -repair_tns 100 -verbose
}
progress "setup repair"

# Hold at the capture pins
# As in the global-route repair: delay buffers (BUFx2 RVT) in front of each
# register or macro pin short of the margin at either corner, never more than
# the endpoint's setup slack at the slow corner can pay for.
set hold_margin 5.0
set setup_reserve 5.0
set delay_cell BUFx2_ASAP7_75t_R
set hold_step 12.0
set setup_step 25.0
# Each insert_buffer updates the parasitics of the nets that it changed, and
# on a routed database that is a run of the global router over the whole
# grid (a trial spent minutes on its first few hundred buffers). The new
# nets, short ones from the pad to its pin, are estimated from placement.
set padded [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  est::set_parasitics_src placement
  set inserted 0
  set skipped 0
  # Each path is read out before anything else asks the timer: an edit, or
  # a setup slack, leaves the list of paths stale, and reading one then
  # stopped the session (signals 6 and 11 in trials)
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin - 0.5}]] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  set setups {}
  foreach miss $misses {
    lappend setups [get_property [lindex $miss 0] slack_max]
  }
  foreach miss $misses setup $setups {
    lassign $miss pin hold
    # Output ports are left to repair_timing
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      incr skipped
      continue
    }
    set name [get_full_name $pin]
    set wanted [expr {int(ceil(($hold_margin - $hold) / $hold_step))}]
    set spare [expr {int(floor(($setup - $setup_reserve) / $setup_step))}]
    set count [expr {min($wanted, $spare, 4)}]
    if {$count < 1} {
      incr skipped
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    # A net that shares its buffer's name has SPEF nodes (eco_hold_5:1) that
    # OpenSTA reads as that buffer's pins, and it drops their wire
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins $pin -buffer_cell $delay_cell -location $location \
        -buffer_name eco_hold -net_name eco_hold_net
    }
    dict incr padded $name $count
    incr inserted $count
  }
  puts "eco: hold pass $pass, $inserted delay buffers, $skipped endpoints left to repair_timing"
  if {$inserted == 0} break
  progress "hold pass $pass"
}
est::set_parasitics_src detailed_routing
puts "eco: [dict size $padded] endpoints padded at the capture pin"
repair_timing -hold -hold_margin $hold_margin -verbose
progress "hold repair"

# SLVT share, the specification's limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$slvt > 0.32 * $cells} {
  error "eco: SLVT at [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells, over 32%"
}

# A threshold-voltage swap keeps the cell's layout but for its implant
# layers, so its wires stay. Such a cell counts as unchanged, and stays
# locked, for the reroute.
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y orient
  set now [cell_state $inst]
  if {[lindex $now 0] eq $master || [lrange $now 1 end] ne [list $x $y $orient]} continue
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 0] {} new_cell
  if {$old_cell eq $new_cell} {
    dict set before $name $now
    incr flavour_swaps
  }
}
puts "eco: $flavour_swaps threshold-voltage swaps kept on their wires"

# Legalise with unchanged cells locked, and lay every wire again
# A route of the changed nets and their neighbours alone stopped with DRT-1231
# 52 minutes into its first pass, on a scan enable that no change came near,
# in both runs that reached it (runs top-rebuild-2 and top-rebuild-3). The
# top's kit-update ECO rounds, which lay every wire again, never stopped so.
lassign [reroute $before {} timing 1] rerouted violations stops
progress "rerouted $rerouted nets, $violations router violations"
write_db $::env(FLOW_OUTPUT)

read_extracted after
set slew_after [slew_misses]
progress "extracted after, $slew_after slew misses"
write_stage_metrics [dict create router_violations $violations route_stops $stops eco_nets $rerouted flavour_swaps $flavour_swaps \
  capture_padded_endpoints [dict size $padded] slew_misses_before $slew_before slew_misses_after $slew_after \
  runtime_s [expr {[clock seconds] - $started}]]
# A route that leaves violations stops the flow here: the database is written
# for reading, but no stage after this one takes it (run top-rebuild-2 took
# 13,803 markers on to the GDS). After a stopped route the router's count
# holds the stopped route's markers, and sign-off's routing check judges the
# wire.
if {$violations > 0 && $stops == 0} {
  error "eco: $violations router violations after the reroute"
}
if {$violations > 0} {
  puts "eco: $violations router violations counted after $stops stopped routes, the stopped routes' markers among them"
}
