source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

# DETAILED ROUTE
# The layers are those of global routing, M2 to M7, and pins are reached from M1.
set drc_report [file join $output_dir drc.rpt]
detailed_route_all $drc_report 20

# ANTENNAS
# The kit's LEF has no antenna rules, so the check finds nothing on ASAP7. A repair would need another
# detailed route.
for {set round 0} {[check_antennas -report_file [file join $output_dir antenna.rpt]] && $round < 3} {incr round} {
  repair_antennas
  detailed_route_all $drc_report 20
}

# ROUTING CHECKS
# An unrouted net or an antenna fault stops the stage. Routing violations that the router leaves after 20
# iterations are counted in the summary and judged by sign-off's routing and DRC checks.
set antennas [check_antennas -report_file [file join $output_dir antenna.rpt]]
if {$antennas} {
  write_db [file rootname $::env(FLOW_OUTPUT)].failed.odb
  error "route: $antennas antenna faults"
}
check_routed_nets route

# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
# The SDC is read with the tree only once the wires are extracted, so that the port budgets count from
# the register nearest the mean arrival of the routed tree.
read_extraction [file join $output_dir $design.spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
