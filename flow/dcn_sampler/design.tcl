# Window banks (typical Liberty only, read into both corners)
set macro_lefs [list $platform/lef/fakeram7_256x32.lef]
set macro_libs [dict create \
  slow [list $platform/lib/NLDM/fakeram7_256x32.lib] \
  fast [list $platform/lib/NLDM/fakeram7_256x32.lib]]

# Partition routing layers, and the target density of global placement.
# Signals and the clock end at M5, and M6 carries only the power straps, which
# the abstract gives as pins: its obstruction of M6 is taken out, so that the
# top can route east and west across the partition on M6. With M6 blocked, the
# top's global route kept 34 overflowed edges and read -4,422 ps on its wire;
# without that obstruction (a trial) it had none and read -527 ps (runs
# top-groute-4 and top-groute-5). The partition had put 548 um of its 231 mm
# of wire on M6 (run signoff-sampler-3).
set signal_layers M2-M5
set clock_layers M4-M5
set abstract_open_layers {M6}
set place_density 0.62
set place_modes {-timing_driven -routability_driven}
