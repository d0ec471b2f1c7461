source [file join [file dirname [info script]] setup.tcl]

# VIEWS
# The LEF blocks every layer that the block uses, so the top routes only above it.
if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$::env(FLOW_VIEW) -cell_name $design $::env(FLOW_OUTPUT)
}
