# Claytonia-DDC sign-off limits of the 1.25 GHz speed grade: the statement of work's targets (Targets) at an 800 ps
# main clock, with the west and east interface budgets kept at their share of the cycle (40% and 65%).
# Every target holds at SS (0.63 V, 100 C) with OCV; hold is also checked at FF.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling of twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop is judged at the slow corner, with the stated macro powers.
[power]
corner = "SS"
# The stated macro powers scaled with the clock: 1.2 and 2.5 mW at 1.125 GHz become 1.34 and 2.78 mW at 1.25 GHz.
macro_mw = { fakeram7_64x21 = 1.34, fakeregfile_64x64 = 2.78 }

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# ADC samples, west edge: 40% of the cycle, as 356 ps of 889
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

# Carrier-recovery interface, east edge: 65% of the cycle, as 578 ps of 889
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["bb_*"]
modes = ["func"]
output_ns = [0.0, 0.520]
load_ff = 10

# Register ring, north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput: one baseband sample per cycle, from the sustained workload
[[goal]]
figure = "bench_out_samples_per_cycle"
min = 1.0

# Loop latency: error word at the pins to rotated output, worst over the directed steps
[[goal]]
figure = "bench_loop_latency_cycles"
max = 12

# Outline and pins of the 1.125 GHz design: die 164.646 x 104.490 um
[[goal]]
figure = "die_area_um2"
min = 17198
max = 17210

# Standard-cell power at the sustained workload, SS: 25.2 pJ per output sample, as the 28.4 mW goal at 1.125 GHz
# The macros' share is the views' estimate, which charges every clock edge, so the total is reported and not bounded.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 31.6

# Timing margins held since release 1.0: setup at SS and hold at FF, worst over both modes
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Standard-cell area: about 6% over the 8,298 um2 delivered at 1.125 GHz, in the same outline
[[goal]]
figure = "cell_area_um2"
max = 8800
