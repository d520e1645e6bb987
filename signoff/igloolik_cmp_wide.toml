include = "signoff/igloolik_cmp_wide.limits.toml"
design = "design_wide.json"
patience = 3

[files]
synth = "build/flow-wide/synth/netlist.v"
def = "build/flow-wide/results/asap7/igloolik_cmp/base/6_final.def"
gds = "build/flow-wide/results/asap7/igloolik_cmp/base/6_final.gds"

# DROP-IN
# The derivative drops in for the 1.0 GHz grade: ports, pin shapes and order, outline, and the top two
# metals with the vias above and below M8, which carry the power grid alone, are those of that grade's
# layout. Its line buffers are the one intended difference, so the start is that grade's final DEF without
# them (make's rule for build/flow-wide/dropin/start.def).
[frozen]
start = "build/flow-wide/dropin/start.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the derivative on wide line-buffer macros is a drop-in layout for the 1.0 GHz grade"

# POWER
# The supplies are fed at bumps, not along every strap. Written by flow/power_sources.py from the final
# DEF: a 40 um bump array centred on the die, VDD and VSS in turn, each 16 um pad joined to the M9 straps
# of its net under it.
[power]
# 6 x 4 bumps on a 40 um pitch over the 251.505 x 167.67 um die, 16 um pads, a point every 2 um along each strap under a pad
sources.VDD = [
  ["M9", 31.652, 15.835], ["M9", 31.652, 17.835], ["M9", 31.652, 19.835], ["M9", 31.652, 21.835], ["M9", 31.652, 23.835], ["M9", 31.652, 25.835], ["M9", 31.652, 27.835], ["M9", 31.652, 29.835], ["M9", 31.652, 31.835],
  ["M9", 96.452, 15.835], ["M9", 96.452, 17.835], ["M9", 96.452, 19.835], ["M9", 96.452, 21.835], ["M9", 96.452, 23.835], ["M9", 96.452, 25.835], ["M9", 96.452, 27.835], ["M9", 96.452, 29.835], ["M9", 96.452, 31.835],
  ["M9", 182.852, 15.835], ["M9", 182.852, 17.835], ["M9", 182.852, 19.835], ["M9", 182.852, 21.835], ["M9", 182.852, 23.835], ["M9", 182.852, 25.835], ["M9", 182.852, 27.835], ["M9", 182.852, 29.835], ["M9", 182.852, 31.835],
  ["M9", 74.852, 55.835], ["M9", 74.852, 57.835], ["M9", 74.852, 59.835], ["M9", 74.852, 61.835], ["M9", 74.852, 63.835], ["M9", 74.852, 65.835], ["M9", 74.852, 67.835], ["M9", 74.852, 69.835], ["M9", 74.852, 71.835],
  ["M9", 139.652, 55.835], ["M9", 139.652, 57.835], ["M9", 139.652, 59.835], ["M9", 139.652, 61.835], ["M9", 139.652, 63.835], ["M9", 139.652, 65.835], ["M9", 139.652, 67.835], ["M9", 139.652, 69.835], ["M9", 139.652, 71.835],
  ["M9", 226.052, 55.835], ["M9", 226.052, 57.835], ["M9", 226.052, 59.835], ["M9", 226.052, 61.835], ["M9", 226.052, 63.835], ["M9", 226.052, 65.835], ["M9", 226.052, 67.835], ["M9", 226.052, 69.835], ["M9", 226.052, 71.835],
  ["M9", 31.652, 95.835], ["M9", 31.652, 97.835], ["M9", 31.652, 99.835], ["M9", 31.652, 101.835], ["M9", 31.652, 103.835], ["M9", 31.652, 105.835], ["M9", 31.652, 107.835], ["M9", 31.652, 109.835], ["M9", 31.652, 111.835],
  ["M9", 96.452, 95.835], ["M9", 96.452, 97.835], ["M9", 96.452, 99.835], ["M9", 96.452, 101.835], ["M9", 96.452, 103.835], ["M9", 96.452, 105.835], ["M9", 96.452, 107.835], ["M9", 96.452, 109.835], ["M9", 96.452, 111.835],
  ["M9", 182.852, 95.835], ["M9", 182.852, 97.835], ["M9", 182.852, 99.835], ["M9", 182.852, 101.835], ["M9", 182.852, 103.835], ["M9", 182.852, 105.835], ["M9", 182.852, 107.835], ["M9", 182.852, 109.835], ["M9", 182.852, 111.835],
  ["M9", 74.852, 135.835], ["M9", 74.852, 137.835], ["M9", 74.852, 139.835], ["M9", 74.852, 141.835], ["M9", 74.852, 143.835], ["M9", 74.852, 145.835], ["M9", 74.852, 147.835], ["M9", 74.852, 149.835], ["M9", 74.852, 151.835],
  ["M9", 139.652, 135.835], ["M9", 139.652, 137.835], ["M9", 139.652, 139.835], ["M9", 139.652, 141.835], ["M9", 139.652, 143.835], ["M9", 139.652, 145.835], ["M9", 139.652, 147.835], ["M9", 139.652, 149.835], ["M9", 139.652, 151.835],
  ["M9", 226.052, 135.835], ["M9", 226.052, 137.835], ["M9", 226.052, 139.835], ["M9", 226.052, 141.835], ["M9", 226.052, 143.835], ["M9", 226.052, 145.835], ["M9", 226.052, 147.835], ["M9", 226.052, 149.835], ["M9", 226.052, 151.835],
]
sources.VSS = [
  ["M9", 72.252, 15.835], ["M9", 72.252, 17.835], ["M9", 72.252, 19.835], ["M9", 72.252, 21.835], ["M9", 72.252, 23.835], ["M9", 72.252, 25.835], ["M9", 72.252, 27.835], ["M9", 72.252, 29.835], ["M9", 72.252, 31.835],
  ["M9", 137.052, 15.835], ["M9", 137.052, 17.835], ["M9", 137.052, 19.835], ["M9", 137.052, 21.835], ["M9", 137.052, 23.835], ["M9", 137.052, 25.835], ["M9", 137.052, 27.835], ["M9", 137.052, 29.835], ["M9", 137.052, 31.835],
  ["M9", 223.452, 15.835], ["M9", 223.452, 17.835], ["M9", 223.452, 19.835], ["M9", 223.452, 21.835], ["M9", 223.452, 23.835], ["M9", 223.452, 25.835], ["M9", 223.452, 27.835], ["M9", 223.452, 29.835], ["M9", 223.452, 31.835],
  ["M9", 29.052, 55.835], ["M9", 29.052, 57.835], ["M9", 29.052, 59.835], ["M9", 29.052, 61.835], ["M9", 29.052, 63.835], ["M9", 29.052, 65.835], ["M9", 29.052, 67.835], ["M9", 29.052, 69.835], ["M9", 29.052, 71.835],
  ["M9", 115.452, 55.835], ["M9", 115.452, 57.835], ["M9", 115.452, 59.835], ["M9", 115.452, 61.835], ["M9", 115.452, 63.835], ["M9", 115.452, 65.835], ["M9", 115.452, 67.835], ["M9", 115.452, 69.835], ["M9", 115.452, 71.835],
  ["M9", 180.252, 55.835], ["M9", 180.252, 57.835], ["M9", 180.252, 59.835], ["M9", 180.252, 61.835], ["M9", 180.252, 63.835], ["M9", 180.252, 65.835], ["M9", 180.252, 67.835], ["M9", 180.252, 69.835], ["M9", 180.252, 71.835],
  ["M9", 72.252, 95.835], ["M9", 72.252, 97.835], ["M9", 72.252, 99.835], ["M9", 72.252, 101.835], ["M9", 72.252, 103.835], ["M9", 72.252, 105.835], ["M9", 72.252, 107.835], ["M9", 72.252, 109.835], ["M9", 72.252, 111.835],
  ["M9", 137.052, 95.835], ["M9", 137.052, 97.835], ["M9", 137.052, 99.835], ["M9", 137.052, 101.835], ["M9", 137.052, 103.835], ["M9", 137.052, 105.835], ["M9", 137.052, 107.835], ["M9", 137.052, 109.835], ["M9", 137.052, 111.835],
  ["M9", 223.452, 95.835], ["M9", 223.452, 97.835], ["M9", 223.452, 99.835], ["M9", 223.452, 101.835], ["M9", 223.452, 103.835], ["M9", 223.452, 105.835], ["M9", 223.452, 107.835], ["M9", 223.452, 109.835], ["M9", 223.452, 111.835],
  ["M9", 29.052, 135.835], ["M9", 29.052, 137.835], ["M9", 29.052, 139.835], ["M9", 29.052, 141.835], ["M9", 29.052, 143.835], ["M9", 29.052, 145.835], ["M9", 29.052, 147.835], ["M9", 29.052, 149.835], ["M9", 29.052, 151.835],
  ["M9", 115.452, 135.835], ["M9", 115.452, 137.835], ["M9", 115.452, 139.835], ["M9", 115.452, 141.835], ["M9", 115.452, 143.835], ["M9", 115.452, 145.835], ["M9", 115.452, 147.835], ["M9", 115.452, 149.835], ["M9", 115.452, 151.835],
  ["M9", 180.252, 135.835], ["M9", 180.252, 137.835], ["M9", 180.252, 139.835], ["M9", 180.252, 141.835], ["M9", 180.252, 143.835], ["M9", 180.252, 145.835], ["M9", 180.252, 147.835], ["M9", 180.252, 149.835], ["M9", 180.252, 151.835],
]

# GOALS OF THE DERIVATIVE
# Margins kept at sign-off in both modes and the clk_core insertion of the planned distribution, as for the
# 1.0 GHz grade, and the power of the bench workload at TT with four macros fewer.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max = 0.285

[[goal]]
figure = "power_mw"
max = 88.0

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 22.35

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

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
