# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP FLAT_LANE FLAT_TOP_NETLIST FLAT_LANE_NETLIST
    FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_TOP_SDC FLAT_LANE_SDC FLAT_CLOCKS FLAT_LINK_SKEW_PS FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: environment variable $name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_TOP_SDC FLAT_LANE_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "flat_timing: $name $path cannot be read"
    }
  }
}
if {$::env(FLAT_CLOCKS) ni {ideal propagated}} {
  error "flat_timing: FLAT_CLOCKS is $::env(FLAT_CLOCKS), not ideal or propagated"
}
set started [clock seconds]
set report [open $::env(FLAT_REPORT).new w]
set faults {}

proc note {line} {
  puts $::report $line
  puts $line
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design $::env(FLAT_TOP)

set lanes [lsort [lmap inst [get_cells *] {
  expr {[get_property $inst ref_name] eq $::env(FLAT_LANE) ? [get_full_name $inst] : [continue]}
}]]
if {![llength $lanes]} {
  error "flat_timing: $::env(FLAT_TOP) holds no instance of $::env(FLAT_LANE)"
}
foreach lane $lanes {
  if {![llength [get_cells -quiet $lane/*]]} {
    error "flat_timing: $lane is empty, so $::env(FLAT_LANE) was not linked from its netlist"
  }
}
set masters [lsort -unique [lmap inst [get_cells -hierarchical *] {get_property $inst ref_name}]]
foreach master $masters {
  if {$master ne $::env(FLAT_LANE) && ![llength [get_lib_cells -quiet */$master]]} {
    error "flat_timing: cell $master has no timing view, so its instances would go untimed"
  }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
# The tree builder's dummy loads drive no net, so extraction writes nothing for them. Every other driver
# must have parasitics.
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
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr unloaded
    continue
  }
  lappend missing $name
}
if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "flat_timing: nets without parasitics: [llength $missing], first [lrange $missing 0 9]\n[string range $annotation 0 500]"
}
puts "flat_timing: every loaded net has parasitics, $unloaded drivers without loads left out"


