# Top clock tree: the common tree stage, then the macros' clock pins brought
# level with the top's registers
#
# The tree builder balances the macros' clock pins against the registers, but
# coarsely: at SS, with the top's registers at a mean of 637 ps, the four
# partitions' pins came 17 to 100 ps earlier than that mean less the
# partition's own insertion of 262 ps (the routed partition's views of
# sampler-route-4), while the SRAMs came within 15 ps (run top-cts-3). Here a
# chain of clock buffers goes in ahead of each macro clock pin that is more
# than 15 ps early, until the pin, plus the macro's own insertion, comes
# within half a buffer of the registers' mean arrival.
source flow/stages/cts.tcl

# Clock insertion inside each macro at SS, ps: the partition's from its views,
# none in the SRAMs' models
set partition_insertion_ps 262.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block [ord::get_db_block]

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

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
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

# Two rounds: the first measures one buffer's delay at each pin, the second
# adds the rest. A chain is at most 20 buffers.
estimate_parasitics -placement
set chains [dict create]
set index 0
foreach entry $pins {
  lassign $entry iterm pin_target
  set before [pin_arrival $iterm]
  if {$before + 15.0 < $pin_target} {
    delay_pin $iterm macro_clk_delay_$index
    dict set chains $index [list $iterm $pin_target $before 1]
  }
  incr index
}
estimate_parasitics -placement
dict for {index chain} $chains {
  lassign $chain iterm pin_target before count
  set after [pin_arrival $iterm]
  set step [expr {max($after - $before, 5.0)}]
  set more [expr {min(19, int(floor(($pin_target - $after) / $step + 0.5)))}]
  for {set n 0} {$n < $more} {incr n} {
    delay_pin $iterm macro_clk_delay_${index}_$n
  }
}
estimate_parasitics -placement
set added 0
dict for {index chain} $chains {
  lassign $chain iterm pin_target before
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "clock tree: %s from %.1f to %.1f ps, target %.1f ps" $name $before [pin_arrival $iterm] $pin_target]
}

detailed_placement
check_placement
estimate_parasitics -placement
read_sdc_strict $::env(FLOW_SDC)
report_clock_latency > $::env(FLOW_REPORTS)/clock_latency.rpt
report_clock_skew > $::env(FLOW_REPORTS)/clock_skew.rpt
set insertion [mean_clock_arrival clk]
puts "clock tree: mean insertion delay [format %.1f $insertion] ps after the macro chains"
write_stage_metrics [dict create insertion_delay_ps [format %.1f $insertion] \
  clock_buffers [llength [get_cells -quiet -hierarchical clkbuf*]] \
  macro_chain_buffers [llength [get_cells -quiet macro_clk_delay_*]]]
write_db $::env(FLOW_OUTPUT)
