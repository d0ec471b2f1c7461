source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which clocked SRAMs 150 ps before the registers
# on this kit. They are taken off the clock net here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock net"

# CLOCK TREE
# Clock wires are estimated on the top clock layer, whose resistance is far below the platform's default.
# The slew limit applies to this session only, so the tree is built to it at the slow corner.
set_wire_rc -clock -layer $::env(FLOW_MAX_LAYER)
set_max_transition $::env(FLOW_CLOCK_SLEW) -clock_path [all_clocks]
# No wider rule goes on the root nets: the global router drops such rules one net at a time when it is
# congested, and a lane's tree is short enough to do without them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(FLOW_CLOCK_BUFFERS) -root_buf [lindex $::env(FLOW_CLOCK_BUFFERS) end] \
  -sink_clustering_size $::env(FLOW_CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(FLOW_CLOCK_CLUSTER_DIAMETER)

# CLOCK INPUT BUFFER
# The tree builder leaves its roots tens of um from the clock pin, over the slew limit at the slow corner.
# A buffer beside the pin drives them instead.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set location [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell [lindex $::env(FLOW_CLOCK_BUFFERS) end] \
      -location $location -buffer_name clkbuf_port -net_name clknet_port]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  }
}

# MACRO CLOCK BRANCH
# A bank clock pin loads as much as 20 register clock pins, so each one gets a strong buffer of its own. These
# hang on a short trunk that the root net of the ungated register tree feeds, so the banks are clocked about
# two stages ahead of the registers. Every bank input needs 50 ps of hold, which the early clock meets without
# hold buffers, and the banks' read and write paths have hundreds of ps to spare.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net just below the clock input buffer on the way to a register clock pin, or NULL behind a clock gate.
proc root_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {*BUF*} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set upper [input_net [$driver getInst]]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || [llength [[input_net [$upper_driver getInst]] getBTerms]]} {
      return $net
    }
    set net $upper
  }
}

# Clock gates drive clock nets and are no registers.
set root NULL
foreach inst [$block getInsts] {
  set clock_pin NULL
  set gate 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isClocked]} {
      set clock_pin $iterm
    } elseif {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set gate 1
    }
  }
  if {$clock_pin ne "NULL" && !$gate && ![[$inst getMaster] isBlock]} {
    set root [root_net $clock_pin]
  }
  if {$root ne "NULL"} break
}
if {$root eq "NULL"} {
  error "cts: no ungated register tree found"
}

# The trunk is two buffers, one halfway from the root net's driver and one below the middle of the macros,
# since a single wire of 100 um or more on M5 breaks the slew limit. The macros block M1 to M4 and their
# channels hold no rows, so the trunk, one column buffer for each channel and the clock pins' own buffers all
# stand in the band below the macros. Each pin buffer's net runs up the channel alone, since one 34 um wire
# into both pins of a bank, 50 fF, breaks the slew limit.
set pin_xs [lmap iterm $macro_clock_pins {lindex [$iterm getAvgXY] 1}]
set macro_bottom [tcl::mathfunc::min {*}[lmap iterm $macro_clock_pins {[[$iterm getInst] getBBox] yMin}]]
set below [expr {$macro_bottom - [um_to_dbu 2.0]}]
set centre [list [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}] $below]
lassign [[[$root getFirstOutput] getInst] getLocation] root_x root_y
set halfway [list [expr {($root_x + [lindex $centre 0]) / 2}] [expr {($root_y + $below) / 2}]]

proc clock_buffer {name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_MACRO_CLOCK_BUFFER)] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

set head_net [clock_buffer head $root $halfway]
set trunk_net [clock_buffer trunk $head_net $centre]
puts "cts: macro clock trunk fed from [$root getName]"

# Clock pins at most FLOW_MACRO_CLOCK_COLUMN um apart share a column.
set columns {}
foreach x [lsort -integer -unique $pin_xs] {
  if {[llength $columns] && $x - [lindex $columns end end] <= [um_to_dbu $::env(FLOW_MACRO_CLOCK_COLUMN)]} {
    lset columns end [concat [lindex $columns end] $x]
  } else {
    lappend columns [list $x]
  }
}
set column_nets {}
foreach column $columns {
  set x [expr {([lindex $column 0] + [lindex $column end]) / 2}]
  lappend column_nets [list [lindex $column 0] [lindex $column end] \
    [clock_buffer column_[llength $column_nets] $trunk_net [list $x $below]]]
}

foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  foreach column $column_nets {
    lassign $column first last column_net
    if {$x >= $first && $x <= $last} break
  }
  set name [string map {/ _ [ _ ] _ . _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  $iterm connect [clock_buffer $name $column_net [list $x $below]]
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$column_net getName]"
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# The SDC is read again with the tree built, so the clock is propagated and every port budget counts from
# the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The hold margin also covers hold inside
# the block reading a few ps worse in flat timing than alone.
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] reports.tcl]
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
