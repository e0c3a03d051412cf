# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set tck_edge [at_mean_arrival tck]

# WEST STREAM
set west_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_edge -max 470 $west_inputs
set_input_delay {*}$clk_edge -min 0 $west_inputs
set_output_delay {*}$clk_edge -max 420 [get_ports in_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports in_ready]

# EAST STREAMS
set east_inputs [get_ports {rs_ready oc_ready}]
set east_outputs [get_ports {rs_valid rs_data[*] oc_valid oc_data[*]}]
set_input_delay {*}$clk_edge -max 470 $east_inputs
set_input_delay {*}$clk_edge -min 0 $east_inputs
set_output_delay {*}$clk_edge -max 420 $east_outputs
set_output_delay {*}$clk_edge -min 0 $east_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$clk_edge -max 500 $ahb_inputs
set_input_delay {*}$clk_edge -min 0 $ahb_inputs
set_output_delay {*}$clk_edge -max 500 $ahb_outputs
set_output_delay {*}$clk_edge -min 0 $ahb_outputs

# SCAN
# The tester takes 40% of the clk period on each side of the scan pins.
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_edge -max $scan_budget $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# TAP
set_input_delay {*}$tck_edge -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tap_tms tap_tdi}]

# TDO is launched on the falling edge of tck, so 2 ns of the 20 ns period remain inside the block.
set_output_delay {*}$tck_edge -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tap_tdo]

# ASYNCHRONOUS RESETS
# rst_n is sampled by the reset synchronizer and drives the synchronous resets directly in test mode. It is
# asynchronous to clk, so its paths are held to one clk period and have no hold check. The input delay
# only gives the port an arrival, so that the synchronizer's first stage is a constrained endpoint. It
# counts from the ideal edge, because an arrival at the tree's mean would add the tree's latency to
# every bound counted from rst_n.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# tap_trst_n clears the TAP at once and is released with tck stopped or tms high, so its paths are held to half a tck period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# TCK AND CLK CROSSINGS
# Every crossing ends in a two-stage synchronizer or in a word held by the BIST handshake, so each path is held to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST status returns through synchronizers, and the fail bits are loaded only once the synchronized done is seen, so these paths are bounded the same way.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
