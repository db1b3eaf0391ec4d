# Rubellite-TPE sign-off limits, from the specification.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; this ceiling is twice that.
cells = 66000

[limits]
# 2% at 1.25 times peak power; static drop scales with current, so 1.6% at peak.
ir_drop_pct = 1.6

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample stream, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Frame strobe from the chip timer, north edge
[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Estimate stream to the servo block, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Every port in scan shift, against the tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Full frame, 128 movers: every estimate within 900 cycles of the first sample
[[goal]]
figure = "bench_frame_cycles"
max = 900

# Outline at the starting utilization of 56%, fixed at RTL freeze. The frozen RTL's 797,000 um2 of
# cells (every register a scan flop) over 56%, plus 1,887,186 um2 of macros, give a core of
# 3.311 mm2; with pin margins the 3:2 die is about 2239 x 1493 um, 3.342 mm2. The bound leaves
# row and site rounding.
[[goal]]
figure = "die_area_um2"
max = 3350000
