# Path tuning steps of ECO rounds (eco/eco.tcl), each run in the rounds that
# set its variable: ECO_HOLD_BYPASS, ECO_WIRE_REPEAT, ECO_PULL,
# ECO_SLOW_CAPTURE, ECO_UPGRADE_REGISTERS, ECO_CLOCK_SLEW, ECO_SKEW_CAPTURE
# and ECO_SLEW_SPLIT.
#
# Moves are judged in the round's own session, where a net whose pins
# change has lost its extracted wire: its delay reads low. That makes the
# hold checks here strict (less delay, less hold slack) and the setup gains
# generous; the round's extraction after routing gives the real figures.

# After netlist edits the timer's worst slack can stay stale while its path
# reports are right: -816.9 ps against +0.83 ps after one clock-buffer swap in
# a session on round 5 of the partition, -1,430 against -134 ps after hold
# buffers were removed in one on round 1 of the top. Arrivals are recomputed
# in full after each step here, so that the repair that follows reads the
# true figure.
proc tune_refresh_timer {} {
  sta::arrivals_invalid
}

# The net that drives a cell's input, and the cell that drives that net
proc tune_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A non-inverting single-input buffer
proc tune_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers left driving nothing after an input moved, removed up the chain from
# the net that it left, since a net with only its driver stops the detailed
# router (DRT-0222, run top-kit-eco-2). They are removed after the round's
# repair: removed at once, the timer's worst slack read -1,430 ps where its
# path reports read -134 ps (a trial on round 1 of the top). Returns the
# number removed.
proc tune_drop_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} break
    set driver [tune_driver $net]
    if {$driver eq "" || ![tune_is_buffer $driver]} break
    set upper [[$driver findITerm A] getNet]
    puts "eco: [$driver getName] drives nothing now, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
  return $removed
}

# Worst slack (slack_min for hold, slack_max for setup) over a cell's inputs
# other than its clock
proc tune_input_slack {inst_name property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc tune_hold_slack {inst_name} {
  return [tune_input_slack $inst_name slack_min]
}

# Worst setup slack over a cell's outputs
proc tune_launch_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Hold buffers bypassed on paths that miss setup
# Hold repair puts its buffers at the driver of a net, so a branch with hold
# slack to spare can sit behind buffers that another branch needed: the core
# reset reached the partitions' reset pins, with 250 to 390 ps of hold slack,
# through four hold buffers and 290 ps at SS (run signoff-top-eco-1). For each
# cell input on a failing path whose driver chain (buffers only) holds a
# buffer named hold*, the input is moved to the chain's nets, the furthest
# first, and stays on the first one that leaves the worst hold slack through
# it at least the margin and gains setup slack there. Returns the number of
# inputs moved.
set ::tune_left {}
proc bypass_hold_buffers {margin limit} {
  set block [ord::get_db_block]
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths $pins
  }
  set done [dict create]
  set moved 0
  foreach pins $paths {
    foreach pin_name $pins {
      if {[dict exists $done $pin_name]} continue
      dict set done $pin_name 1
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]]} continue
      set own [$iterm getNet]
      if {$own eq "NULL" || [$own getSigType] eq "CLOCK"} continue
      # The nets up the buffer chain, nearest first, each with whether a hold
      # buffer lies between it and the input
      set upstream {}
      set net $own
      set behind_hold 0
      for {set step 0} {$step < 12} {incr step} {
        set driver [tune_driver $net]
        if {$driver eq "" || ![tune_is_buffer $driver]} break
        if {[string match hold* [$driver getName]]} {
          set behind_hold 1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend upstream [list $net $behind_hold]
      }
      set candidates {}
      foreach entry [lreverse $upstream] {
        if {[lindex $entry 1]} {
          lappend candidates [lindex $entry 0]
        }
      }
      if {[llength $candidates] == 0} continue
      set setup_before [get_property $pin slack_max]
      set chosen ""
      foreach candidate $candidates {
        $iterm disconnect
        $iterm connect $candidate
        set pin [get_pins $pin_name]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold >= $margin && $setup > $setup_before} {
          set chosen $candidate
          break
        }
      }
      if {$chosen eq ""} {
        $iterm disconnect
        $iterm connect $own
        continue
      }
      incr moved
      puts [format "eco: %s from %s to %s, past hold buffers: %.1f to %.1f ps setup, %.1f ps hold" \
        $pin_name [$own getName] [$chosen getName] $setup_before $setup $hold]
      lappend ::tune_left [$own getName]
    }
  }
  tune_refresh_timer
  return $moved
}

