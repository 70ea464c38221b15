# -----------------------------------------------------------------------------
# floorplan_pin_move.tcl : one cluster pin moved, for the floorplan trial
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)
place_pin -pin_name $::env(PIN) -layer M4 -location {112.0 30.0} -pin_size {0.084 0.024} -force_to_die_boundary
write_db $::env(MOVED)
