# Top clock tree: the common tree stage, then the clock gates' branches and
# the macros' clock pins brought level with the top's registers
#
# The tree builder balances the macros' clock pins against the registers, but
# coarsely: at SS, with the top's registers at a mean of 637 ps, the four
# partitions' pins came 17 to 100 ps earlier than that mean less the
# partition's own insertion of 262 ps (the routed partition's views of
# sampler-route-4; now read from the views), while the SRAMs came within 15 ps (run top-cts-3). Here a
# chain of clock buffers goes in ahead of each macro clock pin that is more
# than 15 ps early, until the pin, plus the macro's own insertion, comes
# within half a buffer of the registers' mean arrival.
source flow/stages/cts.tcl

# Gated branches. The builder balances each clock gate's clock pin as a sink
# and then builds the gated tree below it, so a gated branch arrives as late
# as its own tree is deep: after repair the top's registers spread from 547 to
# 791 ps at SS (run top-cts-3). Each gate whose registers come more than 15 ps
# late against the ungated registers' mean moves to the clock net whose
# buffer output arrives that much earlier than the gate's clock pin (nearer
# nets first at equal time); one that comes early gets buffers ahead of its
# clock pin as the macros below do. On the placement of top-place-5 this
# brought every gated branch within -14 to +25 ps of that mean, and after
# repair setup was -107.2 ps and hold +9.3 ps at SS and -24.9 ps at FF,
# against -123.2, -104.1 and -98.6 ps without it (run top-cts-4).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc pin_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_clock_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match {ICG*} [$master getName]]}]
}
# Flip-flop and latch clock pins below a net, through buffers
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} { lappend found {*}[flops_below $below] }
    } elseif {[is_flop $inst]} {
      lappend found $iterm
    }
  }
  return $found
}
# The port that a clock net comes from through buffers alone, or nothing
proc root_port {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return ""
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [pin_arrival $iterm]}] }
  return [expr {$sum / max(1, [llength $iterms])}]
}
# One buffer ahead of the pin, placed at the pin
proc delay_pin {iterm name} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set flops [flops_below $gclk]
  if {[llength $flops] == 0} continue
  lappend gates [list $inst $flops]
  lappend gated {*}$flops
}
set ungated {}
set gated_names [dict create]
foreach iterm $gated { dict set gated_names [[$iterm getInst] getName] 1 }
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $gated_names [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getSigType] eq "CLOCK"} {
    lappend ungated $clock
  }
}
set ungated_mean [mean_arrival $ungated]

# Clock nets of the core clock that a buffer drives, with the buffer's
# output arrival and place
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
  if {[root_port $net] ne "clk"} continue
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net [pin_arrival $driver] $x $y]
}

set index 0
foreach entry $gates {
  lassign $entry inst flops
  set clock_pin [$inst findITerm CLK]
  set shift [expr {[mean_arrival $flops] - $ungated_mean}]
  if {abs($shift) <= 15.0} continue
  set now [pin_arrival $clock_pin]
  set wanted [expr {$now - $shift}]
  if {$shift > 0} {
    lassign [$clock_pin getAvgXY] found gx gy
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$net eq [$clock_pin getNet]} continue
      set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
      set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      $clock_pin disconnect
      $clock_pin connect $best
      puts [format "clock tree: gate %s %.1f ps late, clock pin moved from %.1f ps to the net %s" \
        [$inst getName] $shift $now [$best getName]]
    }
  } else {
    set count [expr {min(10, int(floor(-$shift / 28.0 + 0.5)))}]
    for {set n 0} {$n < $count} {incr n} {
      delay_pin $clock_pin gate_clk_delay_${index}_$n
    }
    puts [format "clock tree: gate %s %.1f ps early, %d buffers ahead of its clock pin" [$inst getName] [expr {-$shift}] $count]
  }
  incr index
}
estimate_parasitics -placement
set spread {}
foreach entry $gates {
  lassign $entry inst flops
  lappend spread [format %.0f [expr {[mean_arrival $flops] - $ungated_mean}]]
}
puts "clock tree: gated branches against the ungated mean of [format %.1f $ungated_mean] ps now: $spread"

# Clock insertion inside each macro at SS, ps: the partition's from its views
# (the mean register arrival that the views stage writes), none in the SRAMs'
# models
set insertion_file $::env(FLOW_PARTITION_VIEWS)/dcn_sampler_SS.insertion
if {![file isfile $insertion_file]} {
  error "clock tree: no partition insertion delay in $insertion_file"
}
set handle [open $insertion_file]
set partition_insertion_ps [string trim [read $handle]]
close $handle
if {![string is double -strict $partition_insertion_ps] || $partition_insertion_ps <= 0} {
  error "clock tree: partition insertion delay '$partition_insertion_ps' in $insertion_file"
}
puts "clock tree: partition insertion delay $partition_insertion_ps ps at SS"
# The clock pin of each macro, and its target arrival
set target [mean_clock_arrival clk]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set own [expr {[string match dcn_sampler [[$inst getMaster] getName]] ? $partition_insertion_ps : 0.0}]
      lappend pins [list $iterm [expr {$target - $own}]]
    }
  }
}

# Rounds of one buffer: each round puts one more buffer ahead of every pin
# that is still more than half a buffer (10 ps) short of its target, and
# measures again. A single measured step does not serve: with the first
# buffer at the pin, the pin of u_sampler_2 moved under 5 ps, and the chain
# sized from that step overshot its target by 204 ps (a trial of this stage
# on the placement of this commit's top). A chain is at most 20 buffers.
estimate_parasitics -placement
set chains [dict create]
set index 0
foreach entry $pins {
  lassign $entry iterm pin_target
  dict set chains $index [list $iterm $pin_target [pin_arrival $iterm] 0]
  incr index
}
for {set round 0} {$round < 20} {incr round} {
  set added 0
  dict for {index chain} $chains {
    lassign $chain iterm pin_target before count
    if {[pin_arrival $iterm] + 10.0 < $pin_target} {
      delay_pin $iterm macro_clk_delay_${index}_$count
      dict set chains $index [list $iterm $pin_target $before [expr {$count + 1}]]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {index chain} $chains {
  lassign $chain iterm pin_target before count
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "clock tree: %s from %.1f to %.1f ps with %d buffers, target %.1f ps" \
    $name $before [pin_arrival $iterm] $count $pin_target]
}

finish_tree " after the macro chains" \
  [dict create macro_chain_buffers [llength [get_cells -quiet macro_clk_delay_*]]]