# The buffers that the moved inputs left driving nothing
proc drop_bypassed_buffers {} {
  set removed 0
  foreach name $::tune_left {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      incr removed [tune_drop_dead_buffers $net]
    }
  }
  tune_refresh_timer
  return $removed
}

# Repeaters at the middle of long wires on failing paths
# Placement buffers were sized for the placement estimate and drive routed
# wire of up to 37 fF: on the weight store's read paths 215 to 276 ps of each
# path was wire (a session probe on round 1 of the top), 94 ps on one net.
# The resizer's own buffering stops on a routed database (RSZ-0074), so each
# wire of a failing path that takes at least min_wire_ps from its driver to
# the path's load pin gets a buffer halfway, driving that load pin alone.
# Returns the number of buffers added.
proc insert_wire_repeaters {cell min_wire_ps limit} {
  set wires {}
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    set previous_arrival 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"
          && [get_property $previous direction] eq "output"} {
        lappend wires [list [get_full_name $previous] [get_full_name $pin] [expr {$arrival - $previous_arrival}]]
      }
      set previous $pin
      set previous_arrival $arrival
    }
  }
  set done [dict create]
  set added 0
  foreach wire [lsort -real -decreasing -index 2 $wires] {
    lassign $wire driver_name load_name delay
    if {$delay < $min_wire_ps} break
    if {[dict exists $done $load_name] || [dict exists $done $driver_name]} continue
    dict set done $load_name 1
    set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    set load [sta::sta_to_db_pin [get_pins $load_name]]
    if {$driver eq "NULL" || $load eq "NULL" || $driver eq "" || $load eq ""} continue
    if {[[$load getNet] getSigType] eq "CLOCK"} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_name] -location [list $x $y] \
      -buffer_name eco_repeat_$added -net_name eco_repeat_net_$added
    puts [format "eco: repeater eco_repeat_%d halfway from %s to %s (%.1f ps of wire)" $added $driver_name $load_name $delay]
    incr added
  }
  tune_refresh_timer
  return $added
}

# Capture registers pulled toward the driver of their data input
# In the partition, the last misses sit on two-stage loops: sample_s6[6]
# reads -5.4 ps into it and +5.9 ps out of it (run signoff-sampler-eco-4 and
# a session probe), so no clock move closes it, while its input wire runs
# 37 um from an XNOR2x2 of the rounding logic, whose SLVT flavour the update
# bans. A register whose data wire takes at least min_wire_ps and whose own
# outputs have less than the miss plus launch_reserve to spare moves the
# given fraction of the way toward that driver, so that the wire's longer
# part hangs on the register's output, and takes the strongest drive of its
# family in SLVT, or in its own flavour where SLVT is not legal. Returns the
# database names of the moved registers.
proc pull_capture_registers {fraction min_wire_ps launch_reserve} {
  set db [ord::get_db]
  set banned [dict create]
  foreach name [banned_masters] {
    dict set banned $name 1
  }
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set points [get_property $path points]
    set last [lindex $points end]
    set before [lindex $points end-1]
    lappend found [list [get_full_name [get_property $last pin]] [get_full_name [get_property $before pin]] \
      [get_property $path slack] [expr {[get_property $last arrival] - [get_property $before arrival]}]]
  }
  set pulled {}
  foreach entry $found {
    lassign $entry d_name driver_name slack wire
    set d_pin [get_pins $d_name]
    if {[get_property $d_pin lib_pin_name] ne "D"} continue
    set sta_cell [get_cells -of_objects $d_pin]
    set name [get_full_name $sta_cell]
    set inst [sta::sta_to_db_inst $sta_cell]
    if {$inst eq "NULL" || $inst eq "" || ![string match *DF* [[$inst getMaster] getName]]} continue
    set launch [tune_launch_slack $name]
    if {$wire < $min_wire_ps || $launch >= -$slack + $launch_reserve} {
      puts [format "eco: %s misses %.1f ps with %.1f ps of input wire and %.1f ps after it, not pulled" \
        $name [expr {-$slack}] $wire $launch]
      continue
    }
    set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    if {$driver eq "NULL" || $driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$inst getLocation] rx ry
    set old [[$inst getMaster] getName]
    regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $old {} family
    regexp {_ASAP7_75t_(L|R|SL)$} $old -> flavour
    set strongest ""
    set strongest_drive 0
    foreach library [$db getLibs] {
      foreach other [$library getMasters] {
        set other_name [$other getName]
        if {![regexp "^${family}x(\[0-9\]+)_ASAP7_75t_(L|R|SL)\$" $other_name -> drive other_flavour]} continue
        if {$other_flavour ni [list SL $flavour] || [flow_dont_use $other_name] || [dict exists $banned $other_name]} continue
        set rank [expr {$drive * 10 + ($other_flavour eq "SL" ? 1 : 0)}]
        if {$rank > $strongest_drive} {
          set strongest $other_name
          set strongest_drive $rank
        }
      }
    }
    if {$strongest ne "" && $strongest ne $old} {
      $inst swapMaster [$db findMaster $strongest]
    }
    $inst setLocation [expr {int($rx + $fraction * ($dx - $rx))}] [expr {int($ry + $fraction * ($dy - $ry))}]
    $inst setPlacementStatus PLACED
    lappend pulled [$inst getName]
    puts [format "eco: %s (%s, now %s) pulled %.2f of the way toward %s: missed %.1f ps with %.1f ps of input wire, %.1f ps after it" \
      $name $old [[$inst getMaster] getName] $fraction $driver_name [expr {-$slack}] $wire $launch]
  }
  tune_refresh_timer
  return $pulled
}

