# Sign-off of the top after the late kit update: the ECO's database
# (eco/eco.mk) against the same locked limits, on the updated kit
include = "signoff/dcn_top.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is clk divided by two with aligned edges, and the SDC times the AXI4-Lite handshake
# between the two as synchronous paths
related_clocks = [["clk", "cfg_clk"]]

# The updated platform copy (make kit-platform), the frozen database that make
# still builds from the frozen RTL and scripts, and the views of the ECO'd
# partition, which stand in all four placements
[vars]
kit = "build/kit_update/flow/platforms/asap7"
frozen = "build/dcn_top/final/dcn_top.odb"
eco = "build/dcn_top_eco/final"
views = "build/dcn_sampler_eco/views"
partition = "build/dcn_sampler_eco/final"

[files]
synth = "build/dcn_top/synth/dcn_top.v"
odb = "$eco/dcn_top.odb"
gds = "$eco/dcn_top.gds"

# The ECO resizes cells, swaps flavours and adds buffers, and legalisation
# moves only the cells that it resized or added, so placement is not kept.
# The clock tree is not kept either: its far-sink buffers move beside the
# tree, with their input one level up (eco/eco_procs.tcl).
# It stops by itself if a macro, a partition or a pin moved.
[frozen]
start = "$frozen"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

# Updated kit: its Liberty, in which every banned cell is dont_use, and its
# extraction rules with the higher wire capacitance, at every corner. No banned
# cell may remain in the final netlist, which the own check check-final-cells
# proves on this run's layout.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

[[mode]]
name = "func"
sdc = ["constraints/dcn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcn_top.shift.sdc"]

