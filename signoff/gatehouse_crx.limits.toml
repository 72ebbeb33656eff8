# Gatehouse-CRX receiver baseband, IHP SG13G2, one flat level

kind = "block"
kit = "ihp-sg13g2"

# planned size about 34,000 cells; ceiling at twice that
cells = 68000

[limits]
# 2% per rail at 1.25 times the receive load
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# one core period bounds every crossing and asynchronous input
max_delay_ns = 7.142

# functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# shift: the tester's 50 MHz clock on four pins, one for each group
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# port drivers and loads
[[timing.port]]
name = ["core_clk", "adc_clk", "ring_clk", "scan_clk*"]
driver = "sg13g2_buf_8"

# west: the ADC sends its clock with the data
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
against = "pin"

# east: capture stream
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# north: register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# south: scan ports, timed by the tester against its clock pins
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
against = "pin"

# every other port while the tester shifts

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# throughput: one sample per slot, 128 slots per 140 core cycles
[[goal]]
figure = "bench_samples_per_140_cycles"
min = 127.9

# outline fixed at 52% utilization: die 2658.72 by 1685.88 um
[[goal]]
figure = "die_area_um2"
max = 4482300
