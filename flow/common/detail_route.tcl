set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# DETAILED ROUTE
# Signals use the level's layers only, as set up from FLOW_MIN_LAYER and FLOW_MAX_LAYER. Cell pins on M1 are
# reached by the router's pin access.
# FLOW_ROUTE_ITERATIONS bounds the run, since violations that cannot be cleared keep the router going to its
# last iteration.
set drc_report [file join $output_dir drc.rpt]
detailed_route_all $drc_report $::env(FLOW_ROUTE_ITERATIONS)

# ANTENNAS
# Each repair adds diodes, which need another detailed route.
for {set round 0} {[check_antennas -report_file [file join $output_dir antenna.rpt]] && $round < 3} {incr round} {
  repair_antennas
  detailed_route_all $drc_report $::env(FLOW_ROUTE_ITERATIONS)
}
if {[check_antennas -report_file [file join $output_dir antenna.rpt]]} {
  error "route: antenna violations are left, see antenna.rpt"
}

# ROUTING CHECKS
# Violations that the router leaves are counted in the summary and shown by sign-off's routing check, which
# allows none.
check_routed_nets route

# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
read_extraction [file join $output_dir $design.spef]
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
