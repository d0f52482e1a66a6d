# Procedures of the kit-update ECO

# Cells that the kit update bans
proc banned_masters {} {
  set handle [open $::env(ECO_BANNED)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0} {
    error "eco: $::env(ECO_BANNED) lists no cell"
  }
  return $names
}

proc banned_instances {} {
  set banned [dict create]
  foreach name [banned_masters] {
    dict set banned $name 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc worst_slack {kind} {
  set value 1e9
  foreach corner [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
    set value [expr {min($value, $slack)}]
  }
  return $value
}

# Timing and cell figures that every ECO stage adds to its metrics
proc eco_figures {} {
  set figures [dict create \
    setup_wns_ps [format %.1f [worst_slack max]] \
    hold_wns_ps [format %.1f [worst_slack min]] \
    banned_cells [llength [banned_instances]] \
    max_slew_violations [sta::max_slew_violation_count] \
    max_capacitance_violations [sta::max_capacitance_violation_count]]
  return $figures
}

# The function and drive of a kit cell: NAND2xp33_ASAP7_75t_SL gives NAND2, 0.33,
# the layout variant and SL
proc cell_parts {master} {
  if {![regexp {^([A-Z][A-Z0-9]*)x(\d*(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_(L|R|SL)$} $master -> function drive variant flavour]} {
    return {}
  }
  regexp {^(\d*)(?:p(\d+))?$} $drive -> whole fraction
  set figure [expr {[scan "[expr {$whole eq {} ? 0 : $whole}].[expr {$fraction eq {} ? 0 : $fraction}]" %f]}]
  return [list $function $figure $variant $flavour]
}

# The same layout in every flavour: only the implant layers differ
proc same_layout {first second} {
  regsub {_ASAP7_75t_(L|R|SL)$} $first {} first_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $second {} second_cell
  return [expr {$first_cell eq $second_cell}]
}

proc flow_dont_use {master} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Legal stand-ins for a banned cell, in the order tried: the same cell in LVT and
# then RVT, which keep the layout, and the next larger drives of the same
# function in SLVT, which need the cell legalised and its nets rerouted
proc legal_equivalents {master} {
  global legal_cache
  if {[info exists legal_cache($master)]} {
    return $legal_cache($master)
  }
  set parts [cell_parts $master]
  if {$parts eq ""} {
    error "eco: $master does not parse as a kit cell"
  }
  lassign $parts function drive variant flavour
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
  set candidates {}
  foreach other {L R} {
    lappend candidates ${cell}_ASAP7_75t_$other
  }
  set larger {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      set other_parts [cell_parts $name]
      if {$other_parts eq ""} continue
      lassign $other_parts other_function other_drive other_variant other_flavour
      if {$other_function eq $function && $other_flavour eq $flavour && $other_drive > $drive} {
        lappend larger [list $other_drive $name]
      }
    }
  }
  foreach entry [lsort -real -index 0 $larger] {
    lappend candidates [lindex $entry 1]
  }
  set legal {}
  foreach name $candidates {
    if {[[ord::get_db] findMaster $name] ne "NULL" && ![flow_dont_use $name]} {
      lappend legal $name
    }
  }
  set legal_cache($master) $legal
  return $legal
}

# Worst setup and hold slack through an instance's pins
proc slack_through {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && $max < $setup} { set setup $max }
    if {[string is double -strict $min] && $min < $hold} { set hold $min }
  }
  return [list $setup $hold]
}

# Die and core, and the shapes of a port, which the ECO may not change
proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

# The net on each pin of every cell, by cell name
proc connections {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] $pins
  }
  return $cells
}

