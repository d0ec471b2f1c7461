set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# PARASITICS OF THE ROUTED DESIGN
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_stage_summary [file join $output_dir before_eco.txt]

# NET SIGNATURES
# A net whose pins change or move loses its wires and is routed again. The rest keep theirs.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# REPAIR
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
  -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
foreach {layers adjustment} $::env(FLOW_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose

# WIRES OF CHANGED NETS
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed and are routed again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set drc_report [file join $output_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1
set ::router_violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type:} [read [open $drc_report]]] : 0}]
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets} {
  error "eco: $open_nets nets have no wires"
}
write_db $::env(FLOW_OUTPUT)

# REPORTS ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $output_dir $design.spef]
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
