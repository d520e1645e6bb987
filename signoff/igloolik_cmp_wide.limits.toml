kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0            # 3 mW for each 256 x 128 of line buffer: two in one macro
macro_mw.fakeregfile_128x64 = 2.0

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "disp_*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# OUTLINE
# Derivative on 256 x 256 line-buffer macros, two for each video plane: the 1.0 GHz grade's die,
# 251.505 x 167.670 um (42,169.8 um2), so that it drops into the same place on the chip.
[[goal]]
figure = "die_area_um2"
max = 42170.0
