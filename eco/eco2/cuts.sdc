# The cuts are timed as a fix on a path that arrives late: the selects that the change gates come
# from the burst sequencer, and each gate drives a leg to a repair buffer.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 300 -clock clk [all_inputs]
set_input_delay 750 -clock clk [get_ports -quiet ext_*]
set_output_delay 240 -clock clk [all_outputs]
set_load 8 [all_outputs]