# Flip-chip bumps: each rail on a 40 um grid, the two rails staggered by 10 um east-west and
# 20 um north-south. Each line is one bump, fed at three points 6 um apart along the M9 strap
# under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 16.08, 14.0], ["M9", 16.08, 20.0], ["M9", 16.08, 26.0],
  ["M9", 56.08, 14.0], ["M9", 56.08, 20.0], ["M9", 56.08, 26.0],
  ["M9", 96.08, 14.0], ["M9", 96.08, 20.0], ["M9", 96.08, 26.0],
  ["M9", 136.08, 14.0], ["M9", 136.08, 20.0], ["M9", 136.08, 26.0],
  ["M9", 176.08, 14.0], ["M9", 176.08, 20.0], ["M9", 176.08, 26.0],
  ["M9", 216.08, 14.0], ["M9", 216.08, 20.0], ["M9", 216.08, 26.0],
  ["M9", 256.08, 14.0], ["M9", 256.08, 20.0], ["M9", 256.08, 26.0],
  ["M9", 296.08, 14.0], ["M9", 296.08, 20.0], ["M9", 296.08, 26.0],
  ["M9", 336.08, 14.0], ["M9", 336.08, 20.0], ["M9", 336.08, 26.0],
  ["M9", 376.08, 14.0], ["M9", 376.08, 20.0], ["M9", 376.08, 26.0],
  ["M9", 416.08, 14.0], ["M9", 416.08, 20.0], ["M9", 416.08, 26.0],
  ["M9", 456.08, 14.0], ["M9", 456.08, 20.0], ["M9", 456.08, 26.0],
  ["M9", 16.08, 54.0], ["M9", 16.08, 60.0], ["M9", 16.08, 66.0],
  ["M9", 56.08, 54.0], ["M9", 56.08, 60.0], ["M9", 56.08, 66.0],
  ["M9", 96.08, 54.0], ["M9", 96.08, 60.0], ["M9", 96.08, 66.0],
  ["M9", 136.08, 54.0], ["M9", 136.08, 60.0], ["M9", 136.08, 66.0],
  ["M9", 176.08, 54.0], ["M9", 176.08, 60.0], ["M9", 176.08, 66.0],
  ["M9", 216.08, 54.0], ["M9", 216.08, 60.0], ["M9", 216.08, 66.0],
  ["M9", 256.08, 54.0], ["M9", 256.08, 60.0], ["M9", 256.08, 66.0],
  ["M9", 296.08, 54.0], ["M9", 296.08, 60.0], ["M9", 296.08, 66.0],
  ["M9", 336.08, 54.0], ["M9", 336.08, 60.0], ["M9", 336.08, 66.0],
  ["M9", 376.08, 54.0], ["M9", 376.08, 60.0], ["M9", 376.08, 66.0],
  ["M9", 416.08, 54.0], ["M9", 416.08, 60.0], ["M9", 416.08, 66.0],
  ["M9", 456.08, 54.0], ["M9", 456.08, 60.0], ["M9", 456.08, 66.0],
  ["M9", 16.08, 94.0], ["M9", 16.08, 100.0], ["M9", 16.08, 106.0],
  ["M9", 56.08, 94.0], ["M9", 56.08, 100.0], ["M9", 56.08, 106.0],
  ["M9", 96.08, 94.0], ["M9", 96.08, 100.0], ["M9", 96.08, 106.0],
  ["M9", 136.08, 94.0], ["M9", 136.08, 100.0], ["M9", 136.08, 106.0],
  ["M9", 176.08, 94.0], ["M9", 176.08, 100.0], ["M9", 176.08, 106.0],
  ["M9", 216.08, 94.0], ["M9", 216.08, 100.0], ["M9", 216.08, 106.0],
  ["M9", 256.08, 94.0], ["M9", 256.08, 100.0], ["M9", 256.08, 106.0],
  ["M9", 296.08, 94.0], ["M9", 296.08, 100.0], ["M9", 296.08, 106.0],
  ["M9", 336.08, 94.0], ["M9", 336.08, 100.0], ["M9", 336.08, 106.0],
  ["M9", 376.08, 94.0], ["M9", 376.08, 100.0], ["M9", 376.08, 106.0],
  ["M9", 416.08, 94.0], ["M9", 416.08, 100.0], ["M9", 416.08, 106.0],
  ["M9", 456.08, 94.0], ["M9", 456.08, 100.0], ["M9", 456.08, 106.0],
  ["M9", 16.08, 134.0], ["M9", 16.08, 140.0], ["M9", 16.08, 146.0],
  ["M9", 56.08, 134.0], ["M9", 56.08, 140.0], ["M9", 56.08, 146.0],
  ["M9", 96.08, 134.0], ["M9", 96.08, 140.0], ["M9", 96.08, 146.0],
  ["M9", 136.08, 134.0], ["M9", 136.08, 140.0], ["M9", 136.08, 146.0],
  ["M9", 176.08, 134.0], ["M9", 176.08, 140.0], ["M9", 176.08, 146.0],
  ["M9", 216.08, 134.0], ["M9", 216.08, 140.0], ["M9", 216.08, 146.0],
  ["M9", 256.08, 134.0], ["M9", 256.08, 140.0], ["M9", 256.08, 146.0],
  ["M9", 296.08, 134.0], ["M9", 296.08, 140.0], ["M9", 296.08, 146.0],
  ["M9", 336.08, 134.0], ["M9", 336.08, 140.0], ["M9", 336.08, 146.0],
  ["M9", 376.08, 134.0], ["M9", 376.08, 140.0], ["M9", 376.08, 146.0],
  ["M9", 416.08, 134.0], ["M9", 416.08, 140.0], ["M9", 416.08, 146.0],
  ["M9", 456.08, 134.0], ["M9", 456.08, 140.0], ["M9", 456.08, 146.0],
  ["M9", 16.08, 174.0], ["M9", 16.08, 180.0], ["M9", 16.08, 186.0],
  ["M9", 56.08, 174.0], ["M9", 56.08, 180.0], ["M9", 56.08, 186.0],
  ["M9", 96.08, 174.0], ["M9", 96.08, 180.0], ["M9", 96.08, 186.0],
  ["M9", 136.08, 174.0], ["M9", 136.08, 180.0], ["M9", 136.08, 186.0],
  ["M9", 176.08, 174.0], ["M9", 176.08, 180.0], ["M9", 176.08, 186.0],
  ["M9", 216.08, 174.0], ["M9", 216.08, 180.0], ["M9", 216.08, 186.0],
  ["M9", 256.08, 174.0], ["M9", 256.08, 180.0], ["M9", 256.08, 186.0],
  ["M9", 296.08, 174.0], ["M9", 296.08, 180.0], ["M9", 296.08, 186.0],
  ["M9", 336.08, 174.0], ["M9", 336.08, 180.0], ["M9", 336.08, 186.0],
  ["M9", 376.08, 174.0], ["M9", 376.08, 180.0], ["M9", 376.08, 186.0],
  ["M9", 416.08, 174.0], ["M9", 416.08, 180.0], ["M9", 416.08, 186.0],
  ["M9", 456.08, 174.0], ["M9", 456.08, 180.0], ["M9", 456.08, 186.0],
]
sources.VSS = [
  ["M9", 6.08, 34.0], ["M9", 6.08, 40.0], ["M9", 6.08, 46.0],
  ["M9", 46.08, 34.0], ["M9", 46.08, 40.0], ["M9", 46.08, 46.0],
  ["M9", 86.08, 34.0], ["M9", 86.08, 40.0], ["M9", 86.08, 46.0],
  ["M9", 126.08, 34.0], ["M9", 126.08, 40.0], ["M9", 126.08, 46.0],
  ["M9", 166.08, 34.0], ["M9", 166.08, 40.0], ["M9", 166.08, 46.0],
  ["M9", 206.08, 34.0], ["M9", 206.08, 40.0], ["M9", 206.08, 46.0],
  ["M9", 246.08, 34.0], ["M9", 246.08, 40.0], ["M9", 246.08, 46.0],
  ["M9", 286.08, 34.0], ["M9", 286.08, 40.0], ["M9", 286.08, 46.0],
  ["M9", 326.08, 34.0], ["M9", 326.08, 40.0], ["M9", 326.08, 46.0],
  ["M9", 366.08, 34.0], ["M9", 366.08, 40.0], ["M9", 366.08, 46.0],
  ["M9", 406.08, 34.0], ["M9", 406.08, 40.0], ["M9", 406.08, 46.0],
  ["M9", 446.08, 34.0], ["M9", 446.08, 40.0], ["M9", 446.08, 46.0],
  ["M9", 6.08, 74.0], ["M9", 6.08, 80.0], ["M9", 6.08, 86.0],
  ["M9", 46.08, 74.0], ["M9", 46.08, 80.0], ["M9", 46.08, 86.0],
  ["M9", 86.08, 74.0], ["M9", 86.08, 80.0], ["M9", 86.08, 86.0],
  ["M9", 126.08, 74.0], ["M9", 126.08, 80.0], ["M9", 126.08, 86.0],
  ["M9", 166.08, 74.0], ["M9", 166.08, 80.0], ["M9", 166.08, 86.0],
  ["M9", 206.08, 74.0], ["M9", 206.08, 80.0], ["M9", 206.08, 86.0],
  ["M9", 246.08, 74.0], ["M9", 246.08, 80.0], ["M9", 246.08, 86.0],
  ["M9", 286.08, 74.0], ["M9", 286.08, 80.0], ["M9", 286.08, 86.0],
  ["M9", 326.08, 74.0], ["M9", 326.08, 80.0], ["M9", 326.08, 86.0],
  ["M9", 366.08, 74.0], ["M9", 366.08, 80.0], ["M9", 366.08, 86.0],
  ["M9", 406.08, 74.0], ["M9", 406.08, 80.0], ["M9", 406.08, 86.0],
  ["M9", 446.08, 74.0], ["M9", 446.08, 80.0], ["M9", 446.08, 86.0],
  ["M9", 6.08, 114.0], ["M9", 6.08, 120.0], ["M9", 6.08, 126.0],
  ["M9", 46.08, 114.0], ["M9", 46.08, 120.0], ["M9", 46.08, 126.0],
  ["M9", 86.08, 114.0], ["M9", 86.08, 120.0], ["M9", 86.08, 126.0],
  ["M9", 126.08, 114.0], ["M9", 126.08, 120.0], ["M9", 126.08, 126.0],
  ["M9", 166.08, 114.0], ["M9", 166.08, 120.0], ["M9", 166.08, 126.0],
  ["M9", 206.08, 114.0], ["M9", 206.08, 120.0], ["M9", 206.08, 126.0],
  ["M9", 246.08, 114.0], ["M9", 246.08, 120.0], ["M9", 246.08, 126.0],
  ["M9", 286.08, 114.0], ["M9", 286.08, 120.0], ["M9", 286.08, 126.0],
  ["M9", 326.08, 114.0], ["M9", 326.08, 120.0], ["M9", 326.08, 126.0],
  ["M9", 366.08, 114.0], ["M9", 366.08, 120.0], ["M9", 366.08, 126.0],
  ["M9", 406.08, 114.0], ["M9", 406.08, 120.0], ["M9", 406.08, 126.0],
  ["M9", 446.08, 114.0], ["M9", 446.08, 120.0], ["M9", 446.08, 126.0],
  ["M9", 6.08, 154.0], ["M9", 6.08, 160.0], ["M9", 6.08, 166.0],
  ["M9", 46.08, 154.0], ["M9", 46.08, 160.0], ["M9", 46.08, 166.0],
  ["M9", 86.08, 154.0], ["M9", 86.08, 160.0], ["M9", 86.08, 166.0],
  ["M9", 126.08, 154.0], ["M9", 126.08, 160.0], ["M9", 126.08, 166.0],
  ["M9", 166.08, 154.0], ["M9", 166.08, 160.0], ["M9", 166.08, 166.0],
  ["M9", 206.08, 154.0], ["M9", 206.08, 160.0], ["M9", 206.08, 166.0],
  ["M9", 246.08, 154.0], ["M9", 246.08, 160.0], ["M9", 246.08, 166.0],
  ["M9", 286.08, 154.0], ["M9", 286.08, 160.0], ["M9", 286.08, 166.0],
  ["M9", 326.08, 154.0], ["M9", 326.08, 160.0], ["M9", 326.08, 166.0],
  ["M9", 366.08, 154.0], ["M9", 366.08, 160.0], ["M9", 366.08, 166.0],
  ["M9", 406.08, 154.0], ["M9", 406.08, 160.0], ["M9", 406.08, 166.0],
  ["M9", 446.08, 154.0], ["M9", 446.08, 160.0], ["M9", 446.08, 166.0],
  ["M9", 6.08, 194.0], ["M9", 6.08, 200.0], ["M9", 6.08, 206.0],
  ["M9", 46.08, 194.0], ["M9", 46.08, 200.0], ["M9", 46.08, 206.0],
  ["M9", 86.08, 194.0], ["M9", 86.08, 200.0], ["M9", 86.08, 206.0],
  ["M9", 126.08, 194.0], ["M9", 126.08, 200.0], ["M9", 126.08, 206.0],
  ["M9", 166.08, 194.0], ["M9", 166.08, 200.0], ["M9", 166.08, 206.0],
  ["M9", 206.08, 194.0], ["M9", 206.08, 200.0], ["M9", 206.08, 206.0],
  ["M9", 246.08, 194.0], ["M9", 246.08, 200.0], ["M9", 246.08, 206.0],
  ["M9", 286.08, 194.0], ["M9", 286.08, 200.0], ["M9", 286.08, 206.0],
  ["M9", 326.08, 194.0], ["M9", 326.08, 200.0], ["M9", 326.08, 206.0],
  ["M9", 366.08, 194.0], ["M9", 366.08, 200.0], ["M9", 366.08, 206.0],
  ["M9", 406.08, 194.0], ["M9", 406.08, 200.0], ["M9", 406.08, 206.0],
  ["M9", 446.08, 194.0], ["M9", 446.08, 200.0], ["M9", 446.08, 206.0],
]

