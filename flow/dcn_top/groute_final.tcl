# Top global route of the repaired netlist, with resistance-aware layer
# assignment, whose guides the detailed route follows
#
# The repair stage's incremental reroutes of the nets that it changes do not
# assign their layers by resistance, and its own route did not either before
# run top-rebuild-5. Without it long nets stay on M2 and M3, whose
# resistance per um is several times that of M5 to M7: on the repaired top
# of run top-rebuild-1 a full route from scratch read -249.5 ps at the slow
# corner, the worst path a 120 um M2/M3 net of the register file's write
# data into an offset weight SRAM (365 ps in the BUFx5 behind it). The same
# netlist routed with -resistance_aware, which moves the worst tenth of the
# nets by slack onto the upper layers, read -71.4 ps and a total of
# -1,181 ps for -7,697 ps (run top-groute-19). Nothing is repaired here: the
# route starts from this wire, and the top's ECO repairs on the extracted
# one.
# The critical nets are picked by their slack on the placement estimate,
# before this route. With the worst tenth picked, the repaired top of run
# top-rebuild-6 read -191.9 ps: its worst path, from the partial adder's
# pass_multiplier[61] into the requantizer, runs through a 98 um net of
# 10 loads (net10970, behind a BUFx3) that was not among them and lay on
# M2 and M3 only (251 um of guides), while M5 to M7 were at most 22% used.
# The worst three tenths are picked instead.
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/stages/stage_reports.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set started [clock seconds]

# As in the repair stage: the clock nets' non-default rules off (run
# top-groute-3) and 30 passes against overflow (run top-groute-7)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set critical_percent 30
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -allow_congestion \
  -congestion_iterations 30 -resistance_aware -critical_nets_percentage $critical_percent -verbose]
estimate_parasitics -global_routing
report_clock_latency > $reports/clock_latency.rpt

# Overflow is the last figure of the congestion table's total line
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "groute final: no congestion total in the log"
}
puts "groute final: overflow $overflow, [expr {[clock seconds] - $started}] s"
write_stage_metrics [dict create overflow $overflow critical_nets_percent $critical_percent \
  runtime_s [expr {[clock seconds] - $started}]]
write_db $::env(FLOW_OUTPUT)
