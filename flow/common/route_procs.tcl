# ROUTING LAYERS
# Clock nets keep to the upper layers, whose resistance the tree was built for.
proc routing_layers {} {
  set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
  foreach {layers adjustment} $::env(FLOW_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# Sum of the overflow in a congestion report of the global router. No report means no overflow.
proc routing_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr overflow $count
    }
    close $channel
  }
  return $overflow
}

# GLOBAL ROUTE OF EVERY NET
# Overflow that the router leaves is written to the report and counted in the stage summary.
proc global_route_all {report} {
  routing_layers
  pin_access
  file delete $report
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose
  set ::routing_overflow [routing_overflow $report]
  estimate_parasitics -global_routing
}

# DETAILED ROUTE
# Markers that the router leaves are counted for the summary, and a net without wires stops the stage.
proc detailed_route_all {drc_report iterations} {
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  set ::router_violations [router_markers $drc_report]
}

proc router_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set channel [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc check_routed_nets {stage} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "$stage: [llength $open_nets] nets have no wires, first [lindex $open_nets 0]"
  }
  puts "$stage: every net routed, $::router_violations routing violations left"
}

# EXTRACTION
# The extraction is written to SPEF and read back at each corner. Annotated in the session it leaves out the
# coupling capacitance that its own SPEF carries, and read setup +47.1 ps where the SPEF, like sign-off's,
# reads -114.8 ps (the lane's first route, path from u_alloc.hold). The kit has one set of rules, so every
# corner reads the same file.
proc read_extraction {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
