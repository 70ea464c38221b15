# -----------------------------------------------------------------------------
# scratchpad_b1.toml : sign-off configuration of the B1 scratchpad
# -----------------------------------------------------------------------------
# A0's implementation settings stand in scratchpad.impl.toml, which both revisions include; the nets that the patch
# changed come from the layout build, as the exceptions of [frozen].
include = ["signoff/scratchpad.limits.toml", "signoff/scratchpad.impl.toml", "$b1/scratchpad/frozen.toml"]
design  = "designs/scratchpad_b1.json"

# B1 and A0 stand in these folders; a trial elsewhere sets them with -D.
[vars]
b1 = "build/b1"
a0 = "build"

[files]
synth = "$b1/scratchpad/synth.v"
def   = "$b1/scratchpad/final.def"
gds   = "$b1/scratchpad/final.gds"

# ---------------------------------------------------------------- metal-only revision
[frozen]
start  = "$a0/scratchpad/final.def"
keep   = ["placement", "base_layers", "pins", "outline"]
layers = ["M1"]
reason = "B1 is a metal-only revision of A0: it may change V1 and the layers above it, and reaches spare cells that A0 placed"

# ---------------------------------------------------------------- benches
# The row and load outcomes at one bank under B1's arbitration rule, which the top's ports do not show: a handler never
# reads a row before its packet is dispatched, so the top's bench cannot tell which of a row and a lane took a bank.
# The same bench then stores bytes and halfwords at every bank, delays a store's merged write behind a row write at
# every bank, and checks the round-robin order after idle cycles.
[[extra_bench]]
top      = "spad_b1_tb"
files    = ["tb/b1/spad_b1_tb.sv"]
defines  = ["REVISION_B1"]
# The bench runs its three skid levels in one run and reads no plusarg; the one given names that run.
plusargs = ["+levels=all"]
