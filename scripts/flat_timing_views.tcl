foreach name {FLAT_DB FLAT_STAGE FLAT_LIBS FLAT_PLATFORM_DIR FLAT_NETLIST FLAT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing_views: environment variable $name is not set"
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLAT_PLATFORM_DIR)/setRC.tcl

# NETLIST
# Taps, fillers and other cells without a timing view stay out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLAT_NETLIST)

# PARASITICS
# A placed database gets wires estimated from placement. A routed one is extracted from its wires.
switch $::env(FLAT_STAGE) {
  place {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  default {
    error "flat_timing_views: FLAT_STAGE is $::env(FLAT_STAGE), not place or final"
  }
}
if {![file exists $::env(FLAT_SPEF)] || [file size $::env(FLAT_SPEF)] == 0} {
  error "flat_timing_views: no SPEF was written to $::env(FLAT_SPEF)"
}
