# -----------------------------------------------------------------------------
# scratchpad.toml : sign-off configuration of the scratchpad partition
# -----------------------------------------------------------------------------
include = "signoff/scratchpad.limits.toml"
design  = "designs/scratchpad.json"

[files]
synth = "build/scratchpad/synth.v"
def   = "build/scratchpad/final.def"
gds   = "build/scratchpad/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/scratchpad/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scratchpad/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
