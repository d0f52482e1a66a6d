# Kit-update ECO on a frozen routed database, one round, on the updated kit
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
source flow/stages/eco_common.tcl
source flow/stages/clock_sinks.tcl
source eco/eco_procs.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set before_figures [eco_figures]
puts "eco: before: [dict get $before_figures setup_wns_ps] ps setup, [dict get $before_figures hold_wns_ps] ps hold,\
  [dict get $before_figures banned_cells] banned cells, [dict get $before_figures max_slew_violations] slew\
  and [dict get $before_figures max_capacitance_violations] capacitance violations"

# Macros, partitions, pins and the outline, which must not move
set fixed [dict create outline: [outline $block]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set fixed inst:[$inst getName] [cell_state $inst]
  }
}
foreach bterm [$block getBTerms] {
  dict set fixed pin:[$bterm getName] [pin_shapes $bterm]
}

remove_fillers
set before [snapshot]
set before_nets [connections]

# Cells on the clock network (registers, clock gates, tree buffers). They keep
# their layout, so that no clock net is routed again: clock nets rerouted in
# a routed block stayed at spacing violations to the rails (run
# sampler-kit-eco-1).
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}

# Far-sink clock buffers (ECO_FAR_CLOCK_PREFIX: their name prefix, or none)
set far_mended {}
if {$::env(ECO_FAR_CLOCK_PREFIX) ne "none"} {
  set far_mended [mend_far_clock_buffers [list $::env(ECO_FAR_CLOCK_PREFIX)*]]
}
puts "eco: [llength $far_mended] far clock buffers moved beside the tree"


