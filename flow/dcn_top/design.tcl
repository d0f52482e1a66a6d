# Top macros and the partition's views: the early ones from its placed
# database, or the hand-off views that the back-end stages name
set partition_views build/dcn_sampler/abstract
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
  set partition_views $::env(FLOW_PARTITION_VIEWS)
}
set macro_lefs [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_128x64.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $partition_views/dcn_sampler.lef]

set memory_libs [list \
  $platform/lib/NLDM/fakeram_256x128.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib]
set macro_libs [dict create \
  slow [concat $memory_libs $partition_views/dcn_sampler_SS.lib] \
  fast [concat $memory_libs $partition_views/dcn_sampler_FF.lib]]

# Top routing layers (M8 and M9 carry power), and the target density of
# global placement. The placer's congestion estimate spreads each net over its
# bounding box, which at the top covers partitions with no capacity below M7,
# so it reads most of the top as overflowing. The top is placed for timing
# alone, and its bands are judged at global routing.
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set place_modes {-timing_driven}

# The platform gives M8 and M9 no resistance, which stops any analysis of the
# top's grid. These are the values of the extraction rules.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Outline, in um
# The four partitions stand in one row with 12 um channels between them. The
# west column takes the stream intake, the offset head with its three macros,
# the sequencer and weight macros 0 and 1: two macro widths, a lane of logic
# and the channel to partition 0. The east column takes weight macros 2 and 3,
# the partial adder, the requantizer and the output buffer: one macro width, a
# wider lane and the channel to partition 3. The south band carries the taps,
# window beats and weights to the partitions, the north band the partials.
# The west column gives 1.2 um to the east one, so that the die's south-edge
# midpoint, where clk stands, falls in the channel between partitions 1 and 2.
# With partition 1's corner 0.25 um past it, the gcells above the clock and
# scan pins had no capacity and the global route overflowed (run top-groute-1).
set channel 12.0
set west_column 54.8
set east_column 45.2
set south_band 20.0
set north_band 14.0
