foreach name {VIEWS_DESIGN VIEWS_MODE VIEWS_CORNER VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: environment variable $name is not set"
  }
}
foreach name {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
  if {![file readable $::env($name)]} {
    error "views: $::env($name) cannot be read"
  }
}
set design $::env(VIEWS_DESIGN)

# Messages of a read are captured, and any warning fails the view.
proc read_view {command path} {
  sta::redirect_string_begin
  set failed [catch {$command $path} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "views: $command $path failed: $message"
  }
  if {[regexp -line {^Warning.*$} $log line]} {
    error "views: $command $path gave a warning: $line"
  }
}

# NETLIST
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_view read_verilog $::env(VIEWS_NETLIST)
link_design $design
set masters [lsort -unique [lmap inst [get_cells *] {get_property $inst ref_name}]]
foreach master $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    error "views: cell $master of $::env(VIEWS_NETLIST) has no timing view"
  }
}
puts "views: $::env(VIEWS_NETLIST) linked, [llength [get_cells *]] instances of [llength $masters] cells"

# PARASITICS
# The tree builder's dummy loads drive no net, so extraction writes nothing for them. Every other driver
# must be annotated in full.
read_view read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
    incr unloaded
    continue
  }
  lappend missing $name
}
if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "views: $::env(VIEWS_SPEF) leaves drivers unannotated ([llength $missing]), first [lrange $missing 0 9]"
}
puts "views: $::env(VIEWS_SPEF) annotates every loaded net, $unloaded drivers without loads left out"

# CONSTRAINTS
# The clock is propagated before the SDC picks the register nearest the mean arrival.
set ::clock_tree_built 1
read_view read_sdc $::env(VIEWS_SDC)
# Constraint gaps are sign-off's to judge, not a mismatch of the views, so they are only listed.
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
foreach line [regexp -all -inline -line {^Warning.*$} $setup_log] {
  puts "views: note, check_setup: $line"
}
puts [format "views: %s read, %s mode at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $::env(VIEWS_SDC) \
  $::env(VIEWS_MODE) $::env(VIEWS_CORNER) [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "VIEWS READ PASS"
