# Top-level hand-off views, one corner a session
#
# With several corners loaded, a timing model takes the slow corner's clock to
# output at every corner, so each corner is written in its own session, as the
# partition's views are (flow/stages/views.tcl). The partition's model of the
# same corner stands in all four placements.
set design $::env(FLOW_DESIGN)
set corner $::env(FLOW_VIEW_CORNER)
set out $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/design.tcl
source flow/common/checks.tcl

# Cells, memories and partition of this corner. The memories have a single
# typical view; the design's list names the partition's slow model, which is
# swapped for this corner's.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [dict get $macro_libs slow] {
  read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}

read_db $::env(FLOW_INPUT)

# write_timing_model counts a port's driving cell into every arc from it (the
# clock port's too, 25 ps on this kit), and the chip drives the ports with its
# own cells, so the model is written from the constraints without them
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc_strict $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# Mean clock insertion at the registers of each clock, for the integration notes
set handle [open $out/${design}_$corner.insertion w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set insertion [mean_clock_arrival $name]
  puts $handle "$name [format %.1f $insertion]"
  puts "handoff: $corner $name insertion [format %.1f $insertion] ps"
}
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
