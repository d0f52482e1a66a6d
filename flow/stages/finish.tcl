# Fill, final checks and the routed database in every format
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)
set base [file rootname $::env(FLOW_OUTPUT)]

# Fill
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# wires that are already routed. Each Vt needs its own fillers, since the
# placer fills a gap beside a cell from that cell's library.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Final checks
check_antennas -report_file $reports/antennas.rpt
check_supply_nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "finish: $unrouted signal nets without wire"
}

# Database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT)
write_def $base.def
write_verilog -remove_cells {TAPCELL* FILLER*} $base.v

# Parasitics, read back for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $base.spef
}

report_clock_latency > $reports/clock_latency.rpt
report_clock_skew > $reports/clock_skew.rpt
write_stage_metrics [dict create \
  insertion_delay_slow_ps [format %.1f [mean_clock_arrival clk slow]] \
  insertion_delay_fast_ps [format %.1f [mean_clock_arrival clk fast]]]

save_layout_image $reports/[file tail $base].png
