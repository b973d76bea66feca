# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift is off and the synchronized resets act.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode only holds the resets inactive during scan.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit's memory macros have a typical view only, so they take 10% each way in its place.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
# Late side of the same typical-only macro derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# WEST EDGE: PACKET ENGINE
set xgem_in [get_ports {xgem_valid xgem_data[*] xgem_side[*]}]
set_input_delay {*}$core_edge -max 400 $xgem_in
set_input_delay {*}$core_edge -min 0 $xgem_in
set_output_delay {*}$core_edge -max 450 [get_ports {xgem_ready[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {xgem_ready[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports {tbus_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {tbus_out[*]}]

# EAST EDGE: PHY AND THROUGH BUS
set phy_out [get_ports {phy_data[*] phy_valid phy_burst_en}]
set_output_delay {*}$core_edge -max 550 $phy_out
set_output_delay {*}$core_edge -min 0 $phy_out
set_input_delay {*}$core_edge -max 500 [get_ports {tbus_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {tbus_in[*]}]

# NORTH EDGE: DOWNSTREAM FRAMER
set framer_in [get_ports {bwm_valid bwm_index[*] bwm_record[*] bwm_last rpt_valid rpt_index[*] rpt_data[*]}]
set_input_delay {*}$core_edge -max 450 $framer_in
set_input_delay {*}$core_edge -min 0 $framer_in
set_input_delay {*}$core_edge -max 350 [get_ports rng_strobe]
set_input_delay {*}$core_edge -min 0 [get_ports rng_strobe]

# NORTH EDGE: AHB-LITE
set ahb_in [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_edge -max 1125 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1250 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# SOUTH EDGE: RESETS AND TEST
set core_test_in [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 400 $core_test_in
set_input_delay {*}$core_edge -min 0 $core_test_in
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$fabric_edge -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# ASYNCHRONOUS INPUTS
# The port resets are asserted asynchronously and only clear their own reset synchronizer, whose
# release is synchronous, so each is bounded to one period of its clock, input delay included,
# rather than timed to the clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# No hold relation exists between an asynchronous reset and its clock.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# CROSSINGS: HCLK TO CORE_CLK
# The bridge request enters the first stage of its two-flop synchronizer, so only its wire
# delay is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_regs.u_bridge.u_req_sync.first_q*/D}]
# The request synchronizer has no hold relation to hclk.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.u_bridge.u_req_sync.first_q*/D}]
# Address, data and direction stay still while the request is high, and the core reads them
# only after the synchronized request, so their skew is bounded to one core period.
set bridge_command [get_cells {u_regs.u_slave.bridge_addr* u_regs.u_slave.bridge_write* u_regs.u_slave.bridge_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $bridge_command -to [get_clocks core_clk]
# The qualified address, data and direction have no hold relation to core_clk.
set_false_path -hold -from $bridge_command -to [get_clocks core_clk]

# CROSSINGS: CORE_CLK TO HCLK
# The acknowledge and the core reset status enter the first stage of their two-flop
# synchronizers, so only their wire delay is bounded, to one core period.
set bridge_status [get_pins {u_regs.u_slave.u_ack_sync.first_q*/D u_regs.u_slave.u_core_ready_sync.first_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $bridge_status
# The acknowledge and status synchronizers have no hold relation to core_clk.
set_false_path -hold -from [get_clocks core_clk] -to $bridge_status
# Read data and error stay still from the acknowledge until hclk has taken them, and hclk reads
# them only after the synchronized acknowledge, so their skew is bounded to one core period.
set bridge_result [get_cells {u_regs.u_bridge.result_rdata* u_regs.u_bridge.result_error*}]
set_max_delay 1000 -ignore_clock_latency -from $bridge_result -to [get_clocks hclk]
# The qualified read data and error have no hold relation to hclk.
set_false_path -hold -from $bridge_result -to [get_clocks hclk]
