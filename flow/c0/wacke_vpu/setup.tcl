# -----------------------------------------------------------------------------
# setup.tcl : top-level settings of revision C0
# -----------------------------------------------------------------------------

source flow/wacke_vpu/setup.tcl
source flow/c0/grade.tcl

# ---------------------------------------------------------------- floorplan
# The ports that A0's floorplan leaves to the pin placer stand where A0's do; the stream ports face the band's pins.
set fixed_pins flow/c0/wacke_vpu/a0_pins.tcl

# Rows of the strip held at half density above the north clusters' operation pins (floorplan.tcl).
set operation_pin_reach   42.0
set operation_row_height  14.0
set operation_row_density 50

# ---------------------------------------------------------------- placement
# C0 keeps no reserve for a known cone.
set reserve_nets {}
set reserve_pins {}

# Timing-driven placement keeps no buffer or size of its own. It repairs at overflows of 0.3 and 0.18, with the
# cells still half spread, and A0's placement kept 23% more cell area from it (24% in C0's first run), its largest
# class of added cells. The repair after placement sizes against the final wires instead.
set place_options {-keep_resize_below_overflow 0}

# ---------------------------------------------------------------- global route
# The strip's M5 strap pairs take 6 of a gcell's 21 horizontal tracks with their via stacks to the rails, and the
# gcells beside them are left one track over where the issue logic is dense: two to three in C0's third attempt,
# none with A0's pins, and one to six with the scheduler mends of run scheduler_fixes, whatever 200 full
# rounds of the router do. The stage accepts up to eight such edges, and the detailed route must still end with no
# violation.
set route_adjust         0.25
set groute_options       {-congestion_iterations 200}
set route_overflow_limit 8

# Repair leaves the scan-enable tree alone while case analysis holds scan_en, and the first whole sign-off run read
# 35 scan-enable pins at 327.7 ps against 320 ps behind one BUFx2. The global-route repair frees scan_en and keeps
# 10% of each slew limit in hand.
set scan_enable_repair    1
set groute_design_options {-slew_margin 10}

# ---------------------------------------------------------------- clock tree
# The instruction buffers feed the decoder, their worse side (+105 ps at C0's first final, +220 ps into them), so
# they aim 30 ps before the mean of their registers (run c0_paths).
set macro_clock_offset -30.0

# ---------------------------------------------------------------- routed repair
# Sign-off read 35 scan-enable pins of the top at 327.7 ps against the 320 ps limit, 2.4% over the flow's own
# reading, so the routed ECO repairs slew with 10% of each limit in hand.
set routed_slew_margin 10
