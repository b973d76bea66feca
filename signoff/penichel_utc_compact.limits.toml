kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# WEST EDGE
[[timing.port]]
name = ["xgem_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["tbus_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# EAST EDGE
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["tbus_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# NORTH EDGE
[[timing.port]]
name = ["bwm_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["rng_strobe"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp*", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.250]

# TEST PORTS, SHIFT MODE, DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# TARGETS
[[goal]]
figure = "bench_burst_mbps"
min = 49766.4

[[goal]]
figure = "bench_max_burst_start_cycles"
max = 5

[[goal]]
figure = "burst_start_spread_cycles"
value = "bench_max_burst_start_cycles - bench_min_burst_start_cycles"
max = 0

# LINE RATE UNDER SHORT ALLOCATIONS AND SHORTENED PROFILES
[[goal]]
figure = "bench_stress_burst_mbps"
min = 49766.4

# COMPACT OUTLINE: AT MOST 85% OF THE 44,423.5 UM2 DIE OF RELEASES 1.0 TO 1.4
[[goal]]
figure = "die_area_um2"
max = 37760.0

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.99
max = 2.01
