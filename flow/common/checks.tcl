source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]

# TIMING CONSTRAINTS
# Any endpoint without a constraint, unclocked register, loop or clock problem fails the stage.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  error "checks: check_setup is not clean:\n[join [lrange [split $setup_log \n] 0 20] \n]"
}

# MACROS
check_macros_legal

# SUPPLY
source [file join [file dirname [info script]] supply_checks.tcl]

set report [open $::env(FLOW_OUTPUT) w]
puts $report "check_setup clean"
puts $report "macros legal"
puts $report "supply connected"
close $report