# Banned cells
# Each takes the first legal stand-in that keeps the setup and hold slack
# through the cell at zero or at the banned cell's own figure, whichever is
# lower; failing that, the one with the best setup slack. The swaps are made
# before the router's incremental mode starts, which would otherwise take the
# wire off the nets of every cell tried.
set banned_swaps 0
set layout_swaps 0
foreach inst [banned_instances] {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  lassign [slack_through $name] setup_floor hold_floor
  set setup_floor [expr {min($setup_floor, 0.0)}]
  set hold_floor [expr {min($hold_floor, 0.0)}]
  set chosen ""
  set best ""
  set best_setup -1e9
  foreach candidate [legal_equivalents $old] {
    if {[dict exists $clock_cells $name] && ![same_layout $old $candidate]} continue
    $inst swapMaster [$db findMaster $candidate]
    lassign [slack_through $name] setup hold
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      set chosen $candidate
      break
    }
    if {$setup > $best_setup} {
      set best $candidate
      set best_setup $setup
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  if {$chosen eq ""} {
    error "eco: no legal stand-in for $name ($old)"
  }
  $inst swapMaster [$db findMaster $chosen]
  incr banned_swaps
  if {![same_layout $old $chosen]} {
    incr layout_swaps
  }
  lassign [slack_through $name] setup hold
  puts [format "eco: %s %s to %s, %.1f ps setup and %.1f ps hold through it" $name $old $chosen $setup $hold]
}
puts "eco: $banned_swaps banned cells swapped, $layout_swaps of them to another layout"

# Repair under the new capacitance
# The moves that rebuild a net's tree stop on a routed database (RSZ-0074), so
# setup takes threshold voltage and size only; pin swaps are left out, since
# each sends its nets to the router again. Clock-network cells keep their
# layout: one that slew repair resized goes back to its own cell in the
# flavour that gives the best setup slack through it, and they are marked
# dont_touch for setup repair only, because slew repair stops on the first
# dont_touch register input that it would buffer (RSZ-3006 in a trial at the
# top). Hold keeps a margin (ECO_HOLD_MARGIN, ps), since flat timing across
# the hierarchy reads hold inside a block a few ps worse than the block alone.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Hold-buffer bypass (ECO_HOLD_BYPASS, eco/eco_tune.tcl): inputs on failing
# paths moved past hold buffers that another branch of their net needed. Like
# the clock tuning, made once the router's incremental mode has started.
set hold_bypassed 0
set tune_steps {ECO_HOLD_BYPASS ECO_WIRE_REPEAT ECO_PULL ECO_SLOW_CAPTURE ECO_UPGRADE_REGISTERS ECO_CLOCK_SLEW ECO_LAUNCH_SPLIT
  ECO_SKEW_CAPTURE ECO_SLEW_SPLIT ECO_GATHER_HOLD ECO_CLOCK_RELIEVE ECO_HASTEN_CLOCK ECO_SHIFT_HOLD}
foreach step $tune_steps {
  if {[info exists ::env($step)]} {
    source eco/eco_tune.tcl
    break
  }
}
if {[info exists ::env(ECO_HOLD_BYPASS)]} {
  set hold_bypassed [bypass_hold_buffers [expr {$::env(ECO_HOLD_MARGIN) + 20}] 1000]
  puts "eco: $hold_bypassed inputs moved past hold buffers"
}

# Clock tuning round (ECO_CLOCK_TUNE: the far-sink buffers' name prefix)
# Made once the router's incremental mode has started, so that it routes
# every net that the tuning changed: made before it, 4 of them were left
# without guides and without wire (round 3 of a trial).
set clock_tuned 0
if {[info exists ::env(ECO_CLOCK_TUNE)]} {
  incr clock_tuned [llength [spread_far_clock_buffers [list $::env(ECO_CLOCK_TUNE)*] 40]]
  incr clock_tuned [delay_capture_clocks BUFx2_ASAP7_75t_R eco_skew_ 20 25]
  foreach inst [$block getInsts] {
    if {[string match eco_skew_* [$inst getName]]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}
# Capture registers of failing paths pulled toward their data input's driver
# and given their strongest drive (ECO_PULL: the fraction of the way,
# eco/eco_tune.tcl). The clock-network cells' return to their own layout
# after slew repair (below) passes them by.
set pulled {}
if {[info exists ::env(ECO_PULL)]} {
  set pulled [pull_capture_registers $::env(ECO_PULL) 4 20]
  puts "eco: [llength $pulled] registers pulled toward their input's driver"
}

# Slower flavours of the clock buffers of registers that miss setup by a few
# ps with too little hold for a delay buffer (ECO_SLOW_CAPTURE,
# eco/eco_tune.tcl); the swap keeps each buffer's layout
set slowed 0
if {[info exists ::env(ECO_SLOW_CAPTURE)]} {
  set slowed [slow_capture_clock_buffers [expr {$::env(ECO_HOLD_MARGIN) + 5}]]
  puts "eco: $slowed clock buffers swapped to a slower flavour"
}

# Faster flavours for the clock buffers ahead of launch registers clocked
# after their capture registers, and of port registers clocked late
# (ECO_HASTEN_CLOCK: the hold slack, ps, that the registers below each
# buffer keep at their outputs where they had more; ECO_HASTEN_PORT_SKEW:
# the lateness, ps after the mean arrival, that makes a port register a
# target; ECO_HASTEN_SLEW: the edge at the slow corner, ps, that makes a
# clock buffer's sinks a target; eco/eco_tune.tcl). The swaps keep each
# buffer's layout.
set hastened {}
if {[info exists ::env(ECO_HASTEN_CLOCK)]} {
  set hastened [hasten_clock_buffers [hasten_targets 1000 clk $::env(ECO_HASTEN_PORT_SKEW) $::env(ECO_HASTEN_SLEW)] \
    $::env(ECO_HASTEN_CLOCK) 24]
  puts "eco: [llength $hastened] clock buffers to a faster flavour"
}

# Launch registers of failing paths on a clock buffer of their own, fed
# from ahead of their leaf buffer (ECO_LAUNCH_SPLIT: the hold, ps, that the
# paths out of each may keep before hold repair; eco/eco_tune.tcl)
set launch_split {}
if {[info exists ::env(ECO_LAUNCH_SPLIT)]} {
  set launch_split [split_launch_clocks BUFx4f_ASAP7_75t_SL 1000 20 $::env(ECO_LAUNCH_SPLIT)]
  foreach name $launch_split {
    dict set clock_cells $name 1
  }
}

# Registers at both ends of failing paths to a stronger drive or a faster
# flavour (ECO_UPGRADE_REGISTERS: the hold slack, ps, that each keeps at
# least where it had more; eco/eco_tune.tcl). Like the pulled registers, they
# keep their new layout after slew repair (below).
set upgraded {}
if {[info exists ::env(ECO_UPGRADE_REGISTERS)]} {
  set upgraded [upgrade_path_registers $::env(ECO_UPGRADE_REGISTERS) 3000]
  puts "eco: [llength $upgraded] registers to a stronger drive or a faster flavour"
}

# Clock-net drivers whose sinks see an edge slower than ECO_CLOCK_SLEW (ps,
# slow corner) to the strongest legal clock buffer (eco/eco_tune.tcl)
set clock_strengthened {}
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set clock_strengthened [strengthen_clock_drivers $::env(ECO_CLOCK_SLEW)]
  puts "eco: [llength $clock_strengthened] clock buffers to a stronger drive"
}

# Clock buffers whose sinks see an edge slower than ECO_CLOCK_RELIEVE (ps,
# slow corner) moved toward those sinks, or the ECO's small clock delay
# buffers among them made stronger (eco/eco_tune.tcl); like the stronger
# drivers above, they keep their new layout after slew repair (below)
set relieved {}
if {[info exists ::env(ECO_CLOCK_RELIEVE)]} {
  set relieved [relieve_clock_slew $::env(ECO_CLOCK_RELIEVE) 15 120]
}

# Later capture clocks, a register at a time, up to ECO_SKEW_CAPTURE delay
# buffers each and three buffers on hold legs that the setup path does not
# pass (eco/eco_tune.tcl); the hold that each register keeps at its data
# inputs is the repair's margin and 10 ps more
set capture_skewed 0
if {[info exists ::env(ECO_SKEW_CAPTURE)]} {
  set capture_skewed [skew_capture_registers BUFx2_ASAP7_75t_R $::env(ECO_SKEW_CAPTURE) 3 20 \
    [expr {$::env(ECO_HOLD_MARGIN) + 10}] 3000]
  foreach inst [$block getInsts] {
    if {[string match eco_cskew_* [$inst getName]]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}

# Repeaters near halfway along long wires of failing paths (ECO_WIRE_REPEAT: the
# least wire delay in ps, eco/eco_tune.tcl), ahead of repair, which sizes them
set repeaters 0
if {[info exists ::env(ECO_WIRE_REPEAT)]} {
  set repeaters [insert_wire_repeaters BUFx6f_ASAP7_75t_SL $::env(ECO_WIRE_REPEAT) 1000]
  puts "eco: $repeaters repeaters on long wires"
}
# A buffer for the loads over ECO_SLEW_SPLIT (ps) of each net, from near halfway
# (eco/eco_tune.tcl), ahead of slew repair, which sizes them
set slew_splits 0
if {[info exists ::env(ECO_SLEW_SPLIT)]} {
  set slew_splits [split_slow_nets BUFx12f_ASAP7_75t_SL $::env(ECO_SLEW_SPLIT)]
  puts "eco: $slew_splits buffers for loads with a slow edge"
}
# Hold buffers of earlier rounds on paths with less than ECO_GATHER_HOLD ps
# of setup slack gathered at their loads (eco/eco_tune.tcl), ahead of the
# repair, which then sizes the cells that drive the wire again
set gathered {}
if {[info exists ::env(ECO_GATHER_HOLD)]} {
  set gathered [gather_hold_buffers hold* 10 $::env(ECO_GATHER_HOLD)]
}
repair_design -verbose
set restored 0
foreach name [dict keys $clock_cells] {
  if {![dict exists $before $name] || $name in $pulled || $name in $upgraded || $name in $clock_strengthened
      || $name in $relieved} continue
  set inst [$block findInst $name]
  set old [lindex [dict get $before $name] 0]
  if {[same_layout $old [[$inst getMaster] getName]]} continue
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} cell
  set best ""
  set best_setup -1e9
  foreach flavour {L R SL} {
    set candidate ${cell}_ASAP7_75t_$flavour
    if {[$db findMaster $candidate] eq "NULL" || [flow_dont_use $candidate]} continue
    $inst swapMaster [$db findMaster $candidate]
    set setup [lindex [slack_through $name] 0]
    if {$setup > $best_setup} {
      set best $candidate
      set best_setup $setup
    }
  }
  if {$best eq ""} {
    error "eco: no legal flavour of $old for the clock-network cell $name"
  }
  $inst swapMaster [$db findMaster $best]
  incr restored
}
puts "eco: $restored clock-network cells back to their own layout after slew repair"
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 1
}
repair_timing -setup -sequence "vt_swap,sizeup" -skip_pin_swap -repair_tns 100 -verbose
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 0
}
# Inputs that the shift mode times from an earlier reference than the func
# mode get that difference as hold margin (ECO_SHIFT_HOLD: the clock and the
# difference in ps as clock:ps; eco/eco_tune.tcl)
set shift_lowered {}
if {[info exists ::env(ECO_SHIFT_HOLD)]} {
  set shift_lowered [lower_input_hold {*}[split $::env(ECO_SHIFT_HOLD) :]]
}
if {[worst_slack min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if {[llength $shift_lowered] > 0} {
  restore_input_hold
}
if {$hold_bypassed > 0} {
  puts "eco: [drop_bypassed_buffers] buffers that drove nothing removed"
}
# and this round's own hold buffers, every one, since the repair read their
# nets without wire
if {[info exists ::env(ECO_GATHER_HOLD)]} {
  lappend gathered {*}[gather_hold_buffers hold* 10 all $before]
}

# Legalisation of new cells and of cells whose layout changed, every other
# cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_layout [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]
      && [lrange [dict get $before $name] 1 end] eq [lrange [cell_state $inst] 1 end]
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
global_connect

# Cells by kind of change, and the nets to route again: those of new, moved or
# relaid cells, and those that a cell's pin left or joined (a buffer inserted
# before it, or a pin swap). A threshold-voltage swap keeps every pin shape,
# so its nets keep their wire unless the repair's own incremental route took
# it.
set after_nets [connections]
set added 0
set relaid 0
set rewired 0
set flavour_swaps 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master x y orient
    if {[lrange $now 1 end] ne [list $x $y $orient]} {
      incr moved
    } elseif {![same_layout $master [lindex $now 0]]} {
      incr relaid
    } elseif {[dict get $before_nets $name] ne [dict get $after_nets $name]} {
      # Only the nets that this cell's pins left or joined, so that a register
      # behind a new hold buffer keeps its clock net's wire
      incr rewired
      set old_pins [dict get $before_nets $name]
      dict for {pin net_name} [dict get $after_nets $name] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        if {$old_net eq $net_name} continue
        foreach changed [list $old_net $net_name] {
          if {$changed eq ""} continue
          set net [$block findNet $changed]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $changed $net
          }
        }
      }
      continue
    } else {
      if {$master ne [lindex $now 0]} {
        incr flavour_swaps
      }
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  # and the nets that its pins left, whose wire still reaches the old place
  if {[dict exists $before_nets $name]} {
    foreach {pin net_name} [dict get $before_nets $name] {
      set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, $removed removed, $relaid resized, $flavour_swaps threshold-voltage swaps,\
  $rewired with pins swapped, $moved moved; [dict size $touched] nets to route again"

# The router's passes against overflow are capped (ECO_GROUTE_PASSES), and
# overflow left after them goes to the detailed route, as the top's own
# global route left 4 edges (run top-groute-11)
global_route -end_incremental -congestion_report_file $reports/congestion.rpt -allow_congestion \
  -congestion_iterations $::env(ECO_GROUTE_PASSES) -verbose
set clock_unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
    incr clock_unrouted
  }
}
puts "eco: $clock_unrouted clock nets without wire after the global route"

# Every wire taken off (ECO_REROUTE_ALL=1), so that the detailed route lays
# the whole level again on the global route's guides, clock nets under their
# non-default rule as in the frozen route. On the top, a route of the changed
# nets alone stopped twice with DRT-1231 at scan-enable pins of registers
# that the round had not touched, after passes whose cost each stop lost
# (run top-kit-eco-3): an untouched net's old wire met a pin whose access
# points the round's new neighbours had changed.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
if {$reroute_all} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: every wire taken off, $unwired nets to route again"
} else {
  # The router also takes up neighbouring wires, clock trunks among them, and a
  # clock net routed again under its non-default rule (double spacing) kept
  # spacing violations to the rails on M1 and M2 (run sampler-kit-eco-1: 227 of
  # 258 markers). The rule is taken off the clock nets, whose routed wire keeps
  # the spacing that it has.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rules taken off $cleared clock nets"
}

# Detailed route of the nets without wire
# The router can stop with DRT-1231 on a pin whose access points a new
# neighbour took, on a net that it was not asked to route. That net then joins
# the nets to route, and the route runs again, at most three more times. The
# pin is read from this session's log.
set unwired_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend unwired_nets $net
  }
}
set stopped {}
while {[catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1} message]} {
  if {![string match *DRT-1231* $message] || [llength $stopped] >= 3} {
    error "eco: detailed route: $message"
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $::env(ECO_LOG)]]
  set pin [lindex $pins end]
  if {$pin eq "" || $pin in $stopped} {
    error "eco: detailed route stopped with DRT-1231 again on [expr {$pin eq {} ? {an unknown pin} : $pin}]"
  }
  lappend stopped $pin
  set split [string last / $pin]
  set net [[[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  lappend unwired_nets $net
  # The stopped route has already written its wires and its DRC markers.
  # Every net that the round routes loses its wire again, with the stopped
  # pin's net, and the stored markers are dropped. The router still holds the
  # stopped route's markers in its own memory and counts them again wherever
  # it does no work (run sampler-kit-eco-11, round 10: 6 markers through
  # fourteen passes, where the sign-off's routing check and DRC pass).
  foreach unwired $unwired_nets {
    if {[$unwired getWire] ne "NULL"} {
      odb::dbWire_destroy [$unwired getWire]
    }
  }
  drop_drc_markers $block
  puts "eco: DRT-1231 on $pin: the wires of [llength $unwired_nets] nets taken off, with [$net getName], route again"
}
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
}

# Nothing fixed moved
dict for {key state} $fixed {
  lassign [split $key :] kind name
  if {$kind eq "outline" && [outline $block] ne $state} {
    error "eco: the outline changed"
  }
  if {$kind eq "inst" && [cell_state [$block findInst $name]] ne $state} {
    error "eco: macro or partition $name moved"
  }
  if {$kind eq "pin" && [pin_shapes [$block findBTerm $name]] ne $state} {
    error "eco: pin $name changed"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco: [$net getName] has no wire"
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted signal nets without wire"
}

# Database ahead of extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT)

read_extracted eco
set after_figures [eco_figures]
set metrics [dict create]
dict for {key value} $before_figures {
  dict set metrics before_$key $value
}
write_stage_metrics [dict merge $metrics $after_figures [dict create banned_swaps $banned_swaps \
  far_clock_buffers_moved [llength $far_mended] clock_cells_tuned $clock_tuned hold_buffers_bypassed $hold_bypassed wire_repeaters $repeaters registers_pulled [llength $pulled] clock_buffers_slowed $slowed \
  registers_upgraded [llength $upgraded] clock_buffers_strengthened [llength $clock_strengthened] \
  capture_delay_buffers $capture_skewed slew_buffers $slew_splits hold_buffers_gathered [llength [lsort -unique $gathered]] \
  clock_buffers_relieved [llength $relieved] clock_buffers_hastened [llength $hastened] \
  shift_hold_ports [llength $shift_lowered] \
  banned_relaid $layout_swaps cells_added $added cells_removed $removed cells_resized $relaid \
  flavour_swaps $flavour_swaps pin_swaps $rewired cells_moved $moved nets_rerouted [expr {$reroute_all ? $unwired : [dict size $touched]}] router_violations $violations]]
