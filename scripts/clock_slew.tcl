# INPUTS
foreach name {SLEW_DESIGN SLEW_MODE SLEW_CORNER SLEW_LIBS SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_LIMIT_PS SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_slew: environment variable $name is not set"
  }
}
foreach name {SLEW_LIBS SLEW_NETLIST SLEW_SPEF SLEW_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "clock_slew: $name $path cannot be read"
    }
  }
}
if {![string is double -strict $::env(SLEW_LIMIT_PS)] || $::env(SLEW_LIMIT_PS) <= 0} {
  error "clock_slew: SLEW_LIMIT_PS is $::env(SLEW_LIMIT_PS), not a positive number of ps"
}
set started [clock seconds]
set report [open $::env(SLEW_REPORT).new w]
set faults {}

proc note {line} {
  puts $::report $line
  puts $line
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# LIBRARIES AND NETLIST
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_DESIGN)
set masters [lsort -unique [lmap inst [get_cells -hierarchical *] {get_property $inst ref_name}]]
foreach master $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    error "clock_slew: cell $master has no timing view"
  }
}

# PARASITICS
# The tree builder's dummy loads drive no net, so extraction writes nothing for them. Every other driver
# must have parasitics, or its slew would be read from pin loads alone.
read_spef $::env(SLEW_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0)} continue
  }
  lappend missing $name
}
if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "clock_slew: nets without parasitics: [llength $missing], first [lrange $missing 0 9]"
}

# CONSTRAINTS
# The port budgets in the SDC count from the mean clock arrival, which needs the tree marked as built.
set ::clock_tree_built 1
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
}
if {![llength [all_clocks]]} {
  error "clock_slew: $::env(SLEW_SDC) defines no clock"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# CLOCK NETWORK
# Every pin that a clock reaches through buffers, inverters, gates and muxes, and every register and
# macro clock pin, whether a clock reaches it or not.
set register_pins [all_registers -clock_pins]
set pins {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    dict set pins [get_full_name $port] [list port $port]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set pins [get_full_name $pin] [list cell $pin]
  }
}
set unclocked {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  if {![dict exists $pins $name]} {
    lappend unclocked $name
    dict set pins $name [list cell $pin]
  }
}
if {![llength $register_pins] || [dict size $pins] == [llength $unclocked]} {
  error "clock_slew: no clock reaches a register clock pin"
}

set registers [dict create]
foreach pin $register_pins {
  dict set registers [get_full_name $pin] 1
}
set counts [dict create port 0 tree 0 gate 0 register 0 macro 0]
set worst [dict create]
set slews {}
dict for {name entry} $pins {
  lassign $entry kind object
  if {$kind eq "port"} {
    set group port
  } else {
    set cell [get_property [$object instance] ref_name]
    if {![string match *_ASAP7_75t_* $cell]} {
      set group macro
    } elseif {[dict exists $registers $name]} {
      set group register
    } elseif {[string match ICG* $cell]} {
      set group gate
    } else {
      set group tree
    }
  }
  set slew [sta::time_ui_sta [get_property $object slew_max]]
  lappend slews [list $name $slew $group]
  dict incr counts $group
  if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 1]} {
    dict set worst $group [list $name $slew]
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
set limit [expr {$::env(SLEW_LIMIT_PS) * 1e-12}]
set over [lmap entry $slews {expr {[lindex $entry 1] > $limit ? $entry : [continue]}}]
set over_counts [dict map {group count} $counts {llength [lsearch -all -index 2 -exact $over $group]}]

# REPORT
note "clock_slew $::env(SLEW_DESIGN) $::env(SLEW_MODE) $::env(SLEW_CORNER): [llength [get_cells -hierarchical *]] cells, clocks [join [lmap clock [all_clocks] {get_name $clock}] { }], limit $::env(SLEW_LIMIT_PS) ps"
dict for {group count} $counts {
  if {$count} {
    lassign [dict get $worst $group] name slew
    note [format "group %-8s %6d pins, %4d over, worst %6s ps at %s" $group $count [dict get $over_counts $group] [ps $slew] $name]
  }
}
lassign [lindex $slews 0] worst_name worst_slew
note "pins [llength $slews]"
note "worst_ps [ps $worst_slew] $worst_name"
note "over [llength $over]"
note "result [llength $slews] pins, worst [ps $worst_slew] ps at $worst_name, [llength $over] over $::env(SLEW_LIMIT_PS) ps"
foreach entry [lrange $over 0 19] {
  lassign $entry name slew group
  note [format "over_pin %6s ps %-8s %s" [ps $slew] $group $name]
}
if {[llength $over]} {
  lappend faults "slew: [llength $over] clock pins over $::env(SLEW_LIMIT_PS) ps, worst [ps $worst_slew] ps at $worst_name"
}
if {[llength $unclocked]} {
  note "unclocked [llength $unclocked] register clock pins, first [lrange $unclocked 0 4]"
  lappend faults "unclocked: no clock reaches [llength $unclocked] register clock pins"
}

# VERDICT
note "runtime_s [expr {[clock seconds] - $started}]"
foreach fault $faults {
  note "FAIL $fault"
}
note [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $report
file rename -force $::env(SLEW_REPORT).new $::env(SLEW_REPORT)
exit [expr {[llength $faults] ? 1 : 0}]
