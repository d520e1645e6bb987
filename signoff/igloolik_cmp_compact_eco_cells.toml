include = "signoff/igloolik_cmp_compact.limits.toml"
design = "eco/igloolik_cmp_eco.json"
patience = 3

[files]
synth = "build/eco-compact/synth/netlist.v"
def = "build/flow-compact/results/asap7/igloolik_cmp/eco_cells/6_final.def"
gds = "build/flow-compact/results/asap7/igloolik_cmp/eco_cells/6_final.gds"

# ECO
# The patch is laid into the routed base layout as new cells, with every other cell locked. Ports, pins,
# outline and clock tree stay, and so do the top two metals and the vias above and below M8, which carry
# the power grid alone.
[frozen]
start = "build/flow-compact/results/asap7/igloolik_cmp/base/6_final.def"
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
# 5 x 3 bumps on a 40 um pitch over the 230.445 x 153.63 um die, 16 um pads, a point every 2 um along each strap under a pad
sources.VDD = [
  ["M9", 31.652, 28.815], ["M9", 31.652, 30.815], ["M9", 31.652, 32.815], ["M9", 31.652, 34.815], ["M9", 31.652, 36.815], ["M9", 31.652, 38.815], ["M9", 31.652, 40.815], ["M9", 31.652, 42.815], ["M9", 31.652, 44.815],
  ["M9", 118.052, 28.815], ["M9", 118.052, 30.815], ["M9", 118.052, 32.815], ["M9", 118.052, 34.815], ["M9", 118.052, 36.815], ["M9", 118.052, 38.815], ["M9", 118.052, 40.815], ["M9", 118.052, 42.815], ["M9", 118.052, 44.815],
  ["M9", 204.452, 28.815], ["M9", 204.452, 30.815], ["M9", 204.452, 32.815], ["M9", 204.452, 34.815], ["M9", 204.452, 36.815], ["M9", 204.452, 38.815], ["M9", 204.452, 40.815], ["M9", 204.452, 42.815], ["M9", 204.452, 44.815],
  ["M9", 74.852, 68.815], ["M9", 74.852, 70.815], ["M9", 74.852, 72.815], ["M9", 74.852, 74.815], ["M9", 74.852, 76.815], ["M9", 74.852, 78.815], ["M9", 74.852, 80.815], ["M9", 74.852, 82.815], ["M9", 74.852, 84.815],
  ["M9", 161.252, 68.815], ["M9", 161.252, 70.815], ["M9", 161.252, 72.815], ["M9", 161.252, 74.815], ["M9", 161.252, 76.815], ["M9", 161.252, 78.815], ["M9", 161.252, 80.815], ["M9", 161.252, 82.815], ["M9", 161.252, 84.815],
  ["M9", 31.652, 108.815], ["M9", 31.652, 110.815], ["M9", 31.652, 112.815], ["M9", 31.652, 114.815], ["M9", 31.652, 116.815], ["M9", 31.652, 118.815], ["M9", 31.652, 120.815], ["M9", 31.652, 122.815], ["M9", 31.652, 124.815],
  ["M9", 118.052, 108.815], ["M9", 118.052, 110.815], ["M9", 118.052, 112.815], ["M9", 118.052, 114.815], ["M9", 118.052, 116.815], ["M9", 118.052, 118.815], ["M9", 118.052, 120.815], ["M9", 118.052, 122.815], ["M9", 118.052, 124.815],
  ["M9", 204.452, 108.815], ["M9", 204.452, 110.815], ["M9", 204.452, 112.815], ["M9", 204.452, 114.815], ["M9", 204.452, 116.815], ["M9", 204.452, 118.815], ["M9", 204.452, 120.815], ["M9", 204.452, 122.815], ["M9", 204.452, 124.815],
]
sources.VSS = [
  ["M9", 72.252, 28.815], ["M9", 72.252, 30.815], ["M9", 72.252, 32.815], ["M9", 72.252, 34.815], ["M9", 72.252, 36.815], ["M9", 72.252, 38.815], ["M9", 72.252, 40.815], ["M9", 72.252, 42.815], ["M9", 72.252, 44.815],
  ["M9", 158.652, 28.815], ["M9", 158.652, 30.815], ["M9", 158.652, 32.815], ["M9", 158.652, 34.815], ["M9", 158.652, 36.815], ["M9", 158.652, 38.815], ["M9", 158.652, 40.815], ["M9", 158.652, 42.815], ["M9", 158.652, 44.815],
  ["M9", 29.052, 68.815], ["M9", 29.052, 70.815], ["M9", 29.052, 72.815], ["M9", 29.052, 74.815], ["M9", 29.052, 76.815], ["M9", 29.052, 78.815], ["M9", 29.052, 80.815], ["M9", 29.052, 82.815], ["M9", 29.052, 84.815],
  ["M9", 115.452, 68.815], ["M9", 115.452, 70.815], ["M9", 115.452, 72.815], ["M9", 115.452, 74.815], ["M9", 115.452, 76.815], ["M9", 115.452, 78.815], ["M9", 115.452, 80.815], ["M9", 115.452, 82.815], ["M9", 115.452, 84.815],
  ["M9", 201.852, 68.815], ["M9", 201.852, 70.815], ["M9", 201.852, 72.815], ["M9", 201.852, 74.815], ["M9", 201.852, 76.815], ["M9", 201.852, 78.815], ["M9", 201.852, 80.815], ["M9", 201.852, 82.815], ["M9", 201.852, 84.815],
  ["M9", 72.252, 108.815], ["M9", 72.252, 110.815], ["M9", 72.252, 112.815], ["M9", 72.252, 114.815], ["M9", 72.252, 116.815], ["M9", 72.252, 118.815], ["M9", 72.252, 120.815], ["M9", 72.252, 122.815], ["M9", 72.252, 124.815],
  ["M9", 158.652, 108.815], ["M9", 158.652, 110.815], ["M9", 158.652, 112.815], ["M9", 158.652, 114.815], ["M9", 158.652, 116.815], ["M9", 158.652, 118.815], ["M9", 158.652, 120.815], ["M9", 158.652, 122.815], ["M9", 158.652, 124.815],
]

# GOALS OF THE DERIVATIVE
# The margins and the clk_core insertion of the 1.0 GHz grade, kept at sign-off in both modes.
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
