# ----------------------------------------------------------------------
# lsd_engine.toml
# Sign-off configuration of the engine partition
# ----------------------------------------------------------------------

include = "signoff/lsd_engine.limits.toml"
design  = "designs/lsd_engine.json"

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

# A scratch build of the same flow is judged with -D stage_dir=FOLDER
[vars]
stage_dir = "build/lsd_engine"

[files]
synth = "$stage_dir/1_synth.v"
odb   = "$stage_dir/6_final.odb"
gds   = "$stage_dir/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lsd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsd_engine.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the bank port (Vasteras-LSD Flow, section 4)
# ----------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.2, 40.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

# The reset and the scan inputs keep a minimum input delay of 0 in both
# modes (constraints/lsd_engine.func.sdc, lsd_engine.shift.sdc): only the
# bank port's inputs come from a request hop clocked 20 ps after the
# engine's port registers (Vasteras-LSD Specification, Clocking).
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx2_ASAP7_75t_L"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after placement"
