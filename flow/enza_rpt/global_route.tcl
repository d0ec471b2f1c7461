source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

# GLOBAL ROUTE
global_route_all [file join $output_dir congestion.rpt]

# CONSTRAINTS ON ROUTED WIRES
# The session started with ideal clocks. The SDC is read with the tree only now that its wires are
# estimated, since the port budgets count from the register that sits nearest the mean arrival, and
# without wires that choice was 30 to 40 ps off the mean. The estimate skips the nets of an ideal clock,
# so the clock is propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_stage_summary [file join $output_dir before_repair.txt]

# TIMING REPAIR ON ROUTED WIRES
# The design is routed again from scratch after repair, as in the lane. The incremental route of the nets
# that repair and legalization changed stopped with GRT-0228 (an edge usage of 65535 against 3300) on the
# top placed anew on the r41 lane's views at commit 604de21, as it had in the trial of record r40.
# Sign-off's extraction read 34 pins over the 320 ps slew limit (worst 476 ps) where this estimate had
# passed them, so the repair keeps a margin below the limits.
repair_design -slew_margin 25 -cap_margin 15
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_route_all [file join $output_dir congestion_repair.rpt]

# REPORTS
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] .. common supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
