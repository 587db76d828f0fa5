# CLOCKS
create_clock -name clk -period 7.30 [get_ports clk]
create_clock -name hclk -period 15.15 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set edge_inputs [get_ports {edge_tdata[*] edge_tvalid edge_tuser edge_tlast}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $edge_inputs
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports edge_tready]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# EDGE STREAM (clk)
set_input_delay {*}$core_clock -max 2.6 $edge_inputs
set_input_delay {*}$core_clock -min 0.1 $edge_inputs
set_output_delay {*}$core_clock -max 2.6 [get_ports edge_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports edge_tready]

# FRAME MEMORY READ (clk)
set axi_inputs [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$core_clock -max 3.65 $axi_inputs
set_input_delay {*}$core_clock -min 0.1 $axi_inputs
set_output_delay {*}$core_clock -max 3.65 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# TOP VIEW (clk)
set view_outputs [get_ports {view_tdata[*] view_tvalid view_tuser view_tlast}]
set_input_delay {*}$core_clock -max 3.3 [get_ports view_tready]
set_input_delay {*}$core_clock -min 0.1 [get_ports view_tready]
set_output_delay {*}$core_clock -max 3.3 $view_outputs
set_output_delay {*}$core_clock -min 0.0 $view_outputs

# AHB-LITE AND INTERRUPT (hclk)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$fabric_clock -max 7.6 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.1 $ahb_inputs
set_output_delay {*}$fabric_clock -max 7.6 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# RESETS
set_input_delay {*}$core_clock -max 2.6 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.1 [get_ports rst_n]
set_input_delay {*}$fabric_clock -max 2.6 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0.1 [get_ports hresetn]

# TEST
# Test mode is static in functional operation, so the resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# The scan enable and test mode reach registers of both clocks, so each is timed against both.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 2.6 $test_controls
set_input_delay {*}$core_clock -min 0.1 $test_controls
set_input_delay {*}$fabric_clock -max 2.6 $test_controls -add_delay
set_input_delay {*}$fabric_clock -min 0.1 $test_controls -add_delay

# Chains 0 to 8 are on clk and chain 9 on hclk, so each scan data port has its chain's clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 2.6 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.1 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.6 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 2.6 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_clock -min 0.1 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_clock -max 2.6 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[9]}]

# CLOCK CROSSINGS
# Paths from clk to hclk end in two-flop synchronizers or in data that a synchronized
# handshake holds stable, so they are bounded by one clk period instead of being timed
# against the unrelated hclk edges.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Paths from hclk to clk are bounded by one clk period for the same reason.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clk to hclk crossings have no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The hclk to clk crossings have no hold relation either.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
