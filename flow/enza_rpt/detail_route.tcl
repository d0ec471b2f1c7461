source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]

# DETAILED ROUTE
# The layers are those of global routing, M2 to M7, and pins are reached from M1.
set drc_report [file join $output_dir drc.rpt]
proc route_details {} {
  detailed_route -output_drc $::drc_report -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1
}
route_details

# ANTENNAS
# The kit's LEF has no antenna rules, so the check finds nothing on ASAP7. A repair would need another
# detailed route.
for {set round 0} {[check_antennas -report_file [file join $output_dir antenna.rpt]] && $round < 3} {incr round} {
  repair_antennas
  route_details
}

# ROUTING CHECKS
# An unrouted net or an antenna fault stops the stage. Routing violations that the router leaves after 20
# iterations are counted in the summary and judged by sign-off's routing and DRC checks.
set violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [read [open $drc_report]]] : 0}]
set ::router_violations $violations
set antennas [check_antennas -report_file [file join $output_dir antenna.rpt]]
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {$antennas || [llength $open_nets]} {
  write_db [file rootname $::env(FLOW_OUTPUT)].failed.odb
  error "route: $antennas antenna faults and [llength $open_nets] nets without wires"
}
puts "route: every net routed, $violations routing violations left"

# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
# The SDC is read with the tree only once the wires are extracted, so that the port budgets count from
# the register nearest the mean arrival of the routed tree.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
