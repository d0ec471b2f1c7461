set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ROUTING LAYERS
# Clock nets keep to the upper layers, whose resistance the tree was built for.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
  -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
foreach {layers adjustment} $::env(FLOW_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow that the router leaves is reported in congestion.rpt and counted in the summary.
pin_access
file delete [file join $output_dir congestion.rpt]
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file join $output_dir congestion.rpt] \
  -verbose
set ::routing_overflow [routing_overflow [file join $output_dir congestion.rpt]]

estimate_parasitics -global_routing
write_stage_summary [file join $output_dir before_repair.txt]

# TIMING REPAIR ON ROUTED WIRES
# The design is routed again from scratch after repair. An incremental route of the nets that repair and
# legalization touched drew some of them, clock nets among them, with long detours (lane: -48.8 ps of setup
# and -26.2 ps of hold after a repair that had reached +0.8 and +10 ps).
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
file delete [file join $output_dir congestion_repair.rpt]
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file join $output_dir congestion_repair.rpt]
set ::routing_overflow [routing_overflow [file join $output_dir congestion_repair.rpt]]
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7. It stays for a kit that has them.
repair_antennas -iterations 5 -ratio_margin 30

# REPORTS
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
