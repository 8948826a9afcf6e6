# Powell-CSS on ASAP7: the specification's limits for the broadcast encoder part.
kind = "block"
kit = "asap7"
cells = 46000            # the specification's planned size, about 46,000 cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# compute clock, 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# fabric clock, asynchronous
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# stream ports, abutting neighbours
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite slave and its interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test controls
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, printed by the bench's workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max = 3.7

# outline at RTL freeze: 5:1 at 58% starting utilization, die 291.924 x 58.59 um
[[goal]]
figure = "die_area_um2"
max = 17190.0