# CONSTRAINTS
# The top's SDC is read as it stands. With a built tree, at_mean_arrival propagates the clock and
# takes its reference register from every level.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_TOP_SDC) {
  read_sdc $sdc
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The lane's SDC names its own ports, so it is read in a scratch interpreter that keeps only what
# it says about the lane's inside: the period, the setup uncertainty, each port's outside delay and
# the derates on its macros.
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins [lindex $lanes 0]/*] {
  set name [get_property $pin lib_pin_name]
  switch [get_property $pin direction] {
    input { lappend lane_inputs $name }
    output { lappend lane_outputs $name }
  }
}
set reader [interp create]
$reader eval [list set inputs $lane_inputs]
$reader eval [list set outputs $lane_outputs]
$reader eval {
  set clocks {}
  set period ""
  set uncertainty 0
  set outside {}
  set derates {}
  proc matching {patterns} {
    set found {}
    foreach pattern $patterns {
      set glob [string map {[ \\[ ] \\]} $pattern]
      foreach port [concat $::inputs $::outputs] {
        if {[string match $glob $port]} { lappend found $port }
      }
    }
    if {![llength $found]} { error "no lane port matches $patterns" }
    return $found
  }
  proc get_ports {args} { return [matching [lindex $args end]] }
  proc get_clocks {args} { return [lindex $args end] }
  proc get_lib_cells {args} { return [list lib_cells [lindex $args end]] }
  proc all_inputs {args} {
    if {"-no_clocks" in $args} { return [lmap port $::inputs {expr {$port in $::clocks ? [continue] : $port}}] }
    return $::inputs
  }
  proc all_outputs {args} { return $::outputs }
  proc create_clock {args} {
    set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
    lappend ::clocks {*}[lindex $args end]
  }
  proc set_clock_uncertainty {args} {
    if {"-setup" in $args} { set ::uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]] }
  }
  proc record_delay {direction args} {
    set index [lsearch $args -max]
    if {$index < 0} return
    foreach port [lindex $args end] { dict set ::outside $direction $port [lindex $args [expr {$index + 1}]] }
  }
  proc set_input_delay {args} { record_delay input {*}$args }
  proc set_output_delay {args} { record_delay output {*}$args }
  proc set_timing_derate {args} {
    if {[lindex $args end 0] eq "lib_cells"} { lappend ::derates $args }
  }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {set_case_analysis set_false_path set_load set_driving_cell set_max_transition set_max_fanout} {
    proc $command {args} {}
  }
}
foreach sdc $::env(FLAT_LANE_SDC) {
  set handle [open $sdc]
  set lane_sdc [read $handle]
  close $handle
  # The budget helper is the only file that the lane's SDC may source.
  set lane_sdc [regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $lane_sdc {}]
  if {[catch {$reader eval $lane_sdc} message]} {
    error "flat_timing: $sdc cannot be read: $message"
  }
}
set lane_period [$reader eval {set period}]
set lane_uncertainty [$reader eval {set uncertainty}]
set lane_outside [$reader eval {set outside}]
set lane_derates [$reader eval {set derates}]
interp delete $reader
if {$lane_period eq "" || ![dict size $lane_outside]} {
  error "flat_timing: $::env(FLAT_LANE_SDC) sets no clock period or no port delay"
}
foreach derate $lane_derates {
  set_timing_derate {*}[lrange $derate 0 end-1] [get_lib_cells [lindex $derate end 1]]
}
set lane_period [sta::time_ui_sta $lane_period]
set lane_uncertainty [sta::time_ui_sta $lane_uncertainty]
set skew_limit [sta::time_ui_sta $::env(FLAT_LINK_SKEW_PS)]
note "flat $::env(FLAT_MODE) $::env(FLAT_CORNER): [llength [get_cells -hierarchical *]] cells, lanes [join $lanes { }], clocks $::env(FLAT_CLOCKS)"

# SETUP AND HOLD
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
sta::find_requireds
note "setup_wns_ps [ps $setup_wns]"
note "setup_tns_ps [ps $setup_tns]"
note "hold_wns_ps [ps $hold_wns]"
note "hold_tns_ps [ps $hold_tns]"
if {$setup_wns < 0} {
  lappend faults "setup: worst slack [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend faults "hold: worst slack [ps $hold_wns] ps"
}
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 1 > $::env(FLAT_REPORT).paths
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 1 >> $::env(FLAT_REPORT).paths

# Latest arrival and earliest required time of any clocked path at a pin, on the setup side.
proc pin_times {pins} {
  set arrival ""
  set required ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {abs([$path arrival]) > 1e-6} continue
          set arrival [expr {$arrival eq "" ? [$path arrival] : max($arrival, [$path arrival])}]
          if {abs([$path required]) < 1e-6} {
            set required [expr {$required eq "" ? [$path required] : min($required, [$path required])}]
          }
        }
        $paths finish
      }
    }
  }
  return [list $arrival $required]
}

# CLOCK ARRIVAL AT THE REGISTERS
# A register's arrival is the midpoint of its early and late clock arrival, which is what the
# port budgets count from. Memories have their own clock pins and are left out. With an ideal clock
# every register counts at 0, because the timer's arrival at an ideal clock pin still carries the
# delay of the unbuffered clock net, tens of ns on a placed database.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} continue
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
    }
  }
  if {![llength $times]} continue
  if {$::env(FLAT_CLOCKS) eq "ideal"} {
    dict set arrivals [get_full_name [$pin instance]] 0.0
  } else {
    dict set arrivals [get_full_name [$pin instance]] \
      [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
}
if {![dict size $arrivals]} {
  error "flat_timing: no register has a clock arrival"
}

# LANE LINKS
# Each link pin is split where the levels meet. The uncertainty belongs to the lane on both sides,
# as in the lane's own constraints, so the top's part of a path into a lane ends at the lane's
# first pin and the top's part of a path out of a lane ends at the capturing register's setup.
set clock_period [[lindex [all_clocks] 0] period]
foreach lane $lanes {
  set lane_registers [dict filter $arrivals key $lane/*]
  if {![dict size $lane_registers]} {
    error "flat_timing: $lane has no clocked register"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $lane_registers]] / [dict size $lane_registers]}]
  set worst [dict create top_in {} lane_in {} lane_out {} top_out {}]
  set link_pins 0
  set unclocked {}
  set lane_side {}
  set top_side {}
  foreach direction {input output} {
    dict for {port outside_ui} [dict get $lane_outside $direction] {
      if {[string match scan_* $port]} continue
      set outside [sta::time_ui_sta $outside_ui]
      set inside [expr {$lane_period - $outside}]
      set hierarchical [get_pins $lane/$port]
      set outer [get_pins -quiet -of_objects [$hierarchical net]]
      set inner [get_pins -quiet -of_objects [[$hierarchical term] net]]
      set outer [lmap pin $outer {expr {[$pin is_leaf] ? $pin : [continue]}}]
      set inner [lmap pin $inner {expr {[$pin is_leaf] ? $pin : [continue]}}]
      if {$direction eq "input"} {
        set sources [lmap pin $outer {expr {[$pin is_driver] ? $pin : [continue]}}]
        set sinks [lmap pin $inner {expr {[$pin is_load] ? $pin : [continue]}}]
        lassign [pin_times $sinks] arrival required
        if {$arrival eq "" || $required eq ""} {
          lappend unclocked $port
          continue
        }
        set parts [list top_in [expr {$arrival - $mean}] $outside lane_in [expr {$clock_period + $mean - $required}] $inside]
        lappend top_side {*}[get_fanin -to $sources -startpoints_only -flat -trace_arcs enabled]
        lappend lane_side {*}[get_fanout -from $sinks -endpoints_only -flat -trace_arcs enabled]
      } else {
        set sources [lmap pin $inner {expr {[$pin is_driver] ? $pin : [continue]}}]
        set sinks [lmap pin $outer {expr {[$pin is_load] ? $pin : [continue]}}]
        set arrival [lindex [pin_times $sources] 0]
        set required [lindex [pin_times $sinks] 1]
        if {$arrival eq "" || $required eq ""} {
          lappend unclocked $port
          continue
        }
        set parts [list lane_out [expr {$arrival - $mean + $lane_uncertainty}] $inside \
          top_out [expr {$clock_period + $mean - $required - $lane_uncertainty}] $outside]
        lappend lane_side {*}[get_fanin -to $sources -startpoints_only -flat -trace_arcs enabled]
        lappend top_side {*}[get_fanout -from $sinks -endpoints_only -flat -trace_arcs enabled]
      }
      incr link_pins
      foreach {side used budget} $parts {
        set excess [expr {$used - $budget}]
        if {[dict get $worst $side] eq "" || $excess > [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $excess $used $budget $port]
        }
      }
    }
  }
  if {!$link_pins} {
    error "flat_timing: $lane has no clocked link pin"
  }
  note "$lane: $link_pins link pins, mean clock arrival [ps $mean] ps"
  if {[llength $unclocked]} {
    note "$lane: no clocked path through [llength $unclocked] pins ([join [lrange $unclocked 0 7] { }])"
  }
  dict for {side entry} $worst {
    if {$entry eq ""} continue
    lassign $entry excess used budget port
    note [format "budget %s %-8s %7s ps of %7s ps at %s" $lane $side [ps $used] [ps $budget] $port]
    if {$excess > 0} {
      lappend faults "budget: $lane $side takes [ps $used] ps of [ps $budget] ps at $port"
    }
  }

  # Link registers are those on either side of a link pin. The window is judged on the mean of the top's
  # registers on this lane's pins. The lane's own port registers are held by its own port skew limit at
  # sign-off, so they are reported but not judged.
  set link_registers [dict create top {} lane {}]
  foreach pin [concat $top_side $lane_side] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $arrivals $instance]} {
      set side [expr {[string match $lane/* $instance] ? "lane" : "top"}]
      dict set link_registers $side $instance [expr {[dict get $arrivals $instance] - $mean}]
    }
  }
  set top_offsets [dict values [dict get $link_registers top]]
  set lane_offsets [dict values [dict get $link_registers lane]]
  if {![llength $top_offsets]} {
    error "flat_timing: $lane has no link register in the top with a clock arrival"
  }
  if {$::env(FLAT_CLOCKS) eq "ideal"} {
    note "clock_arrival $lane [llength $top_offsets] link registers in the top, [llength $lane_offsets] in the lane, not measured with an ideal clock"
    continue
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_offsets] / [llength $top_offsets]}]
  note [format "clock_arrival %s top: %d link registers, mean %s ps from the lane mean (window %s ps), from %s to %s ps" \
    $lane [llength $top_offsets] [ps $top_mean] $::env(FLAT_LINK_SKEW_PS) \
    [ps [tcl::mathfunc::min {*}$top_offsets]] [ps [tcl::mathfunc::max {*}$top_offsets]]]
  if {[llength $lane_offsets]} {
    note [format "clock_arrival %s lane: %d port registers, from %s to %s ps from the lane mean, not judged" \
      $lane [llength $lane_offsets] [ps [tcl::mathfunc::min {*}$lane_offsets]] [ps [tcl::mathfunc::max {*}$lane_offsets]]]
  }
  if {abs($top_mean) > $skew_limit} {
    lappend faults "clock_arrival: $lane top link registers average [ps $top_mean] ps from the lane mean, over $::env(FLAT_LINK_SKEW_PS) ps"
  }
}
if {$::env(FLAT_CLOCKS) eq "ideal"} {
  lappend faults "clock_arrival: not measured, since the clock is ideal until the tree is built"
}

# VERDICT
note "runtime_s [expr {[clock seconds] - $started}]"
foreach fault $faults {
  note "FAIL $fault"
}
note [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
exit [expr {[llength $faults] ? 1 : 0}]
