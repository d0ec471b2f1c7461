source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]

# OUTLINE AND MACROS
# The level's own script sets up the die, the tracks and the macros, and gives macro_halo in um.
source $::env(FLOW_FLOORPLAN_TCL)

# TAPS
# Rows are cut a halo away from every macro, and taps stand 25 um apart, inside the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(FLOW_TAP_CELL) \
  -endcap_master $::env(FLOW_TAP_CELL) \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# TIE CELLS
# Each tied pin gets its own tie cell, placed later beside it.
foreach tie $::env(FLOW_TIE_CELLS) {
  repair_tie_fanout -separation 0 $tie
}
if {[llength [info procs regroup_ties]]} {
  regroup_ties
}

check_macros_legal
write_db $::env(FLOW_OUTPUT)
