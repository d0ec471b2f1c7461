set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FILL
# Every row is filled, since the kit's deck reads the wells and rails as continuous.
filler_placement $::env(FLOW_FILL_CELLS)
check_placement -verbose

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]

# FINAL DATABASE AND DEF
# The DEF feeds the GDS stream.
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
