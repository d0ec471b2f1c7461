# LEAF NET CUTTING
# Loads as {pin x y} split in halves along the longer side until each group spans at most span dbu
# (half perimeter).
proc split_loads {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $span] [split_loads [lrange $sorted $half end] $span]]
}

# The site on the way from x y to the driver at which the farther of the driver and the loads is
# nearest, moved out of any keep-out box that the level lists in ::keepouts.
proc between_site {x y driver_x driver_y loads} {
  set best ""
  foreach share {0.0 0.1 0.2 0.3 0.4 0.5 0.6} {
    set site_x [expr {round($x + $share * ($driver_x - $x))}]
    set site_y [expr {round($y + $share * ($driver_y - $y))}]
    set reach [expr {abs($driver_x - $site_x) + abs($driver_y - $site_y)}]
    foreach load $loads {
      set reach [expr {max($reach, abs([lindex $load 1] - $site_x) + abs([lindex $load 2] - $site_y))}]
    }
    if {$best eq "" || $reach < $best} {
      set best $reach
      set best_site [list $site_x $site_y]
    }
  }
  lassign $best_site x y
  foreach box [expr {[info exists ::keepouts] ? $::keepouts : {}}] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - [um_to_dbu 1.0] : $x1 + [um_to_dbu 1.0]}]
    }
  }
  return [list $x $y]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [list [$iterm getName] {*}[lrange [$iterm getAvgXY] 1 2]] : [continue]}
  }]
}

# Every net of the list is cut into groups no wider than span um, each with a buffer of its own, so every
# register below gains the same one stage. Returns the number of groups.
proc cut_leaf_nets {nets span buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach group [split_loads [input_loads $net] [um_to_dbu $span]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
      lassign [between_site $x $y $driver_x $driver_y $group] x y
      set buffer [insert_buffer -load_pins [lmap load $group {get_pins [lindex $load 0]}] \
        -buffer_cell $buffer_cell -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name clkbuf_group]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      incr count
    }
  }
  return $count
}
