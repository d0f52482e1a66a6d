# dcn_top functional mode (ps, fF)

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# cfg_clk is clk divided by two outside the block, with rising edges on every other clk edge.
# Both start at 0 and stay in one group, so paths between them are timed as synchronous.
create_clock -name cfg_clk -period 1818 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan held off
# The clock gates and scan flops see their functional inputs only while scan_enable is low
set_case_analysis 0 [get_ports scan_enable]
# The reset synchronizers are in circuit only while scan_mode is low
set_case_analysis 0 [get_ports scan_mode]
# The scan lockup latches are added by stitching; before it the list is empty and nothing is set
set scan_lockup_outputs [get_pins -quiet scan_lockup*/Q]
if {[llength $scan_lockup_outputs]} {
  # Setup through the lockup latches within clk captures nothing in this mode: they feed only
  # SI pins of scan flops and the partitions' scan inputs, which reach only SI pins, and every
  # scan flop's SE comes from scan_enable, held low above (structural proof: the project's own
  # check scan_only_paths, run from make signoff). Their hold paths, and the chains' crossings
  # between clk and cfg_clk, stay timed.
  set_false_path -setup -from [get_clocks clk] -through $scan_lockup_outputs -to [get_clocks clk]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros' Liberty is typical only, so they take twice the cell derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# The partitions hold typical-only banks, so their views take the banks' derate, as do the banks
# themselves where both levels are timed flat
set partition_views [get_lib_cells {*/dcn_sampler */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $partition_views
set_timing_derate -late -cell_delay 1.10 $partition_views

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {feat_ready guide_ready}]
set_load 10 [get_ports {out_data[*] out_valid}]
set_load 5 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid}]
set_load 5 [get_ports {s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_load 5 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Feature and guide streams
set stream_inputs [get_ports {feat_data[*] feat_valid guide_data[*] guide_valid}]
set_input_delay {*}$core -max 360 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 [get_ports {feat_ready guide_ready}]
set_output_delay {*}$core -min 0 [get_ports {feat_ready guide_ready}]

# Output stream
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 450 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0 [get_ports {out_data[*] out_valid}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$config -max 800 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 800 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Scan data
# The chains only shift in the shift mode, so here they get the shift mode's 40% of the clock
set_input_delay {*}$core -max 364 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets
# A zero input delay gives each reset a launch point for the timer's setup checks, and the
# maximum delay below is what binds it. The delay is set on the clock alone: set from the
# mean-arrival register, the flow's timer counted that register's clock arrival into the
# maximum delay (-158.9 ps after tree repair in run top-cts-7), which -ignore_clock_latency
# does not remove.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n assert asynchronously. They reach the synchronizer cells and, through the
# second stage's reset arc, only the first flip-flop of each two-stage reset carry, so the
# assertion path is bounded by one core cycle instead of a clocked budget
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Release is retimed by the synchronizers, so the ports have no removal check
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
