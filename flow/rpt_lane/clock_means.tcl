# LANE CLOCK MEANS BY MODE
# The mean clock arrival of the lane's registers from its clock pin, at the session's one corner
# (FLOW_CORNERS, as for the views), with scan_en low (func) and high (shift), from the routed lane. Shift
# mode holds scan_en high, and the timer passes no rising edge through a clock gate whose test enable is
# held high (a trap of this timer on ASAP7's ICG), so fewer registers count there, as in the flat run; the
# file gives each mode's count. The top's taps stage takes the difference
# between the two modes: on the r42 top, its shift offsets read with the views' func mean alone stood
# 6.0 to 6.7 ps above the flat run's, and this difference is 5.0 ps at SS and 5.3 ps at FF on the r41 lane.
# A placed lane has ideal clocks and no arrival to give, and the file says only that.
set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCK_TREE_BUILT)] && $::env(FLOW_CLOCK_TREE_BUILT)}]
source [file join [file dirname [info script]] .. common setup.tcl]
set lines {}
if {!$::clock_tree_built} {
  lappend lines "ideal"
} else {
  set spef [file rootname $::env(FLOW_OUTPUT)].spef
  read_extraction $spef
  file delete $spef
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    set mean [mean_clock_arrival clk]
    set registers [dict size [lindex [::clock_arrival::measure clk] 1]]
    if {$mean <= 0.0 || !$registers} {
      error "clock_means: no clock arrival at the lane's registers in $mode mode"
    }
    lappend lines [format "%s %.2f %d" $mode $mean $registers]
  }
}
set channel [open $::env(FLOW_OUTPUT) w]
puts $channel "# mode mean_register_clock_arrival_ps registers at $::corners, written by flow/rpt_lane/clock_means.tcl"
puts $channel [join $lines \n]
close $channel
