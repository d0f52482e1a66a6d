# ECO on the routed database, in two rounds
#
# Round one mends long clock wires; round two repairs timing on the wire
# extracted after round one, since a net whose pins change loses its
# extracted parasitics and is timed as if it had no wire. Each round reroutes
# only the nets whose pins were added, resized or moved; the other cells are
# locked during legalisation so that only new and resized cells move.
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/stages/eco_common.tcl

# Legalise new and resized cells with the others locked, take the wires off
# the nets of every new, resized or moved cell and of the nets named, and
# route them again. Returns the number of rerouted nets and of the router's
# violations.
proc reroute {before nets round} {
  global reports
  set block [ord::get_db_block]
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

  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # A new or moved cell can take the access points of its neighbours' pins,
  # and the router then stops with DRT-1231 on a net that it was not asked
  # to route (run sampler-eco-2). So the nets of the cells beside each new or
  # moved cell, in its row and the rows above and below, are rerouted too.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $y]} continue
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [dict size $touched] nets rerouted, $neighbours of them beside a changed cell"
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt -verbose
  # The passes are capped: the violations that the full route left after 64
  # passes are not cleared by more of them.
  # The router can still stop with DRT-1231 on a pin far from any change (run
  # sampler-eco-3: 25 um from the nearest new cell). That pin's net then
  # loses its wire too and the route runs again, at most three more times.
  # The pin is read from this stage's log, where make writes the session.
  set stopped {}
  while {[catch {detailed_route -output_drc $reports/route_drc_$round.rpt -droute_end_iter 12 -verbose 1} message]} {
    if {![string match *DRT-1231* $message] || [llength $stopped] >= 3} {
      error "eco: detailed route of round $round: $message"
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $reports/eco.log]]
    set pin [lindex $pins end]
    if {$pin eq "" || $pin in $stopped} {
      error "eco: detailed route of round $round stopped with DRT-1231 again on [expr {$pin eq {} ? {an unknown pin} : $pin}]"
    }
    lappend stopped $pin
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: round $round, DRT-1231 on $pin: the wire of [$net getName] taken off, route again"
  }
  set violations 0
  if {[file exists $reports/route_drc_$round.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc_$round.rpt]]
  }
  return [list [dict size $touched] $violations]
}

# Round one: clock wiring
set before [snapshot]
global_route -start_incremental
# Long clock wires. The tree builder hangs a few registers straight on an
# upper tree net, up to 130 um from its buffer, and their clock pins then miss
# the clock slew limit (run signoff-sampler-1: 132 ps at TT against 60 ps on
# 12 pins), and one of them the port skew limit. Each register or clock-gate
# pin beyond eco_clock_far_um of Manhattan distance from its driver moves to
# the nearest leaf buffer of the same tree (the same clock gate or port
# upstream) whose output reaches registers, which is as late as the other
# registers. Tree buffers, SRAMs and partitions keep their place.
set eco_clock_far_um 50
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {$eco_clock_far_um * $dbu}]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}
# The first driver upstream that is no buffer: a clock gate, or the port
proc clock_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} { return "port" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "open" }
  }
}
proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}
proc is_flop_pin {iterm} {
  return [expr {[is_register_pin $iterm] && ![string match {ICG*} [[[$iterm getInst] getMaster] getName]]}]
}

# Leaf buffers: clock buffers whose output net reaches a flip-flop or latch
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_flop_pin $iterm]} { set reaches 1; break }
  }
  if {!$reaches} continue
  lassign [$driver getAvgXY] found x y
  dict lappend leaves [clock_root $net] [list $net $x $y]
}

set moved_sinks 0
set moved_nets {}
set unplaced [dict create]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_register_pin $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      lappend far_sinks [list $iterm $net]
    }
  }
}
foreach far $far_sinks {
  lassign $far iterm net
  lassign [$iterm getAvgXY] found x y
  set root [clock_root $net]
  set best ""
  set best_distance $far_limit
  if {[dict exists $leaves $root]} {
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    dict lappend unplaced [$net getName] $iterm
    continue
  }
  $iterm disconnect
  $iterm connect $best
  lappend moved_nets $net $best
  incr moved_sinks
  puts [format "eco: %s from %s to %s (%.1f um)" $name [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Far sinks with no leaf of their own tree near them get a clock buffer
# beside each group of them (squares of eco_clock_group_um)
set eco_clock_group_um 20
set group_size [expr {$eco_clock_group_um * $dbu}]
set clock_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_buffers 0
dict for {net_name sinks} $unplaced {
  set net [$block findNet $net_name]
  set groups [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups "[expr {$x / $group_size}],[expr {$y / $group_size}]" $iterm
  }
  dict for {key members} $groups {
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set buffer [odb::dbInst_create $block $clock_buffer_master eco_clkbuf_$clock_buffers]
    set buffered [odb::dbNet_create $block eco_clknet_$clock_buffers]
    $buffered setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts "eco: clock buffer eco_clkbuf_$clock_buffers on $net_name beside [llength $members] sinks"
    incr clock_buffers
  }
}
puts "eco: [llength $far_sinks] far clock sinks, $moved_sinks moved to a nearer leaf, the rest behind $clock_buffers new clock buffers"

if {$moved_sinks + $clock_buffers > 0} {
  lassign [reroute $before $moved_nets clock] clock_nets clock_violations
} else {
  global_route -end_incremental
  set clock_nets 0
  set clock_violations 0
}

# Round two: timing on the wire extracted after round one
read_extracted after_clock
set before [snapshot]
global_route -start_incremental
# Setup by cell size, threshold voltage and pin order only: the moves that
# rebuild a net's tree stop on the routed database with RSZ-0074 (run
# sampler-eco-1), and the misses after routing are tens of ps.
repair_timing -setup -sequence "vt_swap,sizeup,swap" -repair_tns 100 -verbose
# Hold keeps a margin of 5 ps in the partition, since flat timing across
# the hierarchy reads hold inside a block a few ps worse than the block alone
set hold_worst 1e9
foreach corner [sta::scenes] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set hold_worst [expr {min($hold_worst, $slack)}]
}
puts "eco: worst hold slack [format %.1f $hold_worst] ps before hold repair"
if {$hold_worst < 5.0} {
  repair_timing -hold -hold_margin 5 -verbose
}

lassign [reroute $before {} timing] timing_nets violations
write_db $::env(FLOW_OUTPUT)

read_extracted after
write_stage_metrics [dict create router_violations $violations clock_eco_nets $clock_nets \
  clock_router_violations $clock_violations timing_eco_nets $timing_nets]
