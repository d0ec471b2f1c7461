source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports
repair_design
legalize
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired to the slow corner and hold to the fast one, with a margin beyond the uncertainty.
# A level whose tree advances its macros' clocks leaves hold to the tree stage (FLOW_PLACE_HOLD_REPAIR = 0),
# since hold buffers put in with ideal clocks would stay on paths that no longer need them.
repair_timing -setup -verbose
if {![info exists ::env(FLOW_PLACE_HOLD_REPAIR)] || $::env(FLOW_PLACE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
}
legalize
optimize_mirroring
estimate_parasitics -placement

# REPORTS
set report [file join $output_dir timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -digits 1 >> $report

check_placement -verbose

utl::teeStringBegin
report_design_area
set area_line [utl::teeStringEnd]
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_line -> area utilization
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set summary [open [file join $output_dir summary.txt] w]
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary "cell_area_um2 $area"
puts $summary "utilization_pct $utilization"
close $summary

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
