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

# Flip-chip bumps: each rail on a 40 um grid, the VSS pads in the middle of the VDD pads'
# squares. Each 16 um pad feeds every M9 strap of its rail under it at three points 6 um apart.
[power]
# bump map begin: made by scripts/power/bump_map.tcl (make bump-map) from the top's grid, 72 VDD and 55 VSS pads
sources.VDD = [
  ["M9", 11.580, 8.345],
  ["M9", 11.580, 14.345],
  ["M9", 11.580, 20.345],
  ["M9", 5.580, 8.345],
  ["M9", 5.580, 14.345],
  ["M9", 5.580, 20.345],
  ["M9", 53.580, 8.345],
  ["M9", 53.580, 14.345],
  ["M9", 53.580, 20.345],
  ["M9", 47.580, 8.345],
  ["M9", 47.580, 14.345],
  ["M9", 47.580, 20.345],
  ["M9", 41.580, 8.345],
  ["M9", 41.580, 14.345],
  ["M9", 41.580, 20.345],
  ["M9", 95.580, 8.345],
  ["M9", 95.580, 14.345],
  ["M9", 95.580, 20.345],
  ["M9", 89.580, 8.345],
  ["M9", 89.580, 14.345],
  ["M9", 89.580, 20.345],
  ["M9", 83.580, 8.345],
  ["M9", 83.580, 14.345],
  ["M9", 83.580, 20.345],
  ["M9", 131.580, 8.345],
  ["M9", 131.580, 14.345],
  ["M9", 131.580, 20.345],
  ["M9", 125.580, 8.345],
  ["M9", 125.580, 14.345],
  ["M9", 125.580, 20.345],
  ["M9", 173.580, 8.345],
  ["M9", 173.580, 14.345],
  ["M9", 173.580, 20.345],
  ["M9", 167.580, 8.345],
  ["M9", 167.580, 14.345],
  ["M9", 167.580, 20.345],
  ["M9", 161.580, 8.345],
  ["M9", 161.580, 14.345],
  ["M9", 161.580, 20.345],
  ["M9", 215.580, 8.345],
  ["M9", 215.580, 14.345],
  ["M9", 215.580, 20.345],
  ["M9", 209.580, 8.345],
  ["M9", 209.580, 14.345],
  ["M9", 209.580, 20.345],
  ["M9", 203.580, 8.345],
  ["M9", 203.580, 14.345],
  ["M9", 203.580, 20.345],
  ["M9", 251.580, 8.345],
  ["M9", 251.580, 14.345],
  ["M9", 251.580, 20.345],
  ["M9", 245.580, 8.345],
  ["M9", 245.580, 14.345],
  ["M9", 245.580, 20.345],
  ["M9", 293.580, 8.345],
  ["M9", 293.580, 14.345],
  ["M9", 293.580, 20.345],
  ["M9", 287.580, 8.345],
  ["M9", 287.580, 14.345],
  ["M9", 287.580, 20.345],
  ["M9", 281.580, 8.345],
  ["M9", 281.580, 14.345],
  ["M9", 281.580, 20.345],
  ["M9", 335.580, 8.345],
  ["M9", 335.580, 14.345],
  ["M9", 335.580, 20.345],
  ["M9", 329.580, 8.345],
  ["M9", 329.580, 14.345],
  ["M9", 329.580, 20.345],
  ["M9", 323.580, 8.345],
  ["M9", 323.580, 14.345],
  ["M9", 323.580, 20.345],
  ["M9", 371.580, 8.345],
  ["M9", 371.580, 14.345],
  ["M9", 371.580, 20.345],
  ["M9", 365.580, 8.345],
  ["M9", 365.580, 14.345],
  ["M9", 365.580, 20.345],
  ["M9", 413.580, 8.345],
  ["M9", 413.580, 14.345],
  ["M9", 413.580, 20.345],
  ["M9", 407.580, 8.345],
  ["M9", 407.580, 14.345],
  ["M9", 407.580, 20.345],
  ["M9", 401.580, 8.345],
  ["M9", 401.580, 14.345],
  ["M9", 401.580, 20.345],
  ["M9", 455.580, 8.345],
  ["M9", 455.580, 14.345],
  ["M9", 455.580, 20.345],
  ["M9", 449.580, 8.345],
  ["M9", 449.580, 14.345],
  ["M9", 449.580, 20.345],
  ["M9", 443.580, 8.345],
  ["M9", 443.580, 14.345],
  ["M9", 443.580, 20.345],
  ["M9", 11.580, 48.345],
  ["M9", 11.580, 54.345],
  ["M9", 11.580, 60.345],
  ["M9", 5.580, 48.345],
  ["M9", 5.580, 54.345],
  ["M9", 5.580, 60.345],
  ["M9", 53.580, 48.345],
  ["M9", 53.580, 54.345],
  ["M9", 53.580, 60.345],
  ["M9", 47.580, 48.345],
  ["M9", 47.580, 54.345],
  ["M9", 47.580, 60.345],
  ["M9", 41.580, 48.345],
  ["M9", 41.580, 54.345],
  ["M9", 41.580, 60.345],
  ["M9", 95.580, 48.345],
  ["M9", 95.580, 54.345],
  ["M9", 95.580, 60.345],
  ["M9", 89.580, 48.345],
  ["M9", 89.580, 54.345],
  ["M9", 89.580, 60.345],
  ["M9", 83.580, 48.345],
  ["M9", 83.580, 54.345],
  ["M9", 83.580, 60.345],
  ["M9", 131.580, 48.345],
  ["M9", 131.580, 54.345],
  ["M9", 131.580, 60.345],
  ["M9", 125.580, 48.345],
  ["M9", 125.580, 54.345],
  ["M9", 125.580, 60.345],
  ["M9", 173.580, 48.345],
  ["M9", 173.580, 54.345],
  ["M9", 173.580, 60.345],
  ["M9", 167.580, 48.345],
  ["M9", 167.580, 54.345],
  ["M9", 167.580, 60.345],
  ["M9", 161.580, 48.345],
  ["M9", 161.580, 54.345],
  ["M9", 161.580, 60.345],
  ["M9", 215.580, 48.345],
  ["M9", 215.580, 54.345],
  ["M9", 215.580, 60.345],
  ["M9", 209.580, 48.345],
  ["M9", 209.580, 54.345],
  ["M9", 209.580, 60.345],
  ["M9", 203.580, 48.345],
  ["M9", 203.580, 54.345],
  ["M9", 203.580, 60.345],
  ["M9", 251.580, 48.345],
  ["M9", 251.580, 54.345],
  ["M9", 251.580, 60.345],
  ["M9", 245.580, 48.345],
  ["M9", 245.580, 54.345],
  ["M9", 245.580, 60.345],
  ["M9", 293.580, 48.345],
  ["M9", 293.580, 54.345],
  ["M9", 293.580, 60.345],
  ["M9", 287.580, 48.345],
  ["M9", 287.580, 54.345],
  ["M9", 287.580, 60.345],
  ["M9", 281.580, 48.345],
  ["M9", 281.580, 54.345],
  ["M9", 281.580, 60.345],
  ["M9", 335.580, 48.345],
  ["M9", 335.580, 54.345],
  ["M9", 335.580, 60.345],
  ["M9", 329.580, 48.345],
  ["M9", 329.580, 54.345],
  ["M9", 329.580, 60.345],
  ["M9", 323.580, 48.345],
  ["M9", 323.580, 54.345],
  ["M9", 323.580, 60.345],
  ["M9", 371.580, 48.345],
  ["M9", 371.580, 54.345],
  ["M9", 371.580, 60.345],
  ["M9", 365.580, 48.345],
  ["M9", 365.580, 54.345],
  ["M9", 365.580, 60.345],
  ["M9", 413.580, 48.345],
  ["M9", 413.580, 54.345],
  ["M9", 413.580, 60.345],
  ["M9", 407.580, 48.345],
  ["M9", 407.580, 54.345],
  ["M9", 407.580, 60.345],
  ["M9", 401.580, 48.345],
  ["M9", 401.580, 54.345],
  ["M9", 401.580, 60.345],
  ["M9", 455.580, 48.345],
  ["M9", 455.580, 54.345],
  ["M9", 455.580, 60.345],
  ["M9", 449.580, 48.345],
  ["M9", 449.580, 54.345],
  ["M9", 449.580, 60.345],
  ["M9", 443.580, 48.345],
  ["M9", 443.580, 54.345],
  ["M9", 443.580, 60.345],
  ["M9", 11.580, 88.345],
  ["M9", 11.580, 94.345],
  ["M9", 11.580, 100.345],
  ["M9", 5.580, 88.345],
  ["M9", 5.580, 94.345],
  ["M9", 5.580, 100.345],
  ["M9", 53.580, 88.345],
  ["M9", 53.580, 94.345],
  ["M9", 53.580, 100.345],
  ["M9", 47.580, 88.345],
  ["M9", 47.580, 94.345],
  ["M9", 47.580, 100.345],
  ["M9", 41.580, 88.345],
  ["M9", 41.580, 94.345],
  ["M9", 41.580, 100.345],
  ["M9", 95.580, 88.345],
  ["M9", 95.580, 94.345],
  ["M9", 95.580, 100.345],
  ["M9", 89.580, 88.345],
  ["M9", 89.580, 94.345],
  ["M9", 89.580, 100.345],
  ["M9", 83.580, 88.345],
  ["M9", 83.580, 94.345],
  ["M9", 83.580, 100.345],
  ["M9", 131.580, 88.345],
  ["M9", 131.580, 94.345],
  ["M9", 131.580, 100.345],
  ["M9", 125.580, 88.345],
  ["M9", 125.580, 94.345],
  ["M9", 125.580, 100.345],
  ["M9", 173.580, 88.345],
  ["M9", 173.580, 94.345],
  ["M9", 173.580, 100.345],
  ["M9", 167.580, 88.345],
  ["M9", 167.580, 94.345],
  ["M9", 167.580, 100.345],
  ["M9", 161.580, 88.345],
  ["M9", 161.580, 94.345],
  ["M9", 161.580, 100.345],
  ["M9", 215.580, 88.345],
  ["M9", 215.580, 94.345],
  ["M9", 215.580, 100.345],
  ["M9", 209.580, 88.345],
  ["M9", 209.580, 94.345],
  ["M9", 209.580, 100.345],
  ["M9", 203.580, 88.345],
  ["M9", 203.580, 94.345],
  ["M9", 203.580, 100.345],
  ["M9", 251.580, 88.345],
  ["M9", 251.580, 94.345],
  ["M9", 251.580, 100.345],
  ["M9", 245.580, 88.345],
  ["M9", 245.580, 94.345],
  ["M9", 245.580, 100.345],
  ["M9", 293.580, 88.345],
  ["M9", 293.580, 94.345],
  ["M9", 293.580, 100.345],
  ["M9", 287.580, 88.345],
  ["M9", 287.580, 94.345],
  ["M9", 287.580, 100.345],
  ["M9", 281.580, 88.345],
  ["M9", 281.580, 94.345],
  ["M9", 281.580, 100.345],
  ["M9", 335.580, 88.345],
  ["M9", 335.580, 94.345],
  ["M9", 335.580, 100.345],
  ["M9", 329.580, 88.345],
  ["M9", 329.580, 94.345],
  ["M9", 329.580, 100.345],
  ["M9", 323.580, 88.345],
  ["M9", 323.580, 94.345],
  ["M9", 323.580, 100.345],
  ["M9", 371.580, 88.345],
  ["M9", 371.580, 94.345],
  ["M9", 371.580, 100.345],
  ["M9", 365.580, 88.345],
  ["M9", 365.580, 94.345],
  ["M9", 365.580, 100.345],
  ["M9", 413.580, 88.345],
  ["M9", 413.580, 94.345],
  ["M9", 413.580, 100.345],
  ["M9", 407.580, 88.345],
  ["M9", 407.580, 94.345],
  ["M9", 407.580, 100.345],
  ["M9", 401.580, 88.345],
  ["M9", 401.580, 94.345],
  ["M9", 401.580, 100.345],
  ["M9", 455.580, 88.345],
  ["M9", 455.580, 94.345],
  ["M9", 455.580, 100.345],
  ["M9", 449.580, 88.345],
  ["M9", 449.580, 94.345],
  ["M9", 449.580, 100.345],
  ["M9", 443.580, 88.345],
  ["M9", 443.580, 94.345],
  ["M9", 443.580, 100.345],
  ["M9", 11.580, 128.345],
  ["M9", 11.580, 134.345],
  ["M9", 11.580, 140.345],
  ["M9", 5.580, 128.345],
  ["M9", 5.580, 134.345],
  ["M9", 5.580, 140.345],
  ["M9", 53.580, 128.345],
  ["M9", 53.580, 134.345],
  ["M9", 53.580, 140.345],
  ["M9", 47.580, 128.345],
  ["M9", 47.580, 134.345],
  ["M9", 47.580, 140.345],
  ["M9", 41.580, 128.345],
  ["M9", 41.580, 134.345],
  ["M9", 41.580, 140.345],
  ["M9", 95.580, 128.345],
  ["M9", 95.580, 134.345],
  ["M9", 95.580, 140.345],
  ["M9", 89.580, 128.345],
  ["M9", 89.580, 134.345],
  ["M9", 89.580, 140.345],
  ["M9", 83.580, 128.345],
  ["M9", 83.580, 134.345],
  ["M9", 83.580, 140.345],
  ["M9", 131.580, 128.345],
  ["M9", 131.580, 134.345],
  ["M9", 131.580, 140.345],
  ["M9", 125.580, 128.345],
  ["M9", 125.580, 134.345],
  ["M9", 125.580, 140.345],
  ["M9", 173.580, 128.345],
  ["M9", 173.580, 134.345],
  ["M9", 173.580, 140.345],
  ["M9", 167.580, 128.345],
  ["M9", 167.580, 134.345],
  ["M9", 167.580, 140.345],
  ["M9", 161.580, 128.345],
  ["M9", 161.580, 134.345],
  ["M9", 161.580, 140.345],
  ["M9", 215.580, 128.345],
  ["M9", 215.580, 134.345],
  ["M9", 215.580, 140.345],
  ["M9", 209.580, 128.345],
  ["M9", 209.580, 134.345],
  ["M9", 209.580, 140.345],
  ["M9", 203.580, 128.345],
  ["M9", 203.580, 134.345],
  ["M9", 203.580, 140.345],
  ["M9", 251.580, 128.345],
  ["M9", 251.580, 134.345],
  ["M9", 251.580, 140.345],
  ["M9", 245.580, 128.345],
  ["M9", 245.580, 134.345],
  ["M9", 245.580, 140.345],
  ["M9", 293.580, 128.345],
  ["M9", 293.580, 134.345],
  ["M9", 293.580, 140.345],
  ["M9", 287.580, 128.345],
  ["M9", 287.580, 134.345],
  ["M9", 287.580, 140.345],
  ["M9", 281.580, 128.345],
  ["M9", 281.580, 134.345],
  ["M9", 281.580, 140.345],
  ["M9", 335.580, 128.345],
  ["M9", 335.580, 134.345],
  ["M9", 335.580, 140.345],
  ["M9", 329.580, 128.345],
  ["M9", 329.580, 134.345],
  ["M9", 329.580, 140.345],
  ["M9", 323.580, 128.345],
  ["M9", 323.580, 134.345],
  ["M9", 323.580, 140.345],
  ["M9", 371.580, 128.345],
  ["M9", 371.580, 134.345],
  ["M9", 371.580, 140.345],
  ["M9", 365.580, 128.345],
  ["M9", 365.580, 134.345],
  ["M9", 365.580, 140.345],
  ["M9", 413.580, 128.345],
  ["M9", 413.580, 134.345],
  ["M9", 413.580, 140.345],
  ["M9", 407.580, 128.345],
  ["M9", 407.580, 134.345],
  ["M9", 407.580, 140.345],
  ["M9", 401.580, 128.345],
  ["M9", 401.580, 134.345],
  ["M9", 401.580, 140.345],
  ["M9", 455.580, 128.345],
  ["M9", 455.580, 134.345],
  ["M9", 455.580, 140.345],
  ["M9", 449.580, 128.345],
  ["M9", 449.580, 134.345],
  ["M9", 449.580, 140.345],
  ["M9", 443.580, 128.345],
  ["M9", 443.580, 134.345],
  ["M9", 443.580, 140.345],
  ["M9", 11.580, 168.345],
  ["M9", 11.580, 174.345],
  ["M9", 11.580, 180.345],
  ["M9", 5.580, 168.345],
  ["M9", 5.580, 174.345],
  ["M9", 5.580, 180.345],
  ["M9", 53.580, 168.345],
  ["M9", 53.580, 174.345],
  ["M9", 53.580, 180.345],
  ["M9", 47.580, 168.345],
  ["M9", 47.580, 174.345],
  ["M9", 47.580, 180.345],
  ["M9", 41.580, 168.345],
  ["M9", 41.580, 174.345],
  ["M9", 41.580, 180.345],
  ["M9", 95.580, 168.345],
  ["M9", 95.580, 174.345],
  ["M9", 95.580, 180.345],
  ["M9", 89.580, 168.345],
  ["M9", 89.580, 174.345],
  ["M9", 89.580, 180.345],
  ["M9", 83.580, 168.345],
  ["M9", 83.580, 174.345],
  ["M9", 83.580, 180.345],
  ["M9", 131.580, 168.345],
  ["M9", 131.580, 174.345],
  ["M9", 131.580, 180.345],
  ["M9", 125.580, 168.345],
  ["M9", 125.580, 174.345],
  ["M9", 125.580, 180.345],
  ["M9", 173.580, 168.345],
  ["M9", 173.580, 174.345],
  ["M9", 173.580, 180.345],
  ["M9", 167.580, 168.345],
  ["M9", 167.580, 174.345],
  ["M9", 167.580, 180.345],
  ["M9", 161.580, 168.345],
  ["M9", 161.580, 174.345],
  ["M9", 161.580, 180.345],
  ["M9", 215.580, 168.345],
  ["M9", 215.580, 174.345],
  ["M9", 215.580, 180.345],
  ["M9", 209.580, 168.345],
  ["M9", 209.580, 174.345],
  ["M9", 209.580, 180.345],
  ["M9", 203.580, 168.345],
  ["M9", 203.580, 174.345],
  ["M9", 203.580, 180.345],
  ["M9", 251.580, 168.345],
  ["M9", 251.580, 174.345],
  ["M9", 251.580, 180.345],
  ["M9", 245.580, 168.345],
  ["M9", 245.580, 174.345],
  ["M9", 245.580, 180.345],
  ["M9", 293.580, 168.345],
  ["M9", 293.580, 174.345],
  ["M9", 293.580, 180.345],
  ["M9", 287.580, 168.345],
  ["M9", 287.580, 174.345],
  ["M9", 287.580, 180.345],
  ["M9", 281.580, 168.345],
  ["M9", 281.580, 174.345],
  ["M9", 281.580, 180.345],
  ["M9", 335.580, 168.345],
  ["M9", 335.580, 174.345],
  ["M9", 335.580, 180.345],
  ["M9", 329.580, 168.345],
  ["M9", 329.580, 174.345],
  ["M9", 329.580, 180.345],
  ["M9", 323.580, 168.345],
  ["M9", 323.580, 174.345],
  ["M9", 323.580, 180.345],
  ["M9", 371.580, 168.345],
  ["M9", 371.580, 174.345],
  ["M9", 371.580, 180.345],
  ["M9", 365.580, 168.345],
  ["M9", 365.580, 174.345],
  ["M9", 365.580, 180.345],
  ["M9", 413.580, 168.345],
  ["M9", 413.580, 174.345],
  ["M9", 413.580, 180.345],
  ["M9", 407.580, 168.345],
  ["M9", 407.580, 174.345],
  ["M9", 407.580, 180.345],
  ["M9", 401.580, 168.345],
  ["M9", 401.580, 174.345],
  ["M9", 401.580, 180.345],
  ["M9", 455.580, 168.345],
  ["M9", 455.580, 174.345],
  ["M9", 455.580, 180.345],
  ["M9", 449.580, 168.345],
  ["M9", 449.580, 174.345],
  ["M9", 449.580, 180.345],
  ["M9", 443.580, 168.345],
  ["M9", 443.580, 174.345],
  ["M9", 443.580, 180.345],
  ["M9", 11.580, 208.345],
  ["M9", 11.580, 214.345],
  ["M9", 11.580, 220.345],
  ["M9", 5.580, 208.345],
  ["M9", 5.580, 214.345],
  ["M9", 5.580, 220.345],
  ["M9", 53.580, 208.345],
  ["M9", 53.580, 214.345],
  ["M9", 53.580, 220.345],
  ["M9", 47.580, 208.345],
  ["M9", 47.580, 214.345],
  ["M9", 47.580, 220.345],
  ["M9", 41.580, 208.345],
  ["M9", 41.580, 214.345],
  ["M9", 41.580, 220.345],
  ["M9", 95.580, 208.345],
  ["M9", 95.580, 214.345],
  ["M9", 95.580, 220.345],
  ["M9", 89.580, 208.345],
  ["M9", 89.580, 214.345],
  ["M9", 89.580, 220.345],
  ["M9", 83.580, 208.345],
  ["M9", 83.580, 214.345],
  ["M9", 83.580, 220.345],
  ["M9", 131.580, 208.345],
  ["M9", 131.580, 214.345],
  ["M9", 131.580, 220.345],
  ["M9", 125.580, 208.345],
  ["M9", 125.580, 214.345],
  ["M9", 125.580, 220.345],
  ["M9", 173.580, 208.345],
  ["M9", 173.580, 214.345],
  ["M9", 173.580, 220.345],
  ["M9", 167.580, 208.345],
  ["M9", 167.580, 214.345],
  ["M9", 167.580, 220.345],
  ["M9", 161.580, 208.345],
  ["M9", 161.580, 214.345],
  ["M9", 161.580, 220.345],
  ["M9", 215.580, 208.345],
  ["M9", 215.580, 214.345],
  ["M9", 215.580, 220.345],
  ["M9", 209.580, 208.345],
  ["M9", 209.580, 214.345],
  ["M9", 209.580, 220.345],
  ["M9", 203.580, 208.345],
  ["M9", 203.580, 214.345],
  ["M9", 203.580, 220.345],
  ["M9", 251.580, 208.345],
  ["M9", 251.580, 214.345],
  ["M9", 251.580, 220.345],
  ["M9", 245.580, 208.345],
  ["M9", 245.580, 214.345],
  ["M9", 245.580, 220.345],
  ["M9", 293.580, 208.345],
  ["M9", 293.580, 214.345],
  ["M9", 293.580, 220.345],
  ["M9", 287.580, 208.345],
  ["M9", 287.580, 214.345],
  ["M9", 287.580, 220.345],
  ["M9", 281.580, 208.345],
  ["M9", 281.580, 214.345],
  ["M9", 281.580, 220.345],
  ["M9", 335.580, 208.345],
  ["M9", 335.580, 214.345],
  ["M9", 335.580, 220.345],
  ["M9", 329.580, 208.345],
  ["M9", 329.580, 214.345],
  ["M9", 329.580, 220.345],
  ["M9", 323.580, 208.345],
  ["M9", 323.580, 214.345],
  ["M9", 323.580, 220.345],
  ["M9", 371.580, 208.345],
  ["M9", 371.580, 214.345],
  ["M9", 371.580, 220.345],
  ["M9", 365.580, 208.345],
  ["M9", 365.580, 214.345],
  ["M9", 365.580, 220.345],
  ["M9", 413.580, 208.345],
  ["M9", 413.580, 214.345],
  ["M9", 413.580, 220.345],
  ["M9", 407.580, 208.345],
  ["M9", 407.580, 214.345],
  ["M9", 407.580, 220.345],
  ["M9", 401.580, 208.345],
  ["M9", 401.580, 214.345],
  ["M9", 401.580, 220.345],
  ["M9", 455.580, 208.345],
  ["M9", 455.580, 214.345],
  ["M9", 455.580, 220.345],
  ["M9", 449.580, 208.345],
  ["M9", 449.580, 214.345],
  ["M9", 449.580, 220.345],
  ["M9", 443.580, 208.345],
  ["M9", 443.580, 214.345],
  ["M9", 443.580, 220.345],
]
sources.VSS = [
  ["M9", 32.580, 28.345],
  ["M9", 32.580, 34.345],
  ["M9", 32.580, 40.345],
  ["M9", 26.580, 28.345],
  ["M9", 26.580, 34.345],
  ["M9", 26.580, 40.345],
  ["M9", 74.580, 28.345],
  ["M9", 74.580, 34.345],
  ["M9", 74.580, 40.345],
  ["M9", 68.580, 28.345],
  ["M9", 68.580, 34.345],
  ["M9", 68.580, 40.345],
  ["M9", 62.580, 28.345],
  ["M9", 62.580, 34.345],
  ["M9", 62.580, 40.345],
  ["M9", 116.580, 28.345],
  ["M9", 116.580, 34.345],
  ["M9", 116.580, 40.345],
  ["M9", 110.580, 28.345],
  ["M9", 110.580, 34.345],
  ["M9", 110.580, 40.345],
  ["M9", 104.580, 28.345],
  ["M9", 104.580, 34.345],
  ["M9", 104.580, 40.345],
  ["M9", 152.580, 28.345],
  ["M9", 152.580, 34.345],
  ["M9", 152.580, 40.345],
  ["M9", 146.580, 28.345],
  ["M9", 146.580, 34.345],
  ["M9", 146.580, 40.345],
  ["M9", 194.580, 28.345],
  ["M9", 194.580, 34.345],
  ["M9", 194.580, 40.345],
  ["M9", 188.580, 28.345],
  ["M9", 188.580, 34.345],
  ["M9", 188.580, 40.345],
  ["M9", 182.580, 28.345],
  ["M9", 182.580, 34.345],
  ["M9", 182.580, 40.345],
  ["M9", 236.580, 28.345],
  ["M9", 236.580, 34.345],
  ["M9", 236.580, 40.345],
  ["M9", 230.580, 28.345],
  ["M9", 230.580, 34.345],
  ["M9", 230.580, 40.345],
  ["M9", 224.580, 28.345],
  ["M9", 224.580, 34.345],
  ["M9", 224.580, 40.345],
  ["M9", 272.580, 28.345],
  ["M9", 272.580, 34.345],
  ["M9", 272.580, 40.345],
  ["M9", 266.580, 28.345],
  ["M9", 266.580, 34.345],
  ["M9", 266.580, 40.345],
  ["M9", 314.580, 28.345],
  ["M9", 314.580, 34.345],
  ["M9", 314.580, 40.345],
  ["M9", 308.580, 28.345],
  ["M9", 308.580, 34.345],
  ["M9", 308.580, 40.345],
  ["M9", 302.580, 28.345],
  ["M9", 302.580, 34.345],
  ["M9", 302.580, 40.345],
  ["M9", 356.580, 28.345],
  ["M9", 356.580, 34.345],
  ["M9", 356.580, 40.345],
  ["M9", 350.580, 28.345],
  ["M9", 350.580, 34.345],
  ["M9", 350.580, 40.345],
  ["M9", 344.580, 28.345],
  ["M9", 344.580, 34.345],
  ["M9", 344.580, 40.345],
  ["M9", 392.580, 28.345],
  ["M9", 392.580, 34.345],
  ["M9", 392.580, 40.345],
  ["M9", 386.580, 28.345],
  ["M9", 386.580, 34.345],
  ["M9", 386.580, 40.345],
  ["M9", 434.580, 28.345],
  ["M9", 434.580, 34.345],
  ["M9", 434.580, 40.345],
  ["M9", 428.580, 28.345],
  ["M9", 428.580, 34.345],
  ["M9", 428.580, 40.345],
  ["M9", 422.580, 28.345],
  ["M9", 422.580, 34.345],
  ["M9", 422.580, 40.345],
  ["M9", 32.580, 68.345],
  ["M9", 32.580, 74.345],
  ["M9", 32.580, 80.345],
  ["M9", 26.580, 68.345],
  ["M9", 26.580, 74.345],
  ["M9", 26.580, 80.345],
  ["M9", 74.580, 68.345],
  ["M9", 74.580, 74.345],
  ["M9", 74.580, 80.345],
  ["M9", 68.580, 68.345],
  ["M9", 68.580, 74.345],
  ["M9", 68.580, 80.345],
  ["M9", 62.580, 68.345],
  ["M9", 62.580, 74.345],
  ["M9", 62.580, 80.345],
  ["M9", 116.580, 68.345],
  ["M9", 116.580, 74.345],
  ["M9", 116.580, 80.345],
  ["M9", 110.580, 68.345],
  ["M9", 110.580, 74.345],
  ["M9", 110.580, 80.345],
  ["M9", 104.580, 68.345],
  ["M9", 104.580, 74.345],
  ["M9", 104.580, 80.345],
  ["M9", 152.580, 68.345],
  ["M9", 152.580, 74.345],
  ["M9", 152.580, 80.345],
  ["M9", 146.580, 68.345],
  ["M9", 146.580, 74.345],
  ["M9", 146.580, 80.345],
  ["M9", 194.580, 68.345],
  ["M9", 194.580, 74.345],
  ["M9", 194.580, 80.345],
  ["M9", 188.580, 68.345],
  ["M9", 188.580, 74.345],
  ["M9", 188.580, 80.345],
  ["M9", 182.580, 68.345],
  ["M9", 182.580, 74.345],
  ["M9", 182.580, 80.345],
  ["M9", 236.580, 68.345],
  ["M9", 236.580, 74.345],
  ["M9", 236.580, 80.345],
  ["M9", 230.580, 68.345],
  ["M9", 230.580, 74.345],
  ["M9", 230.580, 80.345],
  ["M9", 224.580, 68.345],
  ["M9", 224.580, 74.345],
  ["M9", 224.580, 80.345],
  ["M9", 272.580, 68.345],
  ["M9", 272.580, 74.345],
  ["M9", 272.580, 80.345],
  ["M9", 266.580, 68.345],
  ["M9", 266.580, 74.345],
  ["M9", 266.580, 80.345],
  ["M9", 314.580, 68.345],
  ["M9", 314.580, 74.345],
  ["M9", 314.580, 80.345],
  ["M9", 308.580, 68.345],
  ["M9", 308.580, 74.345],
  ["M9", 308.580, 80.345],
  ["M9", 302.580, 68.345],
  ["M9", 302.580, 74.345],
  ["M9", 302.580, 80.345],
  ["M9", 356.580, 68.345],
  ["M9", 356.580, 74.345],
  ["M9", 356.580, 80.345],
  ["M9", 350.580, 68.345],
  ["M9", 350.580, 74.345],
  ["M9", 350.580, 80.345],
  ["M9", 344.580, 68.345],
  ["M9", 344.580, 74.345],
  ["M9", 344.580, 80.345],
  ["M9", 392.580, 68.345],
  ["M9", 392.580, 74.345],
  ["M9", 392.580, 80.345],
  ["M9", 386.580, 68.345],
  ["M9", 386.580, 74.345],
  ["M9", 386.580, 80.345],
  ["M9", 434.580, 68.345],
  ["M9", 434.580, 74.345],
  ["M9", 434.580, 80.345],
  ["M9", 428.580, 68.345],
  ["M9", 428.580, 74.345],
  ["M9", 428.580, 80.345],
  ["M9", 422.580, 68.345],
  ["M9", 422.580, 74.345],
  ["M9", 422.580, 80.345],
  ["M9", 32.580, 108.345],
  ["M9", 32.580, 114.345],
  ["M9", 32.580, 120.345],
  ["M9", 26.580, 108.345],
  ["M9", 26.580, 114.345],
  ["M9", 26.580, 120.345],
  ["M9", 74.580, 108.345],
  ["M9", 74.580, 114.345],
  ["M9", 74.580, 120.345],
  ["M9", 68.580, 108.345],
  ["M9", 68.580, 114.345],
  ["M9", 68.580, 120.345],
  ["M9", 62.580, 108.345],
  ["M9", 62.580, 114.345],
  ["M9", 62.580, 120.345],
  ["M9", 116.580, 108.345],
  ["M9", 116.580, 114.345],
  ["M9", 116.580, 120.345],
  ["M9", 110.580, 108.345],
  ["M9", 110.580, 114.345],
  ["M9", 110.580, 120.345],
  ["M9", 104.580, 108.345],
  ["M9", 104.580, 114.345],
  ["M9", 104.580, 120.345],
  ["M9", 152.580, 108.345],
  ["M9", 152.580, 114.345],
  ["M9", 152.580, 120.345],
  ["M9", 146.580, 108.345],
  ["M9", 146.580, 114.345],
  ["M9", 146.580, 120.345],
  ["M9", 194.580, 108.345],
  ["M9", 194.580, 114.345],
  ["M9", 194.580, 120.345],
  ["M9", 188.580, 108.345],
  ["M9", 188.580, 114.345],
  ["M9", 188.580, 120.345],
  ["M9", 182.580, 108.345],
  ["M9", 182.580, 114.345],
  ["M9", 182.580, 120.345],
  ["M9", 236.580, 108.345],
  ["M9", 236.580, 114.345],
  ["M9", 236.580, 120.345],
  ["M9", 230.580, 108.345],
  ["M9", 230.580, 114.345],
  ["M9", 230.580, 120.345],
  ["M9", 224.580, 108.345],
  ["M9", 224.580, 114.345],
  ["M9", 224.580, 120.345],
  ["M9", 272.580, 108.345],
  ["M9", 272.580, 114.345],
  ["M9", 272.580, 120.345],
  ["M9", 266.580, 108.345],
  ["M9", 266.580, 114.345],
  ["M9", 266.580, 120.345],
  ["M9", 314.580, 108.345],
  ["M9", 314.580, 114.345],
  ["M9", 314.580, 120.345],
  ["M9", 308.580, 108.345],
  ["M9", 308.580, 114.345],
  ["M9", 308.580, 120.345],
  ["M9", 302.580, 108.345],
  ["M9", 302.580, 114.345],
  ["M9", 302.580, 120.345],
  ["M9", 356.580, 108.345],
  ["M9", 356.580, 114.345],
  ["M9", 356.580, 120.345],
  ["M9", 350.580, 108.345],
  ["M9", 350.580, 114.345],
  ["M9", 350.580, 120.345],
  ["M9", 344.580, 108.345],
  ["M9", 344.580, 114.345],
  ["M9", 344.580, 120.345],
  ["M9", 392.580, 108.345],
  ["M9", 392.580, 114.345],
  ["M9", 392.580, 120.345],
  ["M9", 386.580, 108.345],
  ["M9", 386.580, 114.345],
  ["M9", 386.580, 120.345],
  ["M9", 434.580, 108.345],
  ["M9", 434.580, 114.345],
  ["M9", 434.580, 120.345],
  ["M9", 428.580, 108.345],
  ["M9", 428.580, 114.345],
  ["M9", 428.580, 120.345],
  ["M9", 422.580, 108.345],
  ["M9", 422.580, 114.345],
  ["M9", 422.580, 120.345],
  ["M9", 32.580, 148.345],
  ["M9", 32.580, 154.345],
  ["M9", 32.580, 160.345],
  ["M9", 26.580, 148.345],
  ["M9", 26.580, 154.345],
  ["M9", 26.580, 160.345],
  ["M9", 74.580, 148.345],
  ["M9", 74.580, 154.345],
  ["M9", 74.580, 160.345],
  ["M9", 68.580, 148.345],
  ["M9", 68.580, 154.345],
  ["M9", 68.580, 160.345],
  ["M9", 62.580, 148.345],
  ["M9", 62.580, 154.345],
  ["M9", 62.580, 160.345],
  ["M9", 116.580, 148.345],
  ["M9", 116.580, 154.345],
  ["M9", 116.580, 160.345],
  ["M9", 110.580, 148.345],
  ["M9", 110.580, 154.345],
  ["M9", 110.580, 160.345],
  ["M9", 104.580, 148.345],
  ["M9", 104.580, 154.345],
  ["M9", 104.580, 160.345],
  ["M9", 152.580, 148.345],
  ["M9", 152.580, 154.345],
  ["M9", 152.580, 160.345],
  ["M9", 146.580, 148.345],
  ["M9", 146.580, 154.345],
  ["M9", 146.580, 160.345],
  ["M9", 194.580, 148.345],
  ["M9", 194.580, 154.345],
  ["M9", 194.580, 160.345],
  ["M9", 188.580, 148.345],
  ["M9", 188.580, 154.345],
  ["M9", 188.580, 160.345],
  ["M9", 182.580, 148.345],
  ["M9", 182.580, 154.345],
  ["M9", 182.580, 160.345],
  ["M9", 236.580, 148.345],
  ["M9", 236.580, 154.345],
  ["M9", 236.580, 160.345],
  ["M9", 230.580, 148.345],
  ["M9", 230.580, 154.345],
  ["M9", 230.580, 160.345],
  ["M9", 224.580, 148.345],
  ["M9", 224.580, 154.345],
  ["M9", 224.580, 160.345],
  ["M9", 272.580, 148.345],
  ["M9", 272.580, 154.345],
  ["M9", 272.580, 160.345],
  ["M9", 266.580, 148.345],
  ["M9", 266.580, 154.345],
  ["M9", 266.580, 160.345],
  ["M9", 314.580, 148.345],
  ["M9", 314.580, 154.345],
  ["M9", 314.580, 160.345],
  ["M9", 308.580, 148.345],
  ["M9", 308.580, 154.345],
  ["M9", 308.580, 160.345],
  ["M9", 302.580, 148.345],
  ["M9", 302.580, 154.345],
  ["M9", 302.580, 160.345],
  ["M9", 356.580, 148.345],
  ["M9", 356.580, 154.345],
  ["M9", 356.580, 160.345],
  ["M9", 350.580, 148.345],
  ["M9", 350.580, 154.345],
  ["M9", 350.580, 160.345],
  ["M9", 344.580, 148.345],
  ["M9", 344.580, 154.345],
  ["M9", 344.580, 160.345],
  ["M9", 392.580, 148.345],
  ["M9", 392.580, 154.345],
  ["M9", 392.580, 160.345],
  ["M9", 386.580, 148.345],
  ["M9", 386.580, 154.345],
  ["M9", 386.580, 160.345],
  ["M9", 434.580, 148.345],
  ["M9", 434.580, 154.345],
  ["M9", 434.580, 160.345],
  ["M9", 428.580, 148.345],
  ["M9", 428.580, 154.345],
  ["M9", 428.580, 160.345],
  ["M9", 422.580, 148.345],
  ["M9", 422.580, 154.345],
  ["M9", 422.580, 160.345],
  ["M9", 32.580, 188.345],
  ["M9", 32.580, 194.345],
  ["M9", 32.580, 200.345],
  ["M9", 26.580, 188.345],
  ["M9", 26.580, 194.345],
  ["M9", 26.580, 200.345],
  ["M9", 74.580, 188.345],
  ["M9", 74.580, 194.345],
  ["M9", 74.580, 200.345],
  ["M9", 68.580, 188.345],
  ["M9", 68.580, 194.345],
  ["M9", 68.580, 200.345],
  ["M9", 62.580, 188.345],
  ["M9", 62.580, 194.345],
  ["M9", 62.580, 200.345],
  ["M9", 116.580, 188.345],
  ["M9", 116.580, 194.345],
  ["M9", 116.580, 200.345],
  ["M9", 110.580, 188.345],
  ["M9", 110.580, 194.345],
  ["M9", 110.580, 200.345],
  ["M9", 104.580, 188.345],
  ["M9", 104.580, 194.345],
  ["M9", 104.580, 200.345],
  ["M9", 152.580, 188.345],
  ["M9", 152.580, 194.345],
  ["M9", 152.580, 200.345],
  ["M9", 146.580, 188.345],
  ["M9", 146.580, 194.345],
  ["M9", 146.580, 200.345],
  ["M9", 194.580, 188.345],
  ["M9", 194.580, 194.345],
  ["M9", 194.580, 200.345],
  ["M9", 188.580, 188.345],
  ["M9", 188.580, 194.345],
  ["M9", 188.580, 200.345],
  ["M9", 182.580, 188.345],
  ["M9", 182.580, 194.345],
  ["M9", 182.580, 200.345],
  ["M9", 236.580, 188.345],
  ["M9", 236.580, 194.345],
  ["M9", 236.580, 200.345],
  ["M9", 230.580, 188.345],
  ["M9", 230.580, 194.345],
  ["M9", 230.580, 200.345],
  ["M9", 224.580, 188.345],
  ["M9", 224.580, 194.345],
  ["M9", 224.580, 200.345],
  ["M9", 272.580, 188.345],
  ["M9", 272.580, 194.345],
  ["M9", 272.580, 200.345],
  ["M9", 266.580, 188.345],
  ["M9", 266.580, 194.345],
  ["M9", 266.580, 200.345],
  ["M9", 314.580, 188.345],
  ["M9", 314.580, 194.345],
  ["M9", 314.580, 200.345],
  ["M9", 308.580, 188.345],
  ["M9", 308.580, 194.345],
  ["M9", 308.580, 200.345],
  ["M9", 302.580, 188.345],
  ["M9", 302.580, 194.345],
  ["M9", 302.580, 200.345],
  ["M9", 356.580, 188.345],
  ["M9", 356.580, 194.345],
  ["M9", 356.580, 200.345],
  ["M9", 350.580, 188.345],
  ["M9", 350.580, 194.345],
  ["M9", 350.580, 200.345],
  ["M9", 344.580, 188.345],
  ["M9", 344.580, 194.345],
  ["M9", 344.580, 200.345],
  ["M9", 392.580, 188.345],
  ["M9", 392.580, 194.345],
  ["M9", 392.580, 200.345],
  ["M9", 386.580, 188.345],
  ["M9", 386.580, 194.345],
  ["M9", 386.580, 200.345],
  ["M9", 434.580, 188.345],
  ["M9", 434.580, 194.345],
  ["M9", 434.580, 200.345],
  ["M9", 428.580, 188.345],
  ["M9", 428.580, 194.345],
  ["M9", 428.580, 200.345],
  ["M9", 422.580, 188.345],
  ["M9", 422.580, 194.345],
  ["M9", 422.580, 200.345],
]
# bump map end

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
reason = "asynchronous resets at the port, asserted at once and released through two DFFASRHQN stages, whose output only the first flip-flop of a two-stage carry loads"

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
reason = "the flow swaps flops for scan flops and stitches the chains with lockup latches after synthesis; the RTL ties scan_out low, and the stitch gates each scan_out with scan_mode so that it stays low outside the shift mode"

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
