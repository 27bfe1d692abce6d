# Dalkey-DDC: limits from the specification
kind = "block"
kit = "asap7"

# planned cells: synthesis may hold 1.5 times this, buffers and ties aside.
# The statement of work estimated about 50,000 placed instances. Trial
# synthesis gave about 110,000 cells, and the placed design holds about
# 120,000 standard cells.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# functional periods
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["fclk_a", "fclk_b"]
modes = ["func"]
period_ns = 2.0345

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 10.0

# scan shift at 100 MHz in every domain
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# uncertainty [hold, setup]
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fclk_a", "fclk_b"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.300]

# lanes: data valid 220 ps before to 220 ps after each forwarded edge
[[timing.port]]
name = ["lane_a_data*", "lane_a_frame", "lane_b_data*", "lane_b_frame"]
modes = ["func"]
input_ns = [0.220, 0.7973]
against = "pin"
both_edges = true

# AXI4-Stream outputs on core_clk
[[timing.port]]
name = ["m_axis_a_*", "m_axis_b_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# register port on ctl_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports, and any port that the shift mode times
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# drop judged at the slow corner, with the specification's SRAM powers
[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 3.0, fakeram_256x64 = 5.0, fakeram7_64x256 = 5.0 }

# both lanes at full rate, no sample lost
[[goal]]
figure = "bench_throughput_msps"
min = 491.0

# pin to stream, outputs not back-pressured
[[goal]]
figure = "bench_worst_latency_ns"
max = 2000.0

# outline at RTL freeze: 1.5:1 from 52% starting utilization,
# die 273.78 x 182.52 um
[[goal]]
figure = "die_area_um2"
max = 49971.0
