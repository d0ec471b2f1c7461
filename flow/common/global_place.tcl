source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# Scan chains are stitched after this step and port buffers come with the repair, so neither pulls on it.
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven

# Partial blockages only steer global placement. The legalizer takes every blockage as hard, so they go here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# Timing-driven placement keeps the buffers that it adds, and they need their supply pins joined.
global_connect

# REPORT
report_worst_slack -max -digits 1 > [file join $output_dir slack.rpt]
report_tns -digits 1 >> [file join $output_dir slack.rpt]
write_db $::env(FLOW_OUTPUT)
