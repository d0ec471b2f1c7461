source [file join [file dirname [info script]] setup.tcl]

# COUNTS
set block [ord::get_db_block]
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}
set flops {}
foreach flop [all_registers -cells -edge_triggered] {
  if {![[[ord::get_db] findMaster [get_property $flop ref_name]] isBlock]} {
    lappend flops $flop
  }
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]

# SCAN SWAP ESTIMATE
set scan_extra 0.0
foreach flop $flops {
  set name [get_property $flop ref_name]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set plain [[ord::get_db] findMaster $name]
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_extra [expr {$scan_extra + ([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  }
}

# REPORT
set report [open $::env(FLOW_OUTPUT) w]
puts $report [format "cells %d" $cells]
puts $report [format "flops %d" [llength $flops]]
puts $report [format "clock_gates %d" [llength $gates]]
puts $report [format "macros %d" $macros]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "cell_area_with_scan_um2 %.1f" [expr {$cell_area + $scan_extra}]]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $by_vt(SL) / max($cells, 1)}]]
puts $report [format "lvt_pct %.1f" [expr {100.0 * $by_vt(L) / max($cells, 1)}]]
puts $report [format "rvt_pct %.1f" [expr {100.0 * $by_vt(R) / max($cells, 1)}]]
close $report
