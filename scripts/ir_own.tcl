# SETTINGS
foreach name {IR_OWN_DB IR_OWN_DIR IR_OWN_VOLTS IR_OWN_BUMP_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_own: environment variable $name is not set"
  }
}
set dir $::env(IR_OWN_DIR)
set volts $::env(IR_OWN_VOLTS)
set bump_um $::env(IR_OWN_BUMP_UM)
set sheet_ohms [expr {[info exists ::env(IR_OWN_SHEET_OHMS)] ? $::env(IR_OWN_SHEET_OHMS) : ""}]
foreach file [list $::env(IR_OWN_DB) $dir/power.tsv] {
  if {![file isfile $file]} {
    error "ir_own: $file is missing"
  }
}

read_db $::env(IR_OWN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# LAYER RESISTANCE
foreach item $sheet_ohms {
  lassign [split $item =] name ohms
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || ![string is double -strict $ohms] || $ohms <= 0} {
    error "ir_own: sheet resistance '$item' does not name a layer and a figure above zero"
  }
  $layer setResistance $ohms
}
set table {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend table "[$layer getName]=[format %.4g [$layer getResistance]]"
  }
}
puts "ir_own: resistance (ohm a square, ohm a cut) $table"

# SUPPLY NETS
set supplies {}
foreach kind {POWER GROUND} supply [list $volts 0] {
  foreach net [$block getNets] {
    if {[$net getSigType] eq $kind} {
      set_pdnsim_net_voltage -net [$net getName] -voltage $supply
      lappend supplies $net $supply
    }
  }
}
if {[llength $supplies] == 0} {
  error "ir_own: the database has no supply net"
}

# INSTANCE POWER
# Names in the table carry no escapes, and each instance must be there with its own cell.
set power [dict create]
set handle [open $dir/power.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell watts basis
  dict set power $name [list $cell $watts $basis]
}
close $handle

set missing {}
set powered 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $power $name] cell watts basis
  dict unset power $name
  set master [$inst getMaster]
  if {$cell ne [$master getName]} {
    error "ir_own: $name is a [$master getName] in the database and a $cell in the power table"
  }
  if {[$master isBlock] && $basis eq "table"} {
    error "ir_own: macro $name ([$master getName]) has no IR figure"
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr powered
    set total [expr {$total + $watts}]
  }
}
if {[llength $missing] > 0} {
  error "ir_own: [llength $missing] instances of the database are not in the power table, [lindex $missing 0] first"
}
if {[dict size $power] > 0} {
  error "ir_own: [dict size $power] instances of the power table are not in the database, [lindex [dict keys $power] 0] first"
}
puts [format "ir_own: %d instances draw %.3f mW" $powered [expr {$total * 1e3}]]

# SOURCES
set points [dict create]
set sourced [file isfile $dir/sources.txt]
if {$sourced} {
  set handle [open $dir/sources.txt]
  while {[gets $handle line] >= 0} {
    lassign $line name layer x y
    dict lappend points $name [list $layer $x $y]
  }
  close $handle
  set names [lmap {net supply} $supplies {$net getName}]
  foreach name [dict keys $points] {
    if {$name ni $names} {
      error "ir_own: the source list names $name, which is not a supply net of the database"
    }
  }
}

# A net is solved once, fed at its sources or else over its block pins. The solver places a source
# point on the net's highest layer, so a point named on another layer or off the net's wires fails.
set nets {}
foreach {net supply} $supplies {
  set name [$net getName]
  set shapes [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend shapes [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[dict size $shapes] == 0} {
    error "ir_own: $name has no supply wires"
  }
  set top_level [tcl::mathfunc::max {*}[dict keys $shapes]]
  set top_layer [[$tech findRoutingLayer $top_level] getName]

  set arguments [list -net $name -voltage_file $dir/$name.voltage.csv]
  if {$sourced} {
    if {![dict exists $points $name]} {
      error "ir_own: the source list has no source on $name"
    }
    set lines {}
    foreach point [dict get $points $name] {
      lassign $point layer x y
      if {$layer ne $top_layer} {
        error "ir_own: source ($x, $y) of $name is on $layer, and the net's highest layer is $top_layer"
      }
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on_net 0
      foreach rect [dict get $shapes $top_level] {
        lassign $rect x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set on_net 1
          break
        }
      }
      if {!$on_net} {
        error "ir_own: source ($x, $y) on $layer is not on a wire of $name"
      }
      lappend lines "$x,$y,$bump_um,$supply"
    }
    set handle [open $dir/$name.vsrc w]
    puts $handle [join $lines \n]
    close $handle
    lappend arguments -vsrc $dir/$name.vsrc
    set feed "[llength [dict get $points $name]] sources on $top_layer"
  } else {
    set pin_levels {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    if {[llength $pin_levels] == 0} {
      error "ir_own: $name has neither block pins nor sources"
    }
    # The solver feeds a net over all of its pins, and sign-off over those on their highest layer.
    if {[llength [lsort -unique $pin_levels]] > 1} {
      error "ir_own: the pins of $name lie on several layers, so give it sources"
    }
    set feed "[llength $pin_levels] pin shapes on [[$tech findRoutingLayer [lindex $pin_levels 0]] getName]"
  }

  puts "ir_own: $name at $supply V, fed over $feed"
  file delete $dir/$name.voltage.csv
  analyze_power_grid {*}$arguments
  lappend nets "$name [$net getSigType] $supply"
}

set handle [open $dir/nets.txt w]
puts $handle [join $nets \n]
close $handle
puts "ir_own: solved [llength $nets] nets"
