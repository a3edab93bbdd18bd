# PUCCH detector, two-lane derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Size setting: twice the estimate of about 31,000 cells for the planned two lanes, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0
max_delay_ns = 8.0

# Clocks
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.138

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# West edge, from the FFT front end
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# North edge, descriptors from the MAC
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# North edge, register ring on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# East edge, results to the control processor
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# Other ports in functional mode (BIST and scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput and latency from the testbench's workload run, two correlator lanes
[[goal]]
figure = "bench_prb_slot_cycles"
max = 168

[[goal]]
figure = "bench_f1_latency_cycles"
max = 1300
