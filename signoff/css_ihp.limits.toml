# Powell-CSS on IHP SG13G2: the specification's limits for the spacecraft camera part.
kind = "block"
kit = "ihp-sg13g2"
cells = 29000            # the specification's planned size, about 29,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# compute clock, 175 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.7143
uncertainty_ns = [0.05, 0.17]

# fabric clock, asynchronous
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 13.3333
uncertainty_ns = [0.05, 0.17]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.17]

# stream ports, abutting neighbours
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# AHB-Lite slave and its interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# clocks, resets and test controls
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained throughput, printed by the bench's workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max = 5.5

# outline at RTL freeze: 5:1 at 58% starting utilization, die 3649.44 x 729.54 um
[[goal]]
figure = "die_area_um2"
max = 2676000.0
