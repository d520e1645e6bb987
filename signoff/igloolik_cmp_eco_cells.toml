include = "signoff/igloolik_cmp.limits.toml"
design = "eco/igloolik_cmp_eco.json"
patience = 3

[files]
synth = "build/eco/synth/netlist.v"
def = "build/flow/results/asap7/igloolik_cmp/eco_cells/6_final.def"
gds = "build/flow/results/asap7/igloolik_cmp/eco_cells/6_final.gds"

# ECO
# The patch is laid into the routed base layout as new cells, with every other cell locked. Ports, pins,
# outline and clock tree stay, and so do the top two metals and the vias above and below M8, which carry
# the power grid alone.
[frozen]
start = "build/flow/results/asap7/igloolik_cmp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# POWER
# The supplies are fed at bumps, not along every strap. Written by flow/power_sources.py from the final
# DEF: a 40 um bump array centred on the die, VDD and VSS in turn, each 16 um pad joined to the M9 straps
# of its net under it.
[power]
# 6 x 4 bumps on a 40 um pitch over the 254.34 x 169.56 um die, 16 um pads, a point every 2 um along each strap under a pad
sources.VDD = [
  ["M9", 31.652, 16.780], ["M9", 31.652, 18.780], ["M9", 31.652, 20.780], ["M9", 31.652, 22.780], ["M9", 31.652, 24.780], ["M9", 31.652, 26.780], ["M9", 31.652, 28.780], ["M9", 31.652, 30.780], ["M9", 31.652, 32.780],
  ["M9", 96.452, 16.780], ["M9", 96.452, 18.780], ["M9", 96.452, 20.780], ["M9", 96.452, 22.780], ["M9", 96.452, 24.780], ["M9", 96.452, 26.780], ["M9", 96.452, 28.780], ["M9", 96.452, 30.780], ["M9", 96.452, 32.780],
  ["M9", 182.852, 16.780], ["M9", 182.852, 18.780], ["M9", 182.852, 20.780], ["M9", 182.852, 22.780], ["M9", 182.852, 24.780], ["M9", 182.852, 26.780], ["M9", 182.852, 28.780], ["M9", 182.852, 30.780], ["M9", 182.852, 32.780],
  ["M9", 74.852, 56.780], ["M9", 74.852, 58.780], ["M9", 74.852, 60.780], ["M9", 74.852, 62.780], ["M9", 74.852, 64.780], ["M9", 74.852, 66.780], ["M9", 74.852, 68.780], ["M9", 74.852, 70.780], ["M9", 74.852, 72.780],
  ["M9", 139.652, 56.780], ["M9", 139.652, 58.780], ["M9", 139.652, 60.780], ["M9", 139.652, 62.780], ["M9", 139.652, 64.780], ["M9", 139.652, 66.780], ["M9", 139.652, 68.780], ["M9", 139.652, 70.780], ["M9", 139.652, 72.780],
  ["M9", 226.052, 56.780], ["M9", 226.052, 58.780], ["M9", 226.052, 60.780], ["M9", 226.052, 62.780], ["M9", 226.052, 64.780], ["M9", 226.052, 66.780], ["M9", 226.052, 68.780], ["M9", 226.052, 70.780], ["M9", 226.052, 72.780],
  ["M9", 31.652, 96.780], ["M9", 31.652, 98.780], ["M9", 31.652, 100.780], ["M9", 31.652, 102.780], ["M9", 31.652, 104.780], ["M9", 31.652, 106.780], ["M9", 31.652, 108.780], ["M9", 31.652, 110.780], ["M9", 31.652, 112.780],
  ["M9", 96.452, 96.780], ["M9", 96.452, 98.780], ["M9", 96.452, 100.780], ["M9", 96.452, 102.780], ["M9", 96.452, 104.780], ["M9", 96.452, 106.780], ["M9", 96.452, 108.780], ["M9", 96.452, 110.780], ["M9", 96.452, 112.780],
  ["M9", 182.852, 96.780], ["M9", 182.852, 98.780], ["M9", 182.852, 100.780], ["M9", 182.852, 102.780], ["M9", 182.852, 104.780], ["M9", 182.852, 106.780], ["M9", 182.852, 108.780], ["M9", 182.852, 110.780], ["M9", 182.852, 112.780],
  ["M9", 74.852, 136.780], ["M9", 74.852, 138.780], ["M9", 74.852, 140.780], ["M9", 74.852, 142.780], ["M9", 74.852, 144.780], ["M9", 74.852, 146.780], ["M9", 74.852, 148.780], ["M9", 74.852, 150.780], ["M9", 74.852, 152.780],
  ["M9", 139.652, 136.780], ["M9", 139.652, 138.780], ["M9", 139.652, 140.780], ["M9", 139.652, 142.780], ["M9", 139.652, 144.780], ["M9", 139.652, 146.780], ["M9", 139.652, 148.780], ["M9", 139.652, 150.780], ["M9", 139.652, 152.780],
  ["M9", 226.052, 136.780], ["M9", 226.052, 138.780], ["M9", 226.052, 140.780], ["M9", 226.052, 142.780], ["M9", 226.052, 144.780], ["M9", 226.052, 146.780], ["M9", 226.052, 148.780], ["M9", 226.052, 150.780], ["M9", 226.052, 152.780],
]
sources.VSS = [
  ["M9", 72.252, 16.780], ["M9", 72.252, 18.780], ["M9", 72.252, 20.780], ["M9", 72.252, 22.780], ["M9", 72.252, 24.780], ["M9", 72.252, 26.780], ["M9", 72.252, 28.780], ["M9", 72.252, 30.780], ["M9", 72.252, 32.780],
  ["M9", 137.052, 16.780], ["M9", 137.052, 18.780], ["M9", 137.052, 20.780], ["M9", 137.052, 22.780], ["M9", 137.052, 24.780], ["M9", 137.052, 26.780], ["M9", 137.052, 28.780], ["M9", 137.052, 30.780], ["M9", 137.052, 32.780],
  ["M9", 223.452, 16.780], ["M9", 223.452, 18.780], ["M9", 223.452, 20.780], ["M9", 223.452, 22.780], ["M9", 223.452, 24.780], ["M9", 223.452, 26.780], ["M9", 223.452, 28.780], ["M9", 223.452, 30.780], ["M9", 223.452, 32.780],
  ["M9", 29.052, 56.780], ["M9", 29.052, 58.780], ["M9", 29.052, 60.780], ["M9", 29.052, 62.780], ["M9", 29.052, 64.780], ["M9", 29.052, 66.780], ["M9", 29.052, 68.780], ["M9", 29.052, 70.780], ["M9", 29.052, 72.780],
  ["M9", 115.452, 56.780], ["M9", 115.452, 58.780], ["M9", 115.452, 60.780], ["M9", 115.452, 62.780], ["M9", 115.452, 64.780], ["M9", 115.452, 66.780], ["M9", 115.452, 68.780], ["M9", 115.452, 70.780], ["M9", 115.452, 72.780],
  ["M9", 180.252, 56.780], ["M9", 180.252, 58.780], ["M9", 180.252, 60.780], ["M9", 180.252, 62.780], ["M9", 180.252, 64.780], ["M9", 180.252, 66.780], ["M9", 180.252, 68.780], ["M9", 180.252, 70.780], ["M9", 180.252, 72.780],
  ["M9", 72.252, 96.780], ["M9", 72.252, 98.780], ["M9", 72.252, 100.780], ["M9", 72.252, 102.780], ["M9", 72.252, 104.780], ["M9", 72.252, 106.780], ["M9", 72.252, 108.780], ["M9", 72.252, 110.780], ["M9", 72.252, 112.780],
  ["M9", 137.052, 96.780], ["M9", 137.052, 98.780], ["M9", 137.052, 100.780], ["M9", 137.052, 102.780], ["M9", 137.052, 104.780], ["M9", 137.052, 106.780], ["M9", 137.052, 108.780], ["M9", 137.052, 110.780], ["M9", 137.052, 112.780],
  ["M9", 223.452, 96.780], ["M9", 223.452, 98.780], ["M9", 223.452, 100.780], ["M9", 223.452, 102.780], ["M9", 223.452, 104.780], ["M9", 223.452, 106.780], ["M9", 223.452, 108.780], ["M9", 223.452, 110.780], ["M9", 223.452, 112.780],
  ["M9", 29.052, 136.780], ["M9", 29.052, 138.780], ["M9", 29.052, 140.780], ["M9", 29.052, 142.780], ["M9", 29.052, 144.780], ["M9", 29.052, 146.780], ["M9", 29.052, 148.780], ["M9", 29.052, 150.780], ["M9", 29.052, 152.780],
  ["M9", 115.452, 136.780], ["M9", 115.452, 138.780], ["M9", 115.452, 140.780], ["M9", 115.452, 142.780], ["M9", 115.452, 144.780], ["M9", 115.452, 146.780], ["M9", 115.452, 148.780], ["M9", 115.452, 150.780], ["M9", 115.452, 152.780],
  ["M9", 180.252, 136.780], ["M9", 180.252, 138.780], ["M9", 180.252, 140.780], ["M9", 180.252, 142.780], ["M9", 180.252, 144.780], ["M9", 180.252, 146.780], ["M9", 180.252, 148.780], ["M9", 180.252, 150.780], ["M9", 180.252, 152.780],
]

# RELEASE 1.2 GOALS
# Margins kept at sign-off in both modes, and the clk_core insertion of the planned distribution.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max = 0.285

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# FURTHER PORT BUDGETS
[[timing.port]]
name = "rst_fabric_n"
input_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous resets, each into the two-flop synchronizer of its cmp_reset_sync, which asserts and releases on the clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.update_request*"]
reason = "update request, a level from clk_apb into the two-flop cmp_sync of the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.update_ack*"]
reason = "update acknowledge, a level from clk_core into the two-flop cmp_sync of the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.report[*", "u_registers.display_off*", "u_timing.vblank*"]
reason = "status reports and blanking, levels from clk_core held for at least a frame, into the two-flop cmp_sync of the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_*.q*", "u_registers.g_plane*.q*"]
gated_by = ["u_registers.u_request_sync.sync_out*"]
reason = "staged configuration, held still while the update request is up, and loaded into the core's active set only at a frame start after the request has passed its synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the byte-address bits below them are ignored, as the register map states"