# Slower flavours for the clock buffers of registers that miss setup
# A register that misses by a few ps with slack to spare after it, whose
# hold margin is too small for a delay buffer (the 20 to 25 ps of
# delay_capture_clocks, eco/eco_procs.tcl), can take its clock a few ps later
# through a slower flavour of the buffer that drives its clock net: the swap
# keeps the buffer's layout, so no wire changes. Each flavour of the same
# cell is tried, fastest first after the present one, and kept when every
# register on that net then meets setup at its data inputs and outputs and
# keeps at least hold_margin of hold; otherwise the buffer goes back.
# Tapped for the partition's g_accumulate[1].tap_sum_signed[17], -1.0 ps
# after round 5, with 202 ps after it and 16.8 ps of hold: BUFx12 from L to R
# read +9.0 ps and 11.6 ps of hold in a session on round 5. Returns the
# number of buffers swapped.
proc slow_capture_clock_buffers {hold_margin} {
  set db [ord::get_db]
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$db_inst eq "NULL" || $db_inst eq "" || ![string match *DF* [[$db_inst getMaster] getName]]} continue
    set clock [$db_inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set swapped 0
  foreach net $nets {
    set driver [tune_driver $net]
    if {$driver eq "" || ![is_clock_buffer_cell $driver]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set sinks {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      set sink [get_cells -of_objects $pin]
      if {![string match *DF* [get_property $sink ref_name]]} {
        set sinks {}
        break
      }
      lappend sinks [get_full_name $sink]
    }
    if {[llength $sinks] == 0} continue
    set old [[$driver getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} cell
    regexp {_ASAP7_75t_(L|R|SL)$} $old -> flavour
    set slower [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end]
    set chosen ""
    foreach other $slower {
      set candidate ${cell}_ASAP7_75t_$other
      if {[$db findMaster $candidate] eq "NULL" || [flow_dont_use $candidate] || ![same_layout $old $candidate]} continue
      $driver swapMaster [$db findMaster $candidate]
      set fits 1
      foreach sink $sinks {
        set setup [expr {min([tune_launch_slack $sink], [tune_input_slack $sink slack_max])}]
        set hold [tune_hold_slack $sink]
        if {$setup < 0 || $hold < $hold_margin} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      $driver swapMaster [$db findMaster $old]
      continue
    }
    incr swapped
    puts "eco: clock buffer [$driver getName] from $old to $chosen, later clock for [llength $sinks] registers on [$net getName]"
  }
  tune_refresh_timer
  return $swapped
}

# Registers at either end of failing paths, to a stronger drive or a faster
# flavour of the same scan flop
# The top's launch registers drive long wires from the smallest drive: in a
# session on round 2 of the top, u_partial_adder.pass_multiplier[8]
# (SDFHx2, RVT) to SDFHx3 in SLVT took its path from -147.5 to -102.3 ps.
# Each register takes the candidate with the best setup slack through it that
# keeps its hold slack at the lower of hold_floor and its own figure, and
# keeps its own cell when none gains. Returns the database names of the
# registers changed.
proc upgrade_path_registers {hold_floor limit} {
  set db [ord::get_db]
  set banned [dict create]
  foreach name [banned_masters] {
    dict set banned $name 1
  }
  set registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 3 -slack_max 0] {
    foreach pin [list [get_property $path endpoint] [get_property $path startpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {$name ni $registers} {
        lappend registers $name
      }
    }
  }
  set changed {}
  foreach name $registers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$inst eq "NULL" || $inst eq ""} continue
    set old [[$inst getMaster] getName]
    if {![regexp {^(SDFH)x[0-9]+_ASAP7_75t_(L|R|SL)$} $old -> family]} continue
    set candidates {}
    foreach drive {2 3 4} {
      foreach flavour {SL L} {
        set candidate ${family}x${drive}_ASAP7_75t_$flavour
        if {[$db findMaster $candidate] ne "NULL" && ![flow_dont_use $candidate] && ![dict exists $banned $candidate]} {
          lappend candidates $candidate
        }
      }
    }
    lassign [slack_through $name] setup hold
    set floor [expr {min($hold, $hold_floor)}]
    set best $old
    set best_setup $setup
    foreach candidate $candidates {
      if {$candidate eq $old} continue
      $inst swapMaster [$db findMaster $candidate]
      lassign [slack_through $name] candidate_setup candidate_hold
      if {$candidate_hold >= $floor && $candidate_setup > $best_setup + 0.5} {
        set best $candidate
        set best_setup $candidate_setup
      }
    }
    $inst swapMaster [$db findMaster $best]
    if {$best ne $old} {
      lappend changed [$inst getName]
      puts [format "eco: register %s from %s to %s, %.1f to %.1f ps setup through it" $name $old $best $setup $best_setup]
    }
  }
  tune_refresh_timer
  return $changed
}

# Hold slack over a register's data inputs, its clock and scan input left out
proc tune_data_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {CLK SI}} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# A delay buffer on the leg of a register's hold path that its setup path
# does not share
# The weight store's read registers hold their word through a mux whose
# other leg is their own output: that loop sets their hold (28.5 ps at the
# fast corner for memory_read_data[90]) while the read data misses setup by
# 127 ps with 590 ps after it (a session on round 2 of the top). The
# buffer goes on the last cell input of the worst hold path into pin_name
# that the worst setup path into it does not pass, where that input has
# setup_reserve to spare. Returns 1 if a buffer went in.
proc pad_hold_leg {pin_name cell setup_reserve name} {
  set setup_pins [dict create]
  foreach path [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1] {
    foreach point [get_property $path points] {
      dict set setup_pins [get_full_name [get_property $point pin]] 1
    }
  }
  set hold_points {}
  foreach path [find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 1] {
    set hold_points [get_property $path points]
  }
  foreach point [lreverse [lrange $hold_points 0 end-1]] {
    set pin [get_property $point pin]
    set full [get_full_name $pin]
    if {[dict exists $setup_pins $full] || [get_property $pin direction] ne "input"} continue
    set owner [get_cells -quiet -of_objects $pin]
    if {$owner eq ""} return 0
    set owner_inst [sta::sta_to_db_inst $owner]
    if {$owner_inst eq "NULL" || $owner_inst eq "" || [[$owner_inst getMaster] isSequential]} return 0
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $setup_reserve} {
      return 0
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    puts "eco: $name pads the hold leg $full of $pin_name"
    return 1
  }
  return 0
}

