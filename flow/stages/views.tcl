# Partition views for the top, one corner a session
#
# With several corners loaded, a timing model takes the slow corner's clock to
# output at every corner, so each corner is written in its own session. The
# same script writes the early views from the placed database (wire estimated
# from placement) and the hand-off views from the routed one (with its SPEF).
set design $::env(FLOW_DESIGN)
set corner $::env(FLOW_VIEW_CORNER)
set reports $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/design.tcl
source flow/common/checks.tcl

# Takes the obstruction of the named layers out of an abstract, for layers
# that hold only power straps, which the abstract gives as pins
proc open_abstract_layers {lef layers} {
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obs 0
  set skipping 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$layer in $layers}]
      if {$skipping} { incr removed }
    }
    if {!$skipping} { lappend kept $line }
  }
  if {$removed != [llength $layers]} {
    error "views: $removed of the obstructions of $layers found in $lef"
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "views: obstruction of $layers taken out of $lef"
}

# Cells of this corner, and the memories' single typical view
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [dict get $macro_libs slow] {
  read_liberty $lib
}

read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# write_timing_model counts a port's driving cell into every arc from it, and
# the top drives the pins with its own cells, so the views are written from
# the constraints without their driving cells.
set ::clock_tree_built [expr {$::env(FLOW_SPEF) ne ""}]
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc_strict $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $reports/${design}_$corner.lib
# The mean clock insertion at the registers, which the top's tree allows for
# ahead of each partition clock pin (flow/dcn_top/cts.tcl); none before the tree
set insertion [expr {$::clock_tree_built ? [mean_clock_arrival clk] : 0.0}]
puts "views: $corner clock insertion [format %.1f $insertion] ps"
set handle [open $reports/${design}_$corner.insertion w]
puts $handle [format %.1f $insertion]
close $handle
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $reports/$design.lef
  if {[info exists abstract_open_layers]} {
    open_abstract_layers $reports/$design.lef $abstract_open_layers
  }
}
