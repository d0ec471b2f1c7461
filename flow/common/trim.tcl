set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# FLAVOUR SWAPS ON THE ROUTED DATABASE
# The last misses after the ECO are mended by moving cells to another flavour of the same footprint, the
# fastest for setup and slew and a slower one for hold, which leaves placement and wires as they are. The lane's rebuild ended 1.5 ps short of setup on two
# endpoints, 2 ps over the slew limit on two pins and 0.3 ps over the clock pin slew limit at one
# register, each too small for another route.

# UNITS
# The tool reads and reports times in the constraints' unit, ps, so the margins and the clock pin limit are
# taken as given. Until this was mended they were scaled to seconds and so acted as 0 ps, and the clock
# pin step moved every register's clock driver to the fastest flavour (411 of the 463 moves in the lane
# of record r35, 583 of 591 in the top of record r36).

# PARASITICS
# The wires are those of the ECO, so its extraction serves. Extracting in this session would drop the
# router's patches from the database that the stage writes (8,118 M2 minimum-area markers at sign-off).
foreach corner $corners {
  read_spef -corner $corner [file join [file dirname $::env(FLOW_INPUT)] $design.spef]
}
write_stage_summary [file join $output_dir before_trim.txt]

# A path's point on a port of the level. Its name has no instance part, and reading the clock property of
# such a point stopped the stage (signal 11) on the top's rebuild after record r34, where a setup path
# started at an input port.
proc top_port {pin} {
  return [expr {![string match */* [get_full_name $pin]]}]
}

proc faster_master {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return NULL
  }
  return $faster
}

# A move to another master, after which the tool times the whole design again at the next query: read
# incrementally after a register had moved, the setup slack of the top's ECO database of record r36 read
# -810.2 ps where a full update read -9.5 ps.
proc swap_master {inst master} {
  $inst swapMaster $master
  sta::delays_invalid
}

set swapped {}
proc swap_faster {inst reason} {
  set faster [faster_master $inst]
  if {$faster eq "NULL"} {
    return 0
  }
  puts "trim: [$inst getName] [[$inst getMaster] getName] to [$faster getName] ($reason)"
  swap_master $inst $faster
  lappend ::swapped [$inst getName]
  return 1
}

# CLOCK PIN SLEW
# A pin of the clock network over the tree's limit at the slow corner (the input of a tree buffer, delay
# stage or gate, or the clock pin of a register, macro or lane) moves its net's driver up a flavour. After
# the top's rebuild of record r36, with every register clock driver at SLVT, the tree still had 3 inputs
# and 5 register pins over 50 ps. This step comes first, since a faster clock buffer moves its registers'
# clock edges and with them the slack that the setup and hold steps read. The drivers are found before any
# move, so that the slews read are those of one timing update.
set clock_limit $::env(FLOW_CLOCK_SLEW)
set clock_work [dict create]
# The clock network is read as the tree stage marked it, nets of the CLOCK type, as the stage reports do:
# the tool's is_clock holds for register and macro clock pins only.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[get_property [get_pins [$iterm getName]] slew_max] <= $clock_limit} continue
    set inst [$driver getInst]
    if {![dict exists $clock_work $inst]} {
      dict set clock_work $inst "clock slew at [$iterm getName]"
    }
    break
  }
}
dict for {inst reason} $clock_work {
  swap_faster $inst $reason
}

# SETUP
# Every cell on a path short of the margin at the slow corner, clock pins aside, moves up a flavour, the
# worst paths first, until the margin holds or no cell is left to move.
set margin $::env(FLOW_TRIM_SETUP_MARGIN)
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20 -endpoint_path_count 1]
  if {![llength $paths]} break
  # The paths are taken apart before any move, since a move replaces the moved cell's pins, which a later
  # path of the same search may hold.
  set work {}
  foreach path $paths {
    set reason "setup [format %.1f [get_property $path slack]] ps"
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[top_port $pin]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || [get_property $pin is_clock]} continue
      lappend work $inst $reason
    }
  }
  set moved 0
  foreach {inst reason} $work {
    incr moved [swap_faster $inst $reason]
  }
  if {!$moved} break
}

# SLEW
# The driver of every net with a pin over its limit moves up a flavour.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
foreach {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    swap_faster [sta::sta_to_db_inst [get_cells -of_objects $driver]] "slew at $pin"
  }
}

puts "trim: [llength $swapped] cells moved to a faster flavour"

# HOLD
# An endpoint short of the hold margin at the fast corner gains delay from the cells on its data path, each
# moving down a flavour (SLVT to LVT, LVT to RVT) of the same footprint, the cell with the most setup slack
# first, until the margin holds. A move that leaves a setup path through the cell short of the setup margin
# is taken back. The top's rebuild of record r33 ended 3.3 ps short of hold at FF on one input path, after
# the hold buffers of its ECO had been routed again.
proc slower_master {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set slower [[ord::get_db] findMaster $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} {
    return NULL
  }
  return $slower
}

# The worst setup slack through any pin of a cell; a cell without a constrained pin reads 1 s.
proc cell_setup_slack {cell} {
  set worst 1e12
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A cell on a data path that may move: a cell of the library, not a register or any cell of the clock network.
proc hold_candidate {pin} {
  if {[top_port $pin] || [get_property $pin direction] ne "output"} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return 0
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin is_clock]} {
      return 0
    }
  }
  return 1
}

# The register that launches a path, tried after the cells on its data path, since a slower register
# delays every path that it starts: the top's rebuild of record r36 ended 1.5 ps short of hold at FF on a
# scan path with no cell between its two registers. A port or a block starts no candidate.
proc launch_register {path} {
  # The path's first point is the register's output.
  set pin [get_property [lindex [get_property $path points] 0] pin]
  if {[top_port $pin]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return ""
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin is_register_clock]} {
      return $cell
    }
  }
  return ""
}

set hold_margin $::env(FLOW_TRIM_HOLD_MARGIN)
set slowed {}
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} break
  # Every path's endpoint and cells are taken before any move and before any slack is read: a move
  # replaces the moved cell's pins, and reading a slack searches the design again and frees the paths found
  # (the top's rebuild after record r34 stopped on each).
  set found {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[hold_candidate $pin]} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    lappend found [get_property $path endpoint] $cells [launch_register $path]
  }
  set work {}
  foreach {endpoint cells register} $found {
    set candidates [lsort -real -decreasing -index 0 [lmap cell $cells {list [cell_setup_slack $cell] $cell}]]
    if {$register ne ""} {
      lappend candidates [list [cell_setup_slack $register] $register]
    }
    lappend work $endpoint $candidates
  }
  set moved 0
  foreach {endpoint candidates} $work {
    foreach candidate $candidates {
      if {[get_property $endpoint slack_min] >= $hold_margin} break
      set cell [lindex $candidate 1]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set slower [slower_master $inst]
      if {$slower eq "NULL"} continue
      swap_master $inst $slower
      if {[cell_setup_slack $cell] < $margin} {
        swap_master $inst $master
        continue
      }
      puts "trim: [$inst getName] [$master getName] to [$slower getName] (hold at [get_full_name $endpoint],\
        [format %.1f [get_property $endpoint slack_min]] ps after the move)"
      lappend slowed [$inst getName]
      incr moved
    }
  }
  if {!$moved} break
}
puts "trim: [llength $slowed] cells moved to a slower flavour"

# REPORTS
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]
write_db $::env(FLOW_OUTPUT)
