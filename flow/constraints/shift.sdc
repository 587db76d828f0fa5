# CLOCKS
# Both clocks come from the tester's shift clock, so they are timed together here.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST SETUP
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers are bypassed, so both resets come from the pins.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# CORE PORTS (clk)
set core_inputs [get_ports {edge_tdata[*] edge_tvalid edge_tuser edge_tlast axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid view_tready rst_n}]
set core_outputs [get_ports {edge_tready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready view_tdata[*] view_tvalid view_tuser view_tlast}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.1 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# FABRIC PORTS (hclk)
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.1 $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# SCAN PORTS
# Chains 0 to 8 are on clk and chain 9 on hclk, so each scan port is timed against its own
# chain's clock. scan_en and test_mode are held by case analysis.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.1 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_clock -min 0.1 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[9]}]
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {scan_en test_mode}]

# RESETS
# The tester holds both reset pins inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# BETWEEN THE CLOCKS
# No chain mixes clocks, so every path between clk and hclk ends on a functional input that the
# scan enable deselects during shift. Such paths keep the functional mode's bound of one clk period.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# They have no hold relation either, since the deselected input is not captured.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
