set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# GLOBAL ROUTE
global_route_all [file join $output_dir congestion.rpt]
write_stage_summary [file join $output_dir before_repair.txt]

# TIMING REPAIR ON ROUTED WIRES
# The design is routed again from scratch after repair. An incremental route of the nets that repair and
# legalization touched drew some of them, clock nets among them, with long detours (lane: -48.8 ps of setup
# and -26.2 ps of hold after a repair that had reached +0.8 and +10 ps).
# Sign-off's extraction read 109 pins over the 320 ps slew limit after the first route, where this estimate
# had passed them (the write data nets that reach all eight banks among them), so the repair keeps a margin
# below the limits.
repair_design -slew_margin $::env(FLOW_ROUTE_SLEW_MARGIN) -cap_margin $::env(FLOW_ROUTE_SLEW_MARGIN)
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 40 -verbose
legalize
check_placement -verbose
global_route_all [file join $output_dir congestion_repair.rpt]

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7. It stays for a kit that has them.
repair_antennas -iterations 5 -ratio_margin 30

# REPORTS
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
