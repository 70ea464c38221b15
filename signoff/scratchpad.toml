# -----------------------------------------------------------------------------
# scratchpad.toml : sign-off configuration of the scratchpad partition
# -----------------------------------------------------------------------------
# The implementation settings, shared with revision B1, stand in scratchpad.impl.toml.
include = ["signoff/scratchpad.limits.toml", "signoff/scratchpad.impl.toml"]
design  = "designs/scratchpad.json"

[files]
synth = "build/scratchpad/synth.v"
def   = "build/scratchpad/final.def"
gds   = "build/scratchpad/final.gds"