# Scan data in functional mode, at the shift mode's share of the clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Port resets, each into its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the port, asserted at once and released through two DFFASRHQN stages"

# In shift the port resets pass around the synchronizers to every register
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester controls the reset directly"

# Lockup latches of the scan chains, added by the flow's stitch
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the scan stitch puts a DLL lockup latch wherever two neighbours in a chain hang on different clock branches, and ahead of each partition's scan input; each passes only scan data"

# AXI4-Lite response bit 0 and address bits 1:0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and memory lanes are 32-bit words, and bits 1:0 of an address are ignored"

# Scan flops, chains and their ports are built by the flow after synthesis. The chains enter
# the partitions through their scan inputs, which the synthesised top ties low; they are held
# at 0 for the comparison, since inside a partition they reach only scan flops' SI pins
# (check-scan-only-paths), which scan_enable = 0 leaves unread.
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0, "u_sampler_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains with lockup latches after synthesis, and the RTL ties scan_out low"

# Sampler partition after its ECO, hardened and placed four times
[[macro]]
name = "dcn_sampler"
lef = "$views/dcn_sampler.lef"
gds = "$partition/dcn_sampler.gds"
lib = { slow = "$views/dcn_sampler_SS.lib", typical = "$views/dcn_sampler_TT.lib", fast = "$views/dcn_sampler_FF.lib" }
report = "build/signoff-eco/dcn_sampler/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
