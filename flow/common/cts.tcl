source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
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

# LEAF NETS
# The tree builder joins its last sink clusters with one unbuffered net. On the routed lane one such net,
# a BUFx12 into 18 leaf buffers over 3.9 kohm of wire, reached 114.6 ps of slew at SS, against the 50 ps
# that the tree is built to. Every net into leaf buffers of registers, in the free tree and below each
# clock gate alike, is cut into groups no wider than FLOW_CLOCK_LEAF_SPAN, each with a buffer of its own,
# so every register gains the same one stage. Such a net may also hold registers and the builder's dummy
# loads, which are grouped with the leaf buffers: left whole, the net into reset_n and 13 leaf buffers
# read 68.6 ps at SS in record r32. Nets into the gates' own tree are left as they are: cut too, they put
# two stages ahead of the gated registers, and two splitter registers on the slice port arrived 76 ps
# after the mean at SS.
proc register_clock_pin {iterm} {
  expr {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]}
}

proc dummy_load {inst} {
  string match clkload* [$inst getName]
}

# A leaf buffer of registers may also drive the builder's dummy loads. Counted as other loads, they had kept
# the net into reset_n and 13 leaf buffers whole in record r37: 4.3 kohm of wire, 65.1 ps at reset_n's
# clock pin and 62.8 ps at a leaf buffer at SS.
proc register_leaf {inst} {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![register_clock_pin $iterm] && ![dummy_load [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[register_leaf $inst]} {
      incr leaves
    } elseif {![register_clock_pin $iterm] && ![dummy_load $inst]} {
      incr others
    }
  }
  if {$leaves && !$others} {
    lappend leaf_nets $net
  }
}
set group_count [cut_leaf_nets $leaf_nets $::env(FLOW_CLOCK_LEAF_SPAN) [lindex $::env(FLOW_CLOCK_BUFFERS) end]]
puts "cts: [llength $leaf_nets] nets into register leaf buffers cut into $group_count groups"
legalize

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
    set port_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    $port_net setSigType CLOCK
  }
}

# MACRO CLOCK BRANCH
# A bank clock pin loads as much as 20 register clock pins, so each one gets a strong buffer of its own. The
# branch starts at the clock input buffer, so the banks are clocked ahead of the registers. Every bank input
# needs 50 ps of hold, which the early clock meets without hold buffers, and the banks' read and write paths
# have hundreds of ps to spare.
set root $port_net

# The macros block M1 to M4 and their channels hold no rows, so the branch stands in the band below them: a
# head buffer halfway from the input buffer, a trunk buffer for each half of the bank row, one column buffer
# below each channel and the clock pins' own buffers. Each pin buffer's net runs up its channel alone, since
# one 34 um wire into both pins of a bank, 50 fF, breaks the slew limit.
set pin_xs [lmap iterm $macro_clock_pins {lindex [$iterm getAvgXY] 1}]
set macro_bottom [tcl::mathfunc::min {*}[lmap iterm $macro_clock_pins {[[$iterm getInst] getBBox] yMin}]]
set below [expr {$macro_bottom - [um_to_dbu 2.0]}]
set centre [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
lassign [[[$root getFirstOutput] getInst] getLocation] root_x root_y
set halfway [list [expr {($root_x + $centre) / 2}] [expr {($root_y + $below) / 2}]]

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
puts "cts: macro clock branch fed from [$root getName]"

# Clock pins at most FLOW_MACRO_CLOCK_COLUMN um apart share a column.
set columns {}
foreach x [lsort -integer -unique $pin_xs] {
  if {[llength $columns] && $x - [lindex $columns end end] <= [um_to_dbu $::env(FLOW_MACRO_CLOCK_COLUMN)]} {
    lset columns end [concat [lindex $columns end] $x]
  } else {
    lappend columns [list $x]
  }
}
set half [expr {([llength $columns] + 1) / 2}]
set column_nets {}
foreach side {west east} group [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
  set xs [concat {*}$group]
  set trunk_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set trunk_net [clock_buffer trunk_$side $head_net [list $trunk_x $below]]
  foreach column $group {
    set x [expr {([lindex $column 0] + [lindex $column end]) / 2}]
    set column_net [clock_buffer column_[llength $column_nets] $trunk_net [list $x $below]]
    lappend column_nets [list [lindex $column 0] [lindex $column end] $column_net]
  }
}

foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  foreach column $column_nets {
    lassign $column first last column_net
    if {$x >= $first && $x <= $last} break
  }
  set name [string map {/ _ [ _ ] _ . _ \\ {}} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set pin_net [clock_buffer $name $column_net [list $x $below]]
  $iterm connect $pin_net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$column_net getName]"
}

# Each column's buffer and its pins' buffers switch every cycle into 50 fF. Placed at the pin's x, they
# stood in three rows between two pairs of supply straps, and the lane's worst static drop lay at one of
# them (record r31: 0.503% at the bank 2 write clock buffer). They are centred instead under the strap pair
# nearest their column, two rows apart, so each one draws its current through a via stack of its own.
proc strap_centres {net layer} {
  set xs {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "cts: no $net strap on $layer for the macro clock buffers"
  }
  return [lsort -integer -unique $xs]
}

proc nearest_value {x values} {
  lindex [lsort -integer -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] $values] 0
}

set ground_xs [strap_centres VSS $::env(FLOW_MACRO_CLOCK_STRAP_LAYER)]
set pair_xs [lmap x [strap_centres VDD $::env(FLOW_MACRO_CLOCK_STRAP_LAYER)] {expr {($x + [nearest_value $x $ground_xs]) / 2}}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach column $column_nets {
  lassign $column first last column_net
  set pair [nearest_value [expr {($first + $last) / 2}] $pair_xs]
  set buffers [list [[$column_net getFirstOutput] getInst]]
  foreach iterm [$column_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  set y $below
  foreach buffer $buffers {
    $buffer setLocation [expr {$pair - [[$buffer getMaster] getWidth] / 2}] $y
    set y [expr {$y - 2 * $row_height}]
  }
  puts "cts: [llength $buffers] buffers of [$column_net getName] centred under the strap pair at [dbu_to_um $pair] um"
}
legalize

# CONSTRAINTS WITH THE TREE
# The SDC is read again with the tree built and its wires estimated, so every port budget counts from the
# register nearest the mean arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The hold margin also covers hold inside
# the block reading a few ps worse in flat timing than alone.
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
legalize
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
