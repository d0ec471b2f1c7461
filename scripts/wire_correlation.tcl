# SETTINGS
foreach name {CORRELATION_DB CORRELATION_TSV CORRELATION_CLOCK FLOW_PLATFORM_DIR FLOW_LIBS_SLOW FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "wire_correlation: environment variable $name is not set"
  }
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set spef [setting CORRELATION_SPEF ""]
set signal_model [setting CORRELATION_MODEL default]
set clock_model [setting CORRELATION_CLOCK_MODEL default]
set endpoint_count [setting CORRELATION_ENDPOINTS 200]
set compared_count [setting CORRELATION_COMPARED 100]
set routed_tsv [setting CORRELATION_ROUTED ""]
set stage_report [setting CORRELATION_STAGES ""]

# LIBRARIES AND DESIGN
source $::env(FLOW_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach lib $::env(FLOW_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_db $::env(CORRELATION_DB)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

# WIRE MODEL
# A model is "default" (the platform's), "layer:M3", "rc:R:C" in kohm and fF per um, or "scale:R:C", which
# multiplies the platform's default signal wire by R and C.
proc wire_model {kind model} {
  set fields [split $model :]
  switch -- [lindex $fields 0] {
    default {}
    layer {
      set_wire_rc -$kind -layer [lindex $fields 1]
    }
    rc {
      set_wire_rc -$kind -resistance [lindex $fields 1] -capacitance [lindex $fields 2]
    }
    scale {
      set resistance [expr {[est::wire_[dict get {signal signal clock clk} $kind]_resistance [sta::cmd_scene]] * [lindex $fields 1]}]
      set capacitance [expr {[est::wire_[dict get {signal signal clock clk} $kind]_capacitance [sta::cmd_scene]] * [lindex $fields 2]}]
      set_wire_rc -$kind -resistance [expr {$resistance * 1e-3 * 1e-6}] -capacitance [expr {$capacitance * 1e15 * 1e-6}]
    }
    default {
      error "wire_correlation: unknown wire model $model"
    }
  }
}
wire_model signal $signal_model
wire_model clock $clock_model
foreach kind {signal clock} {
  puts [format "wire_correlation: %s wire %.4g ohm/um %.4g fF/um" $kind \
    [expr {[est::wire_[dict get {signal signal clock clk} $kind]_resistance [sta::cmd_scene]] * 1e-6}] \
    [expr {[est::wire_[dict get {signal signal clock clk} $kind]_capacitance [sta::cmd_scene]] * 1e9}]]
}

# PARASITICS AND CONSTRAINTS
# As in the flow's setup, the SDC is read again once the clock is propagated and the wires are in, because
# its port budgets count from the register nearest the mean clock arrival.
proc load_parasitics {spef} {
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
}
load_parasitics $spef
read_sdc $::env(FLOW_SDC)
if {$::env(CORRELATION_CLOCK) eq "propagated"} {
  set_propagated_clock [all_clocks]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
report_parasitic_annotation
report_worst_slack -max -digits 2
report_tns -digits 1

# WORST ENDPOINTS
# The launch clock is read at the startpoint's CLK pin, since every register here is clocked on the rising
# edge. With an ideal clock, and for ports and banks, it is taken as zero.
set propagated [expr {$::env(CORRELATION_CLOCK) eq "propagated"}]
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
# Path ends are read out before any pin is queried, because a query can update timing and free them.
set ends [sta::find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
set rows [lmap end $ends {
  list [$end pin] [$end slack] [$end data_arrival_time] [$end target_clk_delay] [get_property $end startpoint]
}]
set traced_endpoint [lindex $rows 0 0]
set tsv [open $::env(CORRELATION_TSV) w]
puts $tsv "endpoint\tslack_ps\tarrival_ps\tlaunch_clock_ps\tcapture_clock_ps\tdata_delay_ps\tstartpoint"
foreach row $rows {
  lassign $row endpoint slack arrival capture start
  set launch 0.0
  set instance [get_cells -quiet -of_objects $start]
  set clock_pin [expr {$instance eq "" ? "" : [get_pins -quiet [get_full_name [lindex $instance 0]]/CLK]}]
  if {$propagated && $clock_pin ne ""} {
    set launch [expr {[get_property $clock_pin arrival_max_rise] * 1e-12}]
  }
  puts $tsv [join [list [get_full_name $endpoint] [ps $slack] [ps $arrival] [ps $launch] [ps $capture] [ps [expr {$arrival - $launch}]] [get_full_name $start]] \t]
}
close $tsv
puts "wire_correlation: [llength $rows] endpoints written to $::env(CORRELATION_TSV)"

# SIGNAL NETS
set net_table [setting CORRELATION_NETS ""]
if {$net_table ne ""} {
  set out [open $net_table w]
  puts $out "net\tfanout\tpin_cap_ff\twire_cap_ff"
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] < 2} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL"} continue
    puts $out [join [list [$db_net getName] [expr {[$db_net getITermCount] + [$db_net getBTermCount] - 1}] \
      [format %.3f [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]] \
      [format %.3f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]] \t]
  }
  close $out
}

# STAGES OF ONE PATH
# Wire delay is the arrival at each load pin less the arrival at its driver, both the pin's latest.
proc net_caps {net} {
  list [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
}

proc report_stages {end file} {
  set points {}
  foreach pin [lreverse [[$end path] pins]] {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) * 1e-12}]
    lappend points [list $pin $arrival [get_property $pin slew_max]]
  }
  set out [open $file w]
  puts $out "pin\tcell\tarrival_ps\tslew_ps\twire_delay_ps\tnet\tfanout\tpin_cap_ff\twire_cap_ff"
  set previous {}
  foreach point $points {
    lassign $point pin arrival slew
    set instance [get_cells -quiet -of_objects $pin]
    set cell [expr {$instance eq "" ? "port" : [get_property [lindex $instance 0] ref_name]}]
    set wire_delay ""
    set net_fields [list "" "" "" ""]
    if {[get_property $pin direction] eq "input" && $previous ne ""} {
      set wire_delay [ps [expr {$arrival - [lindex $previous 1]}]]
      set net [get_nets -of_objects $pin]
      lassign [net_caps $net] pin_cap wire_cap
      set net_fields [list [get_full_name $net] [expr {[llength [get_pins -quiet -of_objects $net]] - 1}] \
        [format %.2f $pin_cap] [format %.2f $wire_cap]]
    }
    puts $out [join [concat [list [get_full_name $pin] $cell [ps $arrival] [format %.2f $slew] $wire_delay] $net_fields] \t]
    set previous $point
  }
  close $out
}