# Later capture clocks, a register at a time
# Where a register misses setup and has slack to spare after it, delay
# buffers go one by one between its clock pin and its clock net, each kept
# while the paths out of the register keep launch_reserve, its data inputs
# keep hold_margin of hold (with up to max_pads delay buffers on hold legs
# that its setup path does not pass, pad_hold_leg), and its data input still
# misses. Unlike delay_capture_clocks (eco/eco_procs.tcl), which gives a
# whole clock net one buffer, each register takes the delay that it needs
# and can carry: the register file's requant_bias registers missed 40 to
# 53 ps with 430 to 520 ps after them and 50 to 70 ps of hold (a session on
# round 2 of the top). The scan input's hold is left to hold repair, whose
# buffers on it delay no functional path. Returns the number of buffers
# added.
proc skew_capture_registers {cell max_buffers max_pads launch_reserve hold_margin limit} {
  # setup slack that a hold leg keeps for its buffer (about 25 ps at the
  # slow corner) and a margin
  set pad_reserve 40
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
  # Port registers keep their clock: their arrivals make the port skew
  set port_registers [dict create]
  set inputs {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {[llength [get_clocks -quiet $port_name]] == 0 && $port_name ni {scan_enable scan_mode}} {
      lappend inputs $port
    }
  }
  set port_pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 20000 -endpoint_path_count 1 -slack_max 1e9] {
    lappend port_pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 20000 -endpoint_path_count 4 -slack_max 1e9] {
    lappend port_pins [get_property $path startpoint]
  }
  foreach pin $port_pins {
    set owner [get_cells -quiet -of_objects $pin]
    if {$owner ne ""} {
      dict set port_registers [get_full_name $owner] 1
    }
  }
  puts "eco: [dict size $port_registers] port registers keep their clock"
  set added 0
  set pads 0
  set registers 0
  foreach pin_name $misses {
    set pin [get_pins $pin_name]
    set sta_cell [get_cells -of_objects $pin]
    set name [get_full_name $sta_cell]
    if {[dict exists $port_registers $name]} continue
    set inst [sta::sta_to_db_inst $sta_cell]
    if {$inst eq "NULL" || $inst eq "" || ![string match *DF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set start [get_property $pin slack_max]
    set count 0
    set padded 0
    while {$count < $max_buffers && [get_property $pin slack_max] < 0} {
      set upper [$clock getNet]
      set buffer [odb::dbInst_create $block $master eco_cskew_buf_$added]
      set delayed [odb::dbNet_create $block eco_cskew_net_$added]
      $delayed setSigType CLOCK
      $clock disconnect
      $clock connect $delayed
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set fits [expr {[tune_launch_slack $name] >= $launch_reserve}]
      while {$fits && [tune_data_hold_slack $name] < $hold_margin} {
        if {$padded >= $max_pads || ![pad_hold_leg $pin_name $cell $pad_reserve eco_hleg_$pads]} {
          set fits 0
          break
        }
        incr padded
        incr pads
      }
      if {!$fits} {
        $clock disconnect
        $clock connect $upper
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        break
      }
      incr added
      incr count
    }
    if {$count > 0} {
      incr registers
      puts [format "eco: %s takes its clock through %d delay buffers (%d hold-leg buffers), %.1f to %.1f ps setup" \
        $name $count $padded $start [get_property $pin slack_max]]
    }
  }
  puts "eco: $registers registers take a later clock through $added delay buffers, $pads hold-leg buffers"
  tune_refresh_timer
  return [expr {$added + $pads}]
}

# Clock-net drivers whose sinks see a slow edge
# A clock net with a sink over slew_limit (ps, at the slow corner) takes the
# strongest legal clock buffer, in SLVT where legal: on round 2 of the top,
# 36 clock nets had sinks over 70 ps at the slow corner, up to 254 ps at the
# far-sink buffer of a cfg_clk branch (a session on its final database).
# Clock gates and the ports keep their drive. Returns the names of the
# buffers changed.
proc strengthen_clock_drivers {slew_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set banned [dict create]
  foreach name [banned_masters] {
    dict set banned $name 1
  }
  set candidates {}
  foreach candidate {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL} {
    if {[$db findMaster $candidate] ne "NULL" && ![flow_dont_use $candidate] && ![dict exists $banned $candidate]} {
      lappend candidates $candidate
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tune_driver $net]
    if {$driver eq "" || ![is_clock_buffer_cell $driver]} continue
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst <= $slew_limit} continue
    set old [[$driver getMaster] getName]
    set chosen [lindex $candidates 0]
    # the delay buffers of capture clocks (delay_capture_clocks) keep part
    # of their delay
    if {[string match eco_skew_* [$driver getName]]} {
      set chosen BUFx4f_ASAP7_75t_R
    }
    if {$chosen eq "" || $old eq $chosen} continue
    $driver swapMaster [$db findMaster $chosen]
    lappend changed [$driver getName]
    puts [format "eco: clock buffer %s from %s to %s, sinks up to %.1f ps at the slow corner" \
      [$driver getName] $old $chosen $worst]
  }
  tune_refresh_timer
  return $changed
}

