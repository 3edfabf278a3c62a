# Sinter-MVM motion vector line manager: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells as placed; the ceiling is twice that
cells = 64000

[limits]
# 21.6 mV (2% of 1.08 V) at 1.25 times peak power is 17.28 mV at peak,
# which is 1.44% of the 1.2 V supply at the typical corner
ir_drop_pct = 1.44

[routing]
# TopMetal2 carries the chip's straps
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 133 MHz at the slow corner
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

# register ring and test access port, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# search clients, west edge
[[timing.port]]
name = ["cs_*", "fs_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# mode decision, east edge
[[timing.port]]
name = ["md_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# AXI4 read and write masters, south edge
[[timing.port]]
name = ["axr_*", "axw_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ring and test access port, north edge, half the ring period
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "tap_tms", "tap_tdi"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# test data out changes on the falling edge, so a quarter period is left outside
[[timing.port]]
name = ["tap_tdo"]
modes = ["func", "mbist", "shift"]
output_pct = [0, 25]

# scan data, half the period of its clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads of every port, clocks too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained four-stream B-frame run
[[goal]]
figure = "bench_block_cycles"
max = 128

# request to first response beat, without contention
[[goal]]
figure = "bench_max_response_latency"
max = 5

# outline fixed at RTL freeze: 2280 x 1520 um, a 1.5:1 rectangle at 53%
# starting utilization of the frozen synthesis, macros included
[[goal]]
figure = "die_area_um2"
min = 3465000
max = 3466200
