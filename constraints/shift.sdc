# CLOCKS
# Scan shift runs both clock ports at 25 MHz, under their functional names
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name fabric_clk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.225 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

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
# Scan test: the core reset synchronizer is bypassed, so rst_n drives every core reset pin
set_case_analysis 1 [get_ports test_mode]
# Memory BIST is off throughout scan test
set_case_analysis 0 [get_ports mbist_en]

# PORT BUDGETS
# The tester drives and samples every port a quarter of the shift period from the mean clock arrival.
# scan_en is timed like the other inputs, so that its buffer tree is checked at every scan flop and
# clock gate.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Core domain, with the core reset, which the tester drives in step with clk in scan test
set core_inputs [get_ports {rst_n seed_valid seed_data[*] hit_valid hit_data[*] seg_ready cand_in[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {seed_ready hit_ready seg_valid seg_data[*] cand_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay {*}$core_reference -max 10.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# Fabric domain, with hresetn, whose recovery and removal are timed
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$fabric_reference -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0.0 $fabric_outputs

# CLOCK-DOMAIN CROSSINGS
# The two clocks are asynchronous. Each crossing below is bounded by one core period from launch
# to capture, without clock latency, and its hold check is dropped; no clock pair is cut whole.
# The crossings end at the registers' data pins, since scan_en, an input of the core clock's
# budget, also reaches their scan enable pins in this mode.
set fabric_to_core [get_pins {u_core_regs.u_request_sync.stage1*/D u_core_regs.access_address*/D u_core_regs.access_write*/D u_core_regs.access_wdata*/D}]
set core_to_fabric [get_pins {u_ahb.u_acknowledge_sync.stage1*/D u_ahb.u_status_sync.stage1*/D u_ahb.read_data*/D u_ahb.response_failed*/D}]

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
