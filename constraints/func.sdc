# CLOCKS
create_clock -name core_clk -period 6.667 [get_ports clk]
create_clock -name fabric_clk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# CASE ANALYSIS
# Scan test is off in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop loads its functional data
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off, so the memories stay on their functional ports
set_case_analysis 0 [get_ports mbist_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Seeds and hits
set seed_hit_inputs [get_ports {seed_valid seed_data[*] hit_valid hit_data[*]}]
set seed_hit_outputs [get_ports {seed_ready hit_ready}]
set_input_delay {*}$core_reference -max 3.0 $seed_hit_inputs
set_input_delay {*}$core_reference -min 0.0 $seed_hit_inputs
set_output_delay {*}$core_reference -max 3.0 $seed_hit_outputs
set_output_delay {*}$core_reference -min 0.0 $seed_hit_outputs

# Segments
set segment_inputs [get_ports seg_ready]
set segment_outputs [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core_reference -max 3.4 $segment_inputs
set_input_delay {*}$core_reference -min 0.0 $segment_inputs
set_output_delay {*}$core_reference -max 3.4 $segment_outputs
set_output_delay {*}$core_reference -min 0.0 $segment_outputs

# Candidate bus
set_input_delay {*}$core_reference -max 3.8 [get_ports {cand_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {cand_in[*]}]
set_output_delay {*}$core_reference -max 3.8 [get_ports {cand_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {cand_out[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_reference -max 11.0 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0.0 $ahb_outputs

# Fabric reset, released in step with hclk, so its recovery and removal are timed
set_input_delay {*}$fabric_reference -max 11.0 [get_ports hresetn]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports hresetn]

# Test and BIST ports
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay {*}$core_reference -max 3.8 $core_test_inputs
set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
set_output_delay {*}$core_reference -max 3.8 $core_test_outputs
set_output_delay {*}$core_reference -min 0.0 $core_test_outputs
set_input_delay {*}$fabric_reference -max 11.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_reference -max 11.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# The core reset is asynchronous and released through its synchronizer, so only its spread is bounded
set_max_delay -ignore_clock_latency 6.667 -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# CLOCK-DOMAIN CROSSINGS
# The two clocks are asynchronous. Each crossing below is bounded by one core period from launch
# to capture, without clock latency, and its hold check is dropped; no clock pair is cut whole.
set fabric_to_core [get_cells {u_core_regs.u_request_sync.stage1* u_core_regs.access_address* u_core_regs.access_write* u_core_regs.access_wdata*}]
set core_to_fabric [get_cells {u_ahb.u_acknowledge_sync.stage1* u_ahb.u_status_sync.stage1* u_ahb.read_data* u_ahb.response_failed*}]

# Handshake request into the core's synchronizer, and the address, direction and write data that the
# fabric holds unchanged until the core has seen the request fall, taken under the synchronized request
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks fabric_clk] -to $fabric_to_core
# Asynchronous crossing into the core: no hold relation between the clocks
set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_to_core
# Acknowledge and BIST status levels into the fabric's synchronizers, and the read data and response
# that the core holds until the request falls, taken under the synchronized acknowledge
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks core_clk] -to $core_to_fabric
# Asynchronous crossing into the fabric: no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric
