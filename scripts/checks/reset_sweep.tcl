# Netlist and SDF of the top for the reset sweep
set ::clock_tree_built 1
source flow/common/load.tcl

# Nets named after an instance
# OpenSTA reads a SPEF node of such a net as a pin of the instance and drops
# it, so the net is renamed here as in the SPEF copy that the sweep wrote.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name $name$::env(SWEEP_NET_SUFFIX)
  if {[$block findNet $new_name] ne "NULL"} {
    error "reset_sweep: net $new_name exists already"
  }
  $net rename $new_name
  incr renamed
}
puts "reset_sweep: $renamed nets renamed"

# Parasitics
if {$::env(SWEEP_SPEF) ne ""} {
  read_spef $::env(SWEEP_SPEF)
  puts "reset_sweep: parasitics from $::env(SWEEP_SPEF)"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  puts "reset_sweep: parasitics estimated from placement"
}

# Netlist
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SWEEP_NETLIST)
puts "reset_sweep: netlist written to $::env(SWEEP_NETLIST)"

# Delays, one file a corner
foreach {corner sdf} $::env(SWEEP_SDF) {
  write_sdf -corner $corner -divider / -no_timestamp $sdf
  puts "reset_sweep: $corner SDF written to $sdf"
}
