set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ECO ON THE ROUTED DATABASE
# Timing, slew and capacitance are repaired on extracted wires, cells are cleared from the boxes that
# FLOW_ECO_KEEPOUT names, every wire is taken out and the design is routed again. FLOW_ECO_ROUTE chooses how:
# 'guides' repairs inside an incremental global route, which keeps the guides of every net that repair
# leaves alone, and the detailed router draws the design again from them; 'fresh' routes it from a new
# global route with the global route stage's settings. The input may be the routed or the filled database:
# fill is taken out first and put back by the final stage.
set eco_route $::env(FLOW_ECO_ROUTE)
if {$eco_route ni {guides fresh}} {
  error "eco: FLOW_ECO_ROUTE is '$eco_route', not guides or fresh"
}

# PARASITICS OF THE ROUTED DESIGN
# Repair estimates the nets that it changes from their placement, so that estimate is set up first. The
# extraction is written out and read back at each corner: annotated in the session, it left out the
# coupling capacitance and read setup +47.1 ps where its SPEF, like sign-off's, reads -114.8 ps (the
# lane's first route, path from u_alloc.hold).
remove_fillers
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
set routed_spef [file join $output_dir routed.spef]
write_spef $routed_spef
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}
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
proc routing_layers {} {
  set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
  foreach {layers adjustment} $::env(FLOW_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
if {$eco_route eq "guides"} {
  routing_layers
  global_route -start_incremental
}
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -cap_margin $::env(FLOW_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 10 -verbose
unset_dont_touch [get_nets $port_nets]

# KEEP-OUT BOXES
# Each box (x0 y0 x1 y1 in um) becomes a placement blockage while the placement is legalized, so the cells
# inside it move out. The blockage goes again afterwards, so that fill closes the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout $::env(FLOW_ECO_KEEPOUT)
set blockages {}
if {[llength $keepout] % 4} {
  error "eco: FLOW_ECO_KEEPOUT needs four figures a box, not '$keepout'"
}
foreach {x0 y0 x1 y1} $keepout {
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$bbox xMax] > [lindex $box 0] && [$bbox xMin] < [lindex $box 2] \
        && [$bbox yMax] > [lindex $box 1] && [$bbox yMin] < [lindex $box 3]} {
      incr inside
    }
  }
  lappend blockages [odb::dbBlockage_create $block {*}$box]
  puts "eco: keep-out ($x0, $y0) to ($x1, $y1) um clears $inside cells"
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
if {$eco_route eq "guides"} {
  file delete [file join $output_dir congestion.rpt]
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $output_dir congestion.rpt]
  set ::routing_overflow [routing_overflow [file join $output_dir congestion.rpt]]
  estimate_parasitics -global_routing
  write_stage_summary [file join $output_dir global_route.txt]
}

# ROUTE AGAIN
# A first version took out only the wires of the nets that repair had changed, and the detailed router
# stopped on a port net of the lane (ln_data[172], checkConnectivity break), so every wire goes.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$eco_route eq "fresh"} {
  routing_layers
  pin_access
  file delete [file join $output_dir congestion.rpt]
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file join $output_dir congestion.rpt] \
    -verbose
  set ::routing_overflow [routing_overflow [file join $output_dir congestion.rpt]]
  estimate_parasitics -global_routing
  write_stage_summary [file join $output_dir global_route.txt]
}
set drc_report [file join $output_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1
set ::router_violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [read [open $drc_report]]] : 0}]
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco: [llength $open_nets] nets have no wires, first [lindex $open_nets 0]"
}
puts "eco: every net routed, $::router_violations routing violations left"

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $output_dir $design.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $output_dir $design.spef]
}
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
