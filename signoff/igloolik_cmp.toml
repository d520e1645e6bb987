include = "signoff/igloolik_cmp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/synth/igloolik_cmp.v"
def = "build/flow/results/final/igloolik_cmp.def"
gds = "build/flow/results/final/igloolik_cmp.gds"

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
modes = ["func"]
reason = "asynchronous resets, each into the two-flop synchronizer of its cmp_reset_sync, which asserts and releases on the clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan-chain elements whose outputs also feed the next element; test_mode holds the synchronized resets inactive and the tester holds the reset inputs still while it shifts"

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
