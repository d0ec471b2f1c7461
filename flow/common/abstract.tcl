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
    set spef [file rootname $::env(FLOW_OUTPUT)].spef
    read_extraction $spef
    file delete $spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$::env(FLOW_VIEW) -cell_name $design $::env(FLOW_OUTPUT)
  # The mean clock arrival of the block's registers (macros left out), which its port budgets count
  # from, closes the view as a comment. The top balances its link registers to the block's clock pin
  # plus this figure, since the view's clock tree paths give only the earliest and latest register.
  if {$::clock_tree_built} {
    set mean [mean_clock_arrival clk]
    if {$mean <= 0.0} {
      error "abstract: no mean clock arrival in a block with a built tree"
    }
    set channel [open $::env(FLOW_OUTPUT) a]
    puts $channel [format "/* mean_register_clock_arrival_ps %.2f */" $mean]
    close $channel
  }
}
