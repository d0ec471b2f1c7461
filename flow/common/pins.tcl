source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]

# PINS
# The level's own script places every signal pin.
source $::env(FLOW_PINS_TCL)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
}
write_db $::env(FLOW_OUTPUT)
