set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# MEND THE ROUTER'S LAST MARKERS
# The ECO's detailed route can end its last iteration with a few markers: the lane with the tree stage's
# dummy-load fix (record r39, trial 7) kept one M2 short between two signal nets after 40 iterations.
# Each round takes out the wires of every net that a marker names and routes the design again, which
# draws those nets anew around the wires that stand. With no marker left in the input the stage passes
# the ECO's database, extraction and marker report on unchanged, so the later stages see the same bytes.
set input_dir [file dirname $::env(FLOW_INPUT)]
set rounds $::env(FLOW_MEND_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 1} {
  error "mend: FLOW_MEND_ROUNDS is '$rounds', not a count of rounds"
}

# The nets that a marker report names, one list a marker. Every marker of the report must be read.
proc marker_nets {drc_report} {
  set markers {}
  set channel [open $drc_report]
  set current ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type:\s*(\S.*)$} $line -> type]} {
      if {$current ne ""} {
        lappend markers $current
      }
      set current [list $type {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {$current eq ""} {
        close $channel
        error "mend: sources before a marker in $drc_report: $line"
      }
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
      lset current 1 $nets
    }
  }
  close $channel
  if {$current ne ""} {
    lappend markers $current
  }
  return $markers
}

set input_report [file join $input_dir drc.rpt]
if {![file exists $input_report]} {
  error "mend: no marker report of the input stage ($input_report)"
}
set markers [marker_nets $input_report]
set ::router_violations [llength $markers]
if {$::router_violations != [router_markers $input_report]} {
  error "mend: read [llength $markers] markers in $input_report, the router counted [router_markers $input_report]"
}

if {$::router_violations == 0} {
  puts "mend: the input has no router marker; its database, extraction and report pass on unchanged"
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  file copy -force [file join $input_dir $design.spef] [file join $output_dir $design.spef]
  file copy -force $input_report [file join $output_dir drc.rpt]
  exit 0
}

set block [ord::get_db_block]
set drc_report [file join $output_dir drc.rpt]
set round 0
while {$::router_violations > 0 && $round < $rounds} {
  incr round
  set names [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 1}]]]
  if {![llength $names]} {
    error "mend: round $round: no marker names a net ([llength $markers] markers)"
  }
  puts "mend: round $round: $::router_violations markers, taking out the wires of [llength $names] nets: $names"
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: marker net $name is not in the database"
    }
    if {[$net isSpecial]} {
      error "mend: marker net $name is a supply net, which the router does not draw"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  routing_layers
  detailed_route_all $drc_report $::env(FLOW_ROUTE_ITERATIONS)
  set markers [marker_nets $drc_report]
  puts "mend: round $round left $::router_violations markers"
}
check_routed_nets mend

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
# The extraction follows the database's write, since extracting before it drops the router's patches.
read_extraction [file join $output_dir $design.spef]
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
