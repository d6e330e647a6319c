# ----------------------------------------------------------------------
# lsd_top.toml
# Sign-off configuration of the subsystem top level
# ----------------------------------------------------------------------

include  = ["signoff/lsd_top.limits.toml", "signoff/lsd_top.sources.toml"]
design   = "designs/lsd_top.json"
patience = 4

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/lsd_top/1_synth.v"
odb   = "build/lsd_top/6_final.odb"
gds   = "build/lsd_top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lsd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsd_top.shift.sdc"]

# ----------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "lsd_engine"
lef  = "build/lsd_engine/views/lsd_engine.lef"
gds  = "build/lsd_engine/6_final.gds"
lib  = { slow = "build/lsd_engine/views/lsd_engine_SS.lib", typical = "build/lsd_engine/views/lsd_engine_TT.lib", fast = "build/lsd_engine/views/lsd_engine_FF.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out[35]", "scan_out[34]", "scan_out[33]", "scan_out[32]"]
stage  = "layout"
reason = "the top's own chains are stitched after placement"
