# CLOCKS
# In shift the tester drives both clock ports at 100 MHz with their rising edges together, so the
# two clocks are related and the scan hops between them (the lockup latch to its core_clk flop,
# and any core_clk flop ahead of an hclk flop) are timed like any other hop, with no exception.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flop takes its scan input. The case is set on the flops' SE pins and not
# on scan_en, so that the clock gates' SE stays free. The kit's gate view has a rising CLK to GCLK
# arc only as the default arc, and a falling one under the condition ENA or SE. With SE at 1 the
# timer takes that condition as met, drops the default arc and passes no rising edge, which left
# 13,432 of 17,763 hops behind the gates untimed. With SE free every gate passes both edges, as it
# does while scan_en is high. Spare flops keep their tied SE.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE && full_name !~ spare_*"]
# Scan shift: test_mode holds the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]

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

# PORTS
# In shift mode both clocks run at 100 MHz and every port takes 40% of the period.
set core_in [get_ports {xgem_valid xgem_data[*] xgem_side[*] tbus_in[*] bwm_valid bwm_index[*] bwm_record[*] bwm_last rpt_valid rpt_index[*] rpt_data[*] rng_strobe core_rst_n scan_en test_mode scan_in[*]}]
set core_out [get_ports {xgem_ready[*] tbus_out[*] phy_data[*] phy_valid phy_burst_en scan_out[*]}]
set fabric_in [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] hresetn}]
set fabric_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$fabric_edge -max 4000 $fabric_in
set_input_delay {*}$fabric_edge -min 0 $fabric_in
set_output_delay {*}$fabric_edge -max 4000 $fabric_out
set_output_delay {*}$fabric_edge -min 0 $fabric_out

# ASYNCHRONOUS INPUTS
# The port resets are asserted asynchronously and only clear their own reset synchronizer, whose
# release is synchronous, so each is bounded to one period of its clock, input delay included,
# rather than timed to the clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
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
