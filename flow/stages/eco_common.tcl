# Procedures that both ECO stages use

# Parasitics extracted from the routed wire, written under a name and read
# back for every corner
proc read_extracted {name} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $reports/$name.spef
  }
}

# Master, place and orientation of a cell
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The state of every cell, by name
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}
