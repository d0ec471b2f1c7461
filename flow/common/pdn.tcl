source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRIDS
# The level's own script defines its grids.
source $::env(FLOW_GRID_TCL)
pdngen

# SUPPLY PINS
# pdngen also pins the rails where they meet the die's side edges. Only shapes on the layers in
# FLOW_SUPPLY_PIN_LAYERS stay pins.
foreach net {VDD VSS} {
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $::env(FLOW_SUPPLY_PIN_LAYERS)} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# CHECKS
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
