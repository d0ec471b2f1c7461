set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# DETAILED ROUTE
# Signals use the level's layers only, as set up from FLOW_MIN_LAYER and FLOW_MAX_LAYER. Cell pins on M1 are
# reached by the router's pin access.
# FLOW_ROUTE_ITERATIONS bounds the run, since violations that cannot be cleared keep the router going to its
# last iteration.
set drc_report [file join $output_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1

# ANTENNAS
# Each repair adds diodes, which need another detailed route.
for {set round 0} {[check_antennas -report_file [file join $output_dir antenna.rpt]] && $round < 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1
}
if {[check_antennas -report_file [file join $output_dir antenna.rpt]]} {
  error "route: antenna violations are left, see antenna.rpt"
}

# ROUTING CHECKS
# An unrouted net stops the stage. Violations that the router leaves are counted in the summary and shown
# by sign-off's routing check, which allows none.
set violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [read [open $drc_report]]] : 0}]
set ::router_violations $violations
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "route: [llength $open_nets] nets have no wires, first [lindex $open_nets 0]"
}
puts "route: every net routed, $violations routing violations left"

# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $output_dir $design.spef]
read_spef [file join $output_dir $design.spef]
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
