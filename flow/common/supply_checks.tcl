# UNCONNECTED SUPPLY PINS
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "supply: [llength $open_pins] supply pins are on no net, first [lindex $open_pins 0]"
}

# GRID CONNECTIVITY
# Before legalization only fixed cells (taps, macros) are held to the grid.
set grid_check_args [expr {[info exists supply_check_placed] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $output_dir $net.grid.rpt] {*}$grid_check_args
}
puts "supply: every supply pin is on a net, and both grids are connected"
