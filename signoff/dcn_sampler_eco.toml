# Sign-off of the partition after the late kit update: the ECO's database
# (eco/eco.mk) against the same locked limits, on the updated kit
include = "signoff/dcn_sampler.limits.toml"
design = "designs/dcn_sampler.json"

# The updated platform copy (make kit-platform), and the frozen database that
# make still builds from the frozen RTL and scripts
[vars]
kit = "build/kit_update/flow/platforms/asap7"
frozen = "build/dcn_sampler/final/dcn_sampler.odb"
eco = "build/dcn_sampler_eco/final"

[files]
synth = "build/dcn_sampler/synth/dcn_sampler.v"
odb = "$eco/dcn_sampler.odb"
gds = "$eco/dcn_sampler.gds"

# The ECO resizes cells, swaps flavours and adds buffers, and legalisation
# moves only the cells that it resized or added, so placement is not kept.
# The clock tree is not kept either: its far-sink buffers move beside the
# tree, with their input one level up (eco/eco_procs.tcl).
# It stops by itself if a macro or a pin moved.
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
sdc = ["constraints/dcn_sampler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcn_sampler.shift.sdc"]

# Partition port budgets: the top's boundary registers and band wiring take 540 ps of
# each 909 ps cycle, and the partition keeps 344 ps between a pin and its own register
[[timing.port]]
name = ["rst", "tap_*", "wgt_data", "win_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["part_*"]
modes = ["func"]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan data in functional mode, at the shift mode's share of the clock
[[timing.port]]
name = ["scan_in", "scan_mode", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock and scan controls
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan_mode bypasses the reset synchronizers, which stand at the top
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer, and the port keeps the scan interface alike at both levels"

# Scan flops, chains and their ports are built by the flow after synthesis
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"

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

# The partition's own bench: it drives idle window, tap and weight inputs with
# random values and reads back discarded beats after each reset, which the
# top-level bench cannot do (its window inputs hold the last beat, and a core
# reset restarts the window at slot 0).
[[extra_bench]]
top = "dcn_sampler_tb"
files = ["tb/dcn_sampler_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