# Repeaters on nets whose loads see a slow edge
# The resizer's own buffering stops on a routed database (RSZ-0074), and a
# driver of the largest size still drives some long nets past the slew
# limit: 225 pins over 320 ps after round 2 of the top, the scan enable at
# the output buffer's tail clock gate at 1,039 ps (run signoff-top-eco-2).
# On each signal net with a load over slew_limit (ps), one buffer drives
# those loads from halfway between the driver and their centre. Returns the
# number of buffers added.
proc split_slow_nets {cell slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [tune_driver $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $slew_limit} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  set added 0
  dict for {net_name loads} $groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found dx dy
    } else {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx 0
    set sy 0
    set names {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set x [expr {($dx + $sx / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name eco_slew_$added -net_name eco_slew_net_$added
    puts [format "eco: eco_slew_%d drives %d loads of %s from halfway" $added [llength $loads] $net_name]
    incr added
  }
  tune_refresh_timer
  return $added
}

# Hold buffers gathered at their loads
# Hold repair puts each buffer halfway between the driver and the path's
# load and, in the round's session, reads the nets that it makes without
# wire, so a BUFx2 can end up driving most of a long wire: after the top's
# round 3, hold26133 drove 63.5 fF at 523 ps of slew on the write data into
# weight macro 3, the worst path of run signoff-top-eco-3 (-140.4 ps). Each
# buffer whose name matches the pattern, whose output drives no port and
# whose loads' centre lies more than min_um from it moves nine tenths of the
# way from the driver of its input to that centre, so that the cell ahead of
# it, which was sized for the wire, drives the wire again and the buffer
# drives its loads over a short one. Only buffers with less than
# setup_reserve ps of setup slack at their output are moved, or every one
# when setup_reserve is "all". A chain of such buffers gathers at its loads
# over the passes, the last buffer first. Buffers named in the dict skip
# stay. Legalisation follows in the round. Returns the names of the buffers
# moved.
proc gather_hold_buffers {pattern min_um setup_reserve {skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match $pattern $name] || [dict exists $skip $name] || ![tune_is_buffer $inst]} continue
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL"} continue
      set out_net [$output getNet]
      set in_net [$input getNet]
      if {$out_net eq "NULL" || $in_net eq "NULL" || [llength [$out_net getBTerms]] > 0} continue
      if {$setup_reserve ne "all" && ![dict exists $moved $name]} {
        set slack [get_property [get_pins $name/Y] slack_max]
        if {![string is double -strict $slack] || $slack >= $setup_reserve} continue
      }
      set sx 0
      set sy 0
      set loads 0
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr loads
      }
      if {$loads == 0} continue
      set cx [expr {$sx / $loads}]
      set cy [expr {$sy / $loads}]
      # the driver of the input net: a cell's output or an input port
      set dx ""
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found dx dy
        }
      }
      if {$dx eq ""} {
        set bterm [lindex [$in_net getBTerms] 0]
        if {$bterm eq ""} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set bx [expr {$x + [$master getWidth] / 2}]
      set by [expr {$y + [$master getHeight] / 2}]
      set tx [expr {round($dx + 0.9 * ($cx - $dx))}]
      set ty [expr {round($dy + 0.9 * ($cy - $dy))}]
      if {abs($cx - $bx) + abs($cy - $by) <= $min_um * $dbu || abs($tx - $bx) + abs($ty - $by) <= $min_um * $dbu} continue
      $inst setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set moved $name 1
      incr count
    }
    if {$count == 0} break
  }
  puts "eco: [dict size $moved] hold buffers gathered at their loads"
  tune_refresh_timer
  return [dict keys $moved]
}

