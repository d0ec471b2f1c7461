set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FILL
# Every row is filled, since the kit's deck reads the wells and rails as continuous. The legalizer fills a
# gap only with cells of its neighbours' flavour, so each fill cell comes with its twins of the other
# flavours (the same name up to the last underscore).
set fill_masters {}
foreach name $::env(FLOW_FILL_CELLS) {
  set base [string range $name 0 [string last _ $name]]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $base* [$master getName]] && [string length [$master getName]] <= [string length $base] + 2} {
        lappend fill_masters [$master getName]
      }
    }
  }
}
filler_placement [lsort -unique $fill_masters]
check_placement -verbose

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]

# FINAL DATABASE AND DEF
# The DEF feeds the GDS stream.
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
