# Procedures that both ECO stages use

# Parasitics extracted from the routed wire, written under a name and read
# back for every corner
proc read_extracted {name} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $reports/$name.spef
  }
}

# Master, place and orientation of a cell
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The state of every cell, by name
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

# Legalise new and resized cells with the others locked, take the wires off
# the nets of every new, resized or moved cell and of the nets named, and
# route them again. Returns the number of rerouted nets and of the router's
# violations.
# DRC markers that the router stored in the database
proc drop_drc_markers {block} {
  foreach category [$block getMarkerCategories] {
    if {[string match DRC* [$category getName]]} {
      odb::dbMarkerCategory_destroy $category
    }
  }
}

# With whole set, every wire of the level is laid again on its guides
proc reroute {before nets round {whole 0}} {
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
  if {$whole} {
    set unwired 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
    puts "eco: round $round, every wire taken off, $unwired more nets to route"
  }
  # The passes are capped: the violations that the full route left after 64
  # passes are not cleared by more of them.
  # The router can still stop with DRT-1231 on a pin far from any change (run
  # sampler-eco-3: 25 um from the nearest new cell). That pin's net then
  # joins the nets to route and the route runs again, at most three more times.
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
    dict set touched [$net getName] $net
    # The stopped route has already written its wires and its DRC markers.
    # Every net of the round loses its wire again, with the stopped pin's
    # net, and the stored markers are dropped. The router still holds the
    # stopped route's markers in its own memory and counts them again
    # wherever it does no work (run top-rebuild-3: 13,803 at the start of
    # the second route), so the count after a stop is not the wire's.
    foreach net [dict values $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    drop_drc_markers $block
    puts "eco: round $round, DRT-1231 on $pin: the wires of [dict size $touched] nets taken off, with [$net getName], route again"
  }
  set violations 0
  if {[file exists $reports/route_drc_$round.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc_$round.rpt]]
  }
  return [list [dict size $touched] $violations [llength $stopped]]
}
