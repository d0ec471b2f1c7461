set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ECO ON THE ROUTED DATABASE
# Timing, slew and capacitance are repaired on extracted wires, every wire is taken out and the design is
# routed again. FLOW_ECO_ROUTE chooses how:
# 'guides' repairs inside an incremental global route, which keeps the guides of every net that repair
# leaves alone, and the detailed router draws the design again from them; 'fresh' routes it from a new
# global route with the global route stage's settings. The input may be the routed or the filled database:
# fill is taken out first and put back by the final stage.
set eco_route $::env(FLOW_ECO_ROUTE)
if {$eco_route ni {guides fresh}} {
  error "eco: FLOW_ECO_ROUTE is '$eco_route', not guides or fresh"
}

# PARASITICS OF THE ROUTED DESIGN
# Repair estimates the nets that it changes from their placement, so that estimate is set up first.
remove_fillers
estimate_parasitics -placement
read_extraction [file join $output_dir routed.spef]
write_stage_summary [file join $output_dir before_eco.txt]
report_stage_timing [file join $output_dir before_eco_timing.rpt]

# REPAIR ON EXTRACTED WIRES
# The port nets keep their wires' shape: their drivers and loads are the port registers, which the budgets
# place beside the pins.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
proc placement_record {} {
  lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}
}
set placed_before [placement_record]
if {$eco_route eq "guides"} {
  routing_layers
  global_route -start_incremental
}
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -cap_margin $::env(FLOW_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 10 -verbose
unset_dont_touch [get_nets $port_nets]

# PLACEMENT
set block [ord::get_db_block]
legalize
check_placement -verbose
if {$eco_route eq "guides"} {
  file delete [file join $output_dir congestion.rpt]
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $output_dir congestion.rpt]
  set ::routing_overflow [routing_overflow [file join $output_dir congestion.rpt]]
  estimate_parasitics -global_routing
  write_stage_summary [file join $output_dir global_route.txt]
}

# KEEP-OUTS FOR THE DETAILED ROUTE
# FLOW_ROUTE_KEEPOUTS, when set, names a file of spots where sign-off's routing check found a marker on a
# finished database of this flow and the router's own check found none: on the tops of records r49 and
# r50, an M4 end-of-line and spacing marker between a VDD via stack and a data net at (321.543, 148.209)
# um, on the edge between two of the router's cells (y 148.2 um), so that neither cell's check saw it.
# Each line gives a layer and the spot's x and y in um; '#' starts a comment. The detailed route runs with
# an obstruction of FLOW_ROUTE_KEEPOUT um about each spot on its layer, which keeps every wire off it
# whichever cell draws it, and the obstructions are removed after the route.
proc route_keepouts {} {
  if {![info exists ::env(FLOW_ROUTE_KEEPOUTS)] || $::env(FLOW_ROUTE_KEEPOUTS) eq ""} {
    return {}
  }
  set path $::env(FLOW_ROUTE_KEEPOUTS)
  set half $::env(FLOW_ROUTE_KEEPOUT)
  if {![string is double -strict $half] || $half <= 0} {
    error "eco: FLOW_ROUTE_KEEPOUT is '$half', not a distance"
  }
  if {![file readable $path]} {
    error "eco: no keep-out file $path"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set obstructions {}
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      error "eco: a keep-out is not 'layer x y': $line"
    }
    lassign $line name x y
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "eco: keep-out layer $name is not in the technology"
    }
    puts "eco: keep-out of $half um about ($x, $y) um on $name for the detailed route"
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
  }
  if {![llength $obstructions]} {
    error "eco: the keep-out file $path lists no spot"
  }
  return $obstructions
}

# ROUTE AGAIN
# A first version took out only the wires of the nets that repair had changed, and the detailed router
# stopped on a port net of the lane (ln_data[172], checkConnectivity break), so every wire goes. Where
# repair changed no cell, the routed wires stand as they are.
if {[placement_record] eq $placed_before} {
  puts "eco: repair changed no cell, the routing stands"
  set ::router_violations [router_markers [file join [file dirname $::env(FLOW_INPUT)] drc.rpt]]
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Before the global route, whose pin access loads the design into the detailed router: that copy
  # stands for the rest of the session, and an obstruction made after it is not seen (record r50).
  set keepouts [route_keepouts]
  if {$eco_route eq "fresh"} {
    global_route_all [file join $output_dir congestion.rpt]
    write_stage_summary [file join $output_dir global_route.txt]
  }
  detailed_route_all [file join $output_dir drc.rpt] $::env(FLOW_ROUTE_ITERATIONS)
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
}
check_routed_nets eco

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
read_extraction [file join $output_dir $design.spef]
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