# Clock buffers whose names match one of the patterns
proc matching_clock_buffers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [is_clock_buffer_cell $inst]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Far-sink clock buffers
# The tree stage puts a buffer beside each group of registers that were far
# from every leaf (flow/stages/clock_sinks.tcl), on the leaf net that they hung
# on. The long wire then runs on the buffer's input, loading the leaf: in
# signoff-sampler-6 those inputs read 150 to 171 ps of slew at SS, the leaf's
# other registers 70 ps (the clock slew miss at u_window_banks.held[3]), and
# the registers behind the buffer arrive one stage late (the port skew miss at
# u_channel_mac.part_valid, 97 ps). Each such buffer moves beside the driver
# of the net above its leaf and takes its input from that net, so that it
# stands where a leaf buffer would and drives the long wire itself. Only
# buffers in a tree that no clock gate drives are moved: behind a gate, the
# buffer's late arrival was the channel MAC accumulator's margin, which the
# move took (-25.1 ps at SS in a first run of round 1).
# Returns the names of the moved buffers.
proc mend_far_clock_buffers {patterns} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set mended {}
  foreach inst [matching_clock_buffers $patterns] {
    set name [$inst getName]
    set input [$inst findITerm A]
    set leaf [$input getNet]
    if {$leaf eq "NULL"} continue
    set driver [clock_net_driver $leaf]
    if {$driver eq ""} continue
    if {![string match "port *" [clock_root $leaf]]} continue
    set anchor [$driver getInst]
    set from [$leaf getName]
    # A leaf that drives nothing but this buffer keeps it, since a net left
    # with its driver alone stops the detailed router (DRT-0222, run
    # top-kit-eco-2)
    if {[is_clock_buffer_cell $anchor] && [llength [$leaf getITerms]] > 2} {
      set upper [[$anchor findITerm A] getNet]
      set upper_driver [clock_net_driver $upper]
      if {$upper ne "NULL" && $upper_driver ne ""} {
        $input disconnect
        $input connect $upper
        set anchor [$upper_driver getInst]
      }
    }
    lassign [$anchor getLocation] x y
    $inst setLocation $x [expr {$y + $row_height}]
    $inst setPlacementStatus PLACED
    lappend mended $name
    puts "eco: far clock buffer $name from $from to [[$input getNet] getName], beside [$anchor getName]"
  }
  return $mended
}

# Far-sink buffers to the middle of their wire
# Beside the tree, a far-sink buffer drives the whole long wire itself, and
# its registers read up to 108 ps of clock slew at TT (run
# signoff-sampler-eco-2). Halfway between its driver and its registers, each
# half of the wire is short enough. As in mend_far_clock_buffers, only trees
# that no clock gate drives are changed. Returns the names of the moved
# buffers.
proc spread_far_clock_buffers {patterns min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spread {}
  foreach inst [matching_clock_buffers $patterns] {
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    if {![string match "port *" [clock_root $input]]} continue
    set driver [clock_net_driver $input]
    set output [[$inst findITerm Y] getNet]
    if {$driver eq "" || $output eq "NULL"} continue
    set sx 0
    set sy 0
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
      incr sinks
    }
    if {$sinks == 0} continue
    set sx [expr {$sx / $sinks}]
    set sy [expr {$sy / $sinks}]
    lassign [$driver getAvgXY] found dx dy
    if {abs($sx - $dx) + abs($sy - $dy) < $min_um * $dbu} continue
    $inst setLocation [expr {($sx + $dx) / 2}] [expr {($sy + $dy) / 2}]
    $inst setPlacementStatus PLACED
    lappend spread $name
    puts [format "eco: far clock buffer %s to the middle of its %.1f um wire" $name \
      [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]]
  }
  return $spread
}

# Later capture clocks for registers that miss setup
# A register whose data arrives late but whose own output has slack to spare
# takes its clock through a delay buffer: the path into it gains the buffer's
# delay, and the paths out of it and its hold give it up. Registers on one
# clock net share a buffer. Returns the number of buffers added.
proc delay_capture_clocks {cell prefix launch_reserve hold_reserve} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set groups [dict create]
  # Every path is read out before the timer is asked anything else, which
  # would leave the list stale (signal 11 in a trial)
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach miss $misses {
    lassign $miss pin slack
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq "" || ![[$db_inst getMaster] isSequential]} continue
    set need [expr {-$slack}]
    set launch 1e9
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} { set launch [expr {min($launch, $slack)}] }
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold]} continue
    if {$launch < $need + $launch_reserve || $hold < $need + $hold_reserve} {
      puts [format "eco: %s misses %.1f ps, left alone (%.1f ps after it, %.1f ps hold)" $name $need $launch $hold]
      continue
    }
    # A macro's clock pin has another name: only registers are delayed
    set clock [$db_inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend groups [[$clock getNet] getName] $clock
  }
  set added 0
  dict for {net_name clocks} $groups {
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $master ${prefix}buf_$added]
    set delayed [odb::dbNet_create $block ${prefix}net_$added]
    $delayed setSigType CLOCK
    set sx 0
    set sy 0
    foreach clock $clocks {
      lassign [$clock getAvgXY] found x y
      incr sx $x
      incr sy $y
      $clock disconnect
      $clock connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {$sx / [llength $clocks]}] [expr {$sy / [llength $clocks]}]
    $buffer setPlacementStatus PLACED
    puts "eco: ${prefix}buf_$added delays the clock of [llength $clocks] registers on $net_name"
    incr added
  }
  return $added
}
