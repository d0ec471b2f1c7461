foreach name {VIEWS_DESIGN VIEWS_DB VIEWS_DIR VIEWS_RULES VIEWS_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: environment variable $name is not set"
  }
}
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "views: $::env(VIEWS_DB) holds [$block getName], not $design"
}

# NETLISTS
# Fill, taps and decaps have no signal pin. The final stage fills every row, so a database without
# any such cell is not a final one.
set physical {}
foreach name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  }
}
if {![llength $physical]} {
  error "views: $::env(VIEWS_DB) has no fill or tap cells"
}
puts "views: physical-only cells [join $physical {, }]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog $out/${design}_physical.v

# ABSTRACT
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set first [lindex $::env(VIEWS_CORNERS) 0]
write_spef $out/${design}_$first.spef
foreach corner [lrange $::env(VIEWS_CORNERS) 1 end] {
  file copy -force $out/${design}_$first.spef $out/${design}_$corner.spef
}
puts "views: $design written"