# Clock buffers brought to the sinks whose edge they make slow
# On round 3 of the top, 46 clock pins were over the 60 ps limit at TT (run
# signoff-top-eco-3), behind clock buffers that drive their sinks over a
# long wire: cts_far_buf_0 sat 65 um from the two AXI read-data registers
# that it clocks (88.8 ps at TT), and delaybuf_1_clk drove four leaf buffers
# 100 um away at 174 ps of slew at the slow corner, which put 103 ps into
# the leaf buffer that clocks the late port registers out_valid and
# tail_valid. Giving such drivers the strongest clock buffer moved arrivals
# and sent tree nets on detours (run top-kit-eco-8), so here each buffer on
# the clock network whose sinks see more than slew_ps at the slow corner,
# whose sinks' centre lies more than min_um from it, whose input net feeds
# at most two other pins and whose part of the tree ends in at most
# max_registers clock pins of registers, gates and macros, moves to min_um
# short of that centre on the line from the driver of its input: the wire
# moves ahead of the buffer, where a single pin loads it. The bound keeps
# the arrivals that the move changes to a few leaves (in a session on round
# 3, 22 buffers qualified without it, among them mid-tree buffers above
# hundreds of registers). BUFx2 to BUFx4 drivers of such sinks (the
# ECO's own clock delay buffers) take BUFx6f in their flavour instead, which
# keeps their place. Returns the names of the buffers moved or resized.
# Clock pins below a clock net, through buffers; a partition's clock pin
# counts 10,000, since it clocks the partition's registers and ports (the
# kit's memories, whose views are named fake*, count one)
proc tune_clock_subtree_sinks {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      incr count 10000
    } elseif {[is_clock_buffer_cell $inst] && $depth < 12} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        incr count [tune_clock_subtree_sinks $below [expr {$depth + 1}]]
      }
    } else {
      incr count
    }
  }
  return $count
}
proc relieve_clock_slew {slew_ps min_um max_registers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![is_clock_buffer_cell $inst]} continue
    set worst 0
    set sx 0
    set sy 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr sinks
    }
    if {$sinks == 0 || $worst <= $slew_ps} continue
    lappend candidates [list $inst [expr {$sx / $sinks}] [expr {$sy / $sinks}] $worst]
  }
  foreach candidate $candidates {
    lassign $candidate inst cx cy worst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx([234])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      set stronger BUFx6f_ASAP7_75t_$flavour
      if {[$db findMaster $stronger] eq "NULL" || [flow_dont_use $stronger]} continue
      $inst swapMaster [$db findMaster $stronger]
      lappend changed $name
      puts [format "eco: clock buffer %s from %s to %s, %.1f ps at its sinks" $name $master $stronger $worst]
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] + [llength [$input getBTerms]] > 4} continue
    set registers [tune_clock_subtree_sinks [[$inst findITerm Y] getNet] 0]
    if {$registers > $max_registers} continue
    set upstream [clock_net_driver $input]
    if {$upstream ne ""} {
      lassign [$upstream getAvgXY] found ix iy
    } else {
      set bterm [lindex [$input getBTerms] 0]
      if {$bterm eq ""} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set ix [expr {([$box xMin] + [$box xMax]) / 2}]
      set iy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set bx [expr {$x + $width / 2}]
    set by [expr {$y + $height / 2}]
    if {abs($cx - $bx) + abs($cy - $by) <= $min_um * $dbu} continue
    set span [expr {hypot($cx - $ix, $cy - $iy)}]
    if {$span <= $min_um * $dbu} continue
    set keep [expr {$min_um * $dbu / $span}]
    set tx [expr {round($cx + ($ix - $cx) * $keep)}]
    set ty [expr {round($cy + ($iy - $cy) * $keep)}]
    $inst setLocation [expr {$tx - $width / 2}] [expr {$ty - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend changed $name
    puts [format "eco: clock buffer %s moved %.1f um toward its %d sinks (%d clock pins below), %.1f ps at them" \
      $name [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}] \
      [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}] $registers $worst]
  }
  puts "eco: [llength $changed] clock buffers moved toward their sinks or resized"
  tune_refresh_timer
  return $changed
}
