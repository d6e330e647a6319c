# ----------------------------------------------------------------------
# lsd_engine.toml
# Sign-off configuration of the engine partition
# ----------------------------------------------------------------------

include = "signoff/lsd_engine.limits.toml"
design  = "designs/lsd_engine.json"

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/lsd_engine/1_synth.v"
odb   = "build/lsd_engine/6_final.odb"
gds   = "build/lsd_engine/6_final.gds"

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
