read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# BUMP SITES
# Each rail has a bump on a 50 um grid, the two rails 25 um apart along each row,
# and the whole array is centred on the die. A bump is a 16 um pad.
set pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - $pad - $pitch / 2) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch - $pitch / 2) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# M9 STRAPS
proc straps {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $found]} {
    error "bumps: $net_name has no M9 strap"
  }
  return $found
}

# SOURCE POINTS
# Points lie every 4 um along each of the rail's M9 straps under the pad, which
# spreads a bump's current as the pad itself would.
set output [open $::env(FLOW_OUTPUT) w]
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  set bumps 0
  set net_straps [straps $net]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + $shift) * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set under 0
      foreach strap $net_straps {
        lassign [lmap value $strap {expr {$value / double($dbu)}}] left bottom right top
        set middle [expr {($left + $right) / 2}]
        if {$middle < $x - $pad / 2 || $middle > $x + $pad / 2} continue
        foreach offset {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $middle $point_y]
          incr under
        }
      }
      if {!$under} {
        error "bumps: the $net bump at $x $y has no $net strap under it"
      }
      incr bumps
    }
  }
  puts $output "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net has $bumps bumps and [llength $points] source points"
}
close $output