# The stage report follows the routed run's worst endpoint where that run's table is given.
if {$routed_tsv ne ""} {
  set in [open $routed_tsv]
  gets $in
  set traced_name [lindex [split [gets $in] \t] 0]
  close $in
  set traced_endpoint [sta::find_pin $traced_name]
  if {$traced_endpoint eq "NULL"} {
    error "wire_correlation: $traced_name is not in this database"
  }
}
if {$stage_report ne ""} {
  # CORRELATION_THROUGH names pins of the routed path, so that the estimate is read on the same cells.
  set through {}
  foreach name [setting CORRELATION_THROUGH ""] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "wire_correlation: $name is not in this database"
    }
    lappend through -through $pin
  }
  set traced [lindex [sta::find_timing_paths -path_delay max {*}$through -to $traced_endpoint -endpoint_path_count 1] 0]
  report_stages $traced $stage_report
  report_checks -path_delay max {*}$through -to $traced_endpoint -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 2
}

# COMPARISON WITH THE ROUTED RUN
# Means and spreads are over the routed run's worst endpoints that this run also lists, so an endpoint that
# the ECO renamed or that falls out of the other list is counted as missing and reported.
proc read_table {file} {
  set in [open $file]
  gets $in
  set rows {}
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 1]]} {
      error "wire_correlation: $file: cannot read \"$line\""
    }
    dict set rows [lindex $fields 0] $fields
  }
  close $in
  return $rows
}
proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
if {$routed_tsv ne ""} {
  set routed [read_table $routed_tsv]
  set estimated [read_table $::env(CORRELATION_TSV)]
  set slack_errors {}
  set delay_errors {}
  set missing 0
  foreach endpoint [lrange [dict keys $routed] 0 $compared_count-1] {
    if {![dict exists $estimated $endpoint]} {
      incr missing
      continue
    }
    lappend slack_errors [expr {[lindex [dict get $estimated $endpoint] 1] - [lindex [dict get $routed $endpoint] 1]}]
    lappend delay_errors [expr {[lindex [dict get $estimated $endpoint] 5] - [lindex [dict get $routed $endpoint] 5]}]
  }
  if {![llength $slack_errors]} {
    error "wire_correlation: no endpoint in common with $routed_tsv"
  }
  set worst_estimated [lindex [lindex [dict values $estimated] 0] 1]
  set worst_routed [lindex [lindex [dict values $routed] 0] 1]
  puts [format "wire_correlation: model %s, %d of %d routed endpoints compared, %d missing" \
    $signal_model [llength $slack_errors] $compared_count $missing]
  puts [format "wire_correlation: slack error mean %.1f sd %.1f min %.1f max %.1f ps" {*}[statistics $slack_errors]]
  puts [format "wire_correlation: data delay error mean %.1f sd %.1f min %.1f max %.1f ps" {*}[statistics $delay_errors]]
  puts [format "wire_correlation: worst slack %.1f ps against routed %.1f ps" $worst_estimated $worst_routed]
}
