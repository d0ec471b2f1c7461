# A view of the routed block is timed with its tree and extracted wires, one of the placed block with ideal
# clocks and estimated wires.
set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCK_TREE_BUILT)] && $::env(FLOW_CLOCK_TREE_BUILT)}]
source [file join [file dirname [info script]] setup.tcl]

# VIEWS
# The LEF blocks every layer that the block uses, so the top routes only above it.
if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
} else {
  if {$::clock_tree_built} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$::env(FLOW_VIEW) -cell_name $design $::env(FLOW_OUTPUT)
}
