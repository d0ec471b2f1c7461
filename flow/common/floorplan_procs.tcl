# GRID ARITHMETIC
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Largest multiple of grid, counted from origin, that is not above value (all in dbu).
proc snap_down {value grid {origin 0}} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

# MACRO PLACEMENT
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Every macro must be fixed, inside the core, on the row grid and clear of the others.
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the row grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "check_macros_legal: [llength $macros] macros fixed, on the grid, inside the core and apart"
}

# PIN PLACEMENT
# Intervals (dbu) across which supply wires on the layer reach the lowest edge_reach dbu of the die, widened by
# the spacing that the layer's table gives for the wire's width. The plain spacing of M5 is 0.024 um, but a
# 0.12 um strap needs 0.072 um, and pins at 0.06 um from a strap broke it.
proc supply_keepouts {layer_name edge_reach} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [$layer getWidth]
  set bottom [[$block getDieArea] yMin]
  set keepouts {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box yMin] > $bottom + $edge_reach} continue
        set spacing [$layer getSpacing [$box getDX] 0]
        lappend keepouts [list [expr {[$box xMin] - $spacing - $width}] [expr {[$box xMax] + $spacing + $width}]]
      }
    }
  }
  return $keepouts
}

# Tracks (dbu) of a vertical layer from x_from to x_to that lie clear of every keepout interval.
proc free_tracks {layer_name x_from x_to keepouts} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  foreach x [$grid getGridX] {
    if {$x < $x_from || $x > $x_to} continue
    set clear 1
    foreach keepout $keepouts {
      if {$x >= [lindex $keepout 0] && $x <= [lindex $keepout 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Spreads the pins, in their order, evenly over the free tracks between x_from and x_to (um) on the bottom edge.
proc place_bottom_pins {pins layer_name x_from x_to keepouts pin_length} {
  set tracks [free_tracks $layer_name [um_to_dbu $x_from] [um_to_dbu $x_to] $keepouts]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  if {[llength $tracks] < 2 * $count} {
    error "place_bottom_pins: $count pins need [expr {2 * $count}] free $layer_name tracks from $x_from to $x_to um, and there are [llength $tracks]"
  }
  set width [dbu_to_um [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach pin $pins {
    set x [dbu_to_um [lindex $tracks [expr {int(($index + 0.5) * $step)}]]]
    place_pin -pin_name $pin -layer $layer_name -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    incr index
  }
}

# Port names of a bus from bit 0 up, or the port itself.
proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {![llength $bits]} {
    error "bus_bits: the design has no port $name"
  }
  return $bits
}
