foreach name {VIEWS_DESIGN VIEWS_CORNER VIEWS_LIBS VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_OUTPUT VIEWS_CLOCK_REPORT
    FLOW_PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: environment variable $name is not set"
  }
}
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)

# LIBRARIES AND DESIGN
# One corner per session, since a model written with several corners loaded takes the slow corner's
# clock to output. The lanes are macros here, timed by their own views.
source $::env(FLOW_PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The clock is propagated before the SDC picks the register nearest the mean arrival.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
  error "views: $::env(VIEWS_SDC) failed: $message"
}
if {[regexp -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log line]} {
  error "views: $::env(VIEWS_SDC) gave a warning: $line"
}

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_OUTPUT)
set mean [mean_clock_arrival clk]
if {$mean <= 0.0} {
  error "views: no mean clock arrival in $design"
}
set channel [open $::env(VIEWS_OUTPUT) a]
puts $channel [format "/* mean_register_clock_arrival_ps %.2f */" $mean]
close $channel

# CLOCK ARRIVAL
# Each register's arrival is the midpoint of its early and late arrival, macros aside. A macro's tap is
# that of its clk pin, and a lane's registers stand at its tap plus the mean in the lane's view.
proc midpoint {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set times {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend times [midpoint $pin]
}
if {![llength $times]} {
  error "views: no register clock pin in $design"
}
set report [open $::env(VIEWS_CLOCK_REPORT) w]
puts $report "corner $corner"
puts $report [format "registers %d earliest %.1f latest %.1f mean %.1f" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts $report [format "mean_register_clock_arrival_ps %.2f" $mean]
foreach db_inst [[ord::get_db_block] getInsts] {
  if {![[$db_inst getMaster] isBlock]} continue
  set clock_pin [get_pins -quiet [$db_inst getName]/clk]
  if {![llength $clock_pin]} continue
  puts $report [format "tap %s %s %.1f" [$db_inst getName] [[$db_inst getMaster] getName] [midpoint $clock_pin]]
}
close $report
puts "views: $::env(VIEWS_OUTPUT) written"
