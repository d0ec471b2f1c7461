source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common floorplan_procs.tcl]
source [file join [file dirname [info script]] .. common clock_procs.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_cell $::env(TOP_TRUNK_BUFFER)
estimate_parasitics -placement

# MACRO AND LANE CLOCK PINS
# The tree builder would put the SRAMs and the lanes on a macro tree of their own, which clocked SRAMs
# 150 ps before the registers and blocks' registers 85 ps after them on this kit. Both leave the clock
# net here. The SRAMs go back on the register tree once it is built, and the lanes on the trunk taps.
set sram_clock_pins {}
set lane_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rpt_lane"} {
    lappend lane_clock_pins $iterm
  } else {
    lappend sram_clock_pins $iterm
  }
  $iterm disconnect
}
if {[llength $lane_clock_pins] != 4 || [llength $sram_clock_pins] != 3} {
  error "cts: expected four lane and three SRAM clock pins on clk, found [llength $lane_clock_pins] and [llength $sram_clock_pins]"
}

# TRUNK GEOMETRY
# The trunk runs along the spine's centre line from the clock pin to the die's centre, and a branch on
# each side runs on to the lanes' clock pins. Buffers stand at most TOP_TRUNK_SPAN apart and never in a
# macro's keep-out, so they need no long move when legalized.
set die [$block getDieArea]
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap iterm $lane_clock_pins {$iterm getInst}]]
set spine_bottom [tcl::mathfunc::max {*}[lmap lane $lanes {
  expr {[[$lane getBBox] yMin] == [$die yMin] ? [[$lane getBBox] yMax] : [continue]}
}]]
set spine_top [tcl::mathfunc::min {*}[lmap lane $lanes {
  expr {[[$lane getBBox] yMin] > [$die yMin] ? [[$lane getBBox] yMin] : [continue]}
}]]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set keepouts [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rpt_lane"} continue
  set box [$inst getBBox]
  set halo [um_to_dbu $::env(TOP_MACRO_HALO)]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Buffer sites on a straight run from x_from to x_to at height y: the farthest free point within the
# span of the last buffer, each time. The run's own start is not a site.
proc run_sites {x_from x_to y} {
  set span [um_to_dbu $::env(TOP_TRUNK_SPAN)]
  set step [um_to_dbu 0.5]
  set direction [expr {$x_to >= $x_from ? 1 : -1}]
  set sites {}
  set last $x_from
  while {abs($x_to - $last) > $span} {
    set found ""
    for {set x [expr {$last + $direction * $span}]} {$direction * ($x - $last) > 0} {set x [expr {$x - $direction * $step}]} {
      if {![in_keepout $x $y]} {
        set found $x
        break
      }
    }
    if {$found eq ""} {
      error "cts: no free buffer site within the span after x [dbu_to_um $last] um"
    }
    lappend sites [list $found $y]
    set last $found
  }
  return $sites
}

# A clock buffer at x y (dbu) on the input net, driving a new net under the NDR, which is returned.
proc clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

# TRUNK
set trunk_nets {}
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set net [clock_buffer trunk_0 $trunk_cell $clock_net [expr {[$clock_pin_box xMax] + [um_to_dbu 1.0]}] $centre_y]
set index 1
foreach site [run_sites [$clock_pin_box xMax] $centre_x $centre_y] {
  set net [clock_buffer trunk_$index $trunk_cell $net {*}$site]
  incr index
}
set centre_net [clock_buffer trunk_$index $trunk_cell $net $centre_x $centre_y]

# REGISTER TAP
# Every register and clock gate of the top hangs on one tap at the die's centre, and the tree builder
# builds from there. It is run without -clk_nets, since with the list it leaves the gated trees
# unbalanced. The trunk's nets have one load each and stay as they are, which is checked below, and the
# lane branches are added only once the tree is built.
set register_net [clock_buffer registers $trunk_cell $centre_net [expr {$centre_x + [um_to_dbu 2.0]}] $centre_y]
foreach iterm [$clock_net getITerms] {
  if {[string match trunk_* [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $register_net
}
puts "cts: [llength [$register_net getITerms]] pins on the register tap"

# CLOCK GATES
# Synthesis maps every gate to the weakest ICG, which drove its gated tree of up to 700 registers
# 230 to 290 ps behind its own clock pin at SS. The tree builder then delays the free registers to match,
# and every enable reaches its gate that much earlier in the cycle. A strong gate shortens both.
set gate_cell [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
  }
}

set trunk_loads [lmap net [lrange $trunk_nets 0 end-1] {lmap iterm [$net getITerms] {$iterm getName}}]
detailed_placement

# REGISTER TREE
# Clock wires are estimated on the trunk's layer, whose resistance is far below the platform's default.
# The slew limit applies to this session only, so the tree is built to it at the slow corner.
# The tree builder takes the clock gates for macros and, by default, clusters them across the whole
# spine, which left one net of 240 um to three gates. Gates are clustered only within
# TOP_GATE_CLUSTER_DIAMETER instead. The builder's own long-wire repair is left out, since the leaf
# nets below are cut to length anyway and its buffers added unbalanced stages.
set_wire_rc -clock -layer $::env(TOP_CLOCK_RC_LAYER)
set_max_transition $::env(FLOW_CLOCK_SLEW) -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_enable \
  -buf_list $::env(FLOW_CLOCK_BUFFERS) -root_buf [lindex $::env(FLOW_CLOCK_BUFFERS) end] \
  -sink_clustering_size $::env(FLOW_CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(FLOW_CLOCK_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(TOP_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(TOP_GATE_CLUSTER_DIAMETER)
foreach net [lrange $trunk_nets 0 end-1] loads $trunk_loads {
  if {[lmap iterm [$net getITerms] {$iterm getName}] ne $loads} {
    error "cts: the tree builder changed the trunk net [$net getName]"
  }
}

# LEAF NETS
# The tree builder ends its H-tree once a region holds fewer than 15 sink clusters, and joins them with
# one unbuffered net. In the spine such a net spans up to 70 by 45 um around the SRAMs, and its far leaf
# buffers saw 144 ps of slew at SS. Every net into leaf buffers or clock gates is therefore cut into
# groups no wider than TOP_CLOCK_LEAF_SPAN (half perimeter), each with a buffer of its own, so every
# register gains the same one stage. A group's buffer stands between the group's centre and the
# driver, where the longer of its two wires is shortest.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $trunk_nets} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match clkbuf_leaf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]])} {
      lappend leaf_nets $net
      break
    }
  }
}
set group_count [cut_leaf_nets $leaf_nets $::env(TOP_CLOCK_LEAF_SPAN) [lindex $::env(FLOW_CLOCK_BUFFERS) end]]
puts "cts: [llength $leaf_nets] nets into leaf buffers and gates cut into $group_count groups"

# GATED TREE ROOTS
# A gate stands near its enable logic and the root buffer of its tree at the centre of its registers,
# up to 40 um apart, which a gate alone drives with up to 60 ps of slew. The root buffer moves towards
# the gate, on the same rule as a group's buffer.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set roots [input_loads $gated_net]
  if {[llength $roots] != 1} continue
  set root [[$block findITerm [lindex $roots 0 0]] getInst]
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  lassign [between_site {*}[lrange [lindex $roots 0] 1 2] $gate_x $gate_y [input_loads [[$root findITerm Y] getNet]]] x y
  $root setLocation $x $y
}

# WIDE LEAVES
# The tree builder clusters sparse registers of the spine far wider than its cluster diameter: on the
# routed top of record r44, 24 leaf nets spanned over 40 um (up to 77 um, 16 registers on one BUFx8), and
# the three register clock pins over 50 ps at SS (up to 51.0 ps) hung on one of them, under the gate of
# slicer entry 3. The loads of a leaf net wider than TOP_CLOCK_REGISTER_SPAN are halved along the longer
# side as far as needed; the leaf buffer keeps the first group and a copy of it on the same input net
# drives each other group. The split follows the cut into groups, and each buffer stands between its
# group's centre and the input net's driver, where the longer of its two wires is shortest, as a group
# buffer does. The trial of record r40 split the leaves before the cut and put the copies at the groups'
# centres; a net into six group buffers then read 62.2 ps at global route. Every register keeps its
# number of stages.
proc load_centre {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
  return [list $x $y]
}

set wide_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set groups [split_loads [input_loads $net] [um_to_dbu $::env(TOP_CLOCK_REGISTER_SPAN)]]
  if {[llength $groups] < 2} continue
  set input_net [[$leaf findITerm A] getNet]
  lassign [[$input_net getFirstOutput] getAvgXY] found driver_x driver_y
  $leaf setLocation {*}[between_site {*}[load_centre [lindex $groups 0]] $driver_x $driver_y [lindex $groups 0]]
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_part$part]
    set copy_net [odb::dbNet_create $block [$net getName]_part$part]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach load $group {
      set iterm [$block findITerm [lindex $load 0]]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[between_site {*}[load_centre $group] $driver_x $driver_y $group]
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  incr wide_leaves
}
puts "cts: $wide_leaves leaf nets wider than $::env(TOP_CLOCK_REGISTER_SPAN) um split with $leaf_copies copies of their buffers"
detailed_placement

# FAR GROUPS
# A group of leaf buffers of ungated registers whose clock reaches out more than TOP_FAR_GROUP from its
# driver is fed from
# the register tap over a run of trunk buffers instead, and the gate balance below pads the run to the
# registers' mean. With the group buffer halfway out, the desc_out registers at the east edge took their
# clock over two 85 um nets, 67 ps after the mean at SS, where sign-off allows 50 ps at a port register.
proc ungated_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set far_groups [dict create]
lassign [[$register_net getFirstOutput] getAvgXY] found tap_x tap_y
foreach inst [$block getInsts] {
  if {![string match clkbuf_group* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {![ungated_net $input]} continue
  lassign [[$input getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [[$inst findITerm A] getAvgXY] found buffer_x buffer_y
  set loads [input_loads $output]
  set leaves [lmap load $loads {[$block findITerm [lindex $load 0]] getInst}]
  if {[llength [lmap leaf $leaves {expr {[string match clkbuf_leaf_* [$leaf getName]] ? [continue] : 1}}]]} continue
  set sinks [concat {*}[lmap leaf $leaves {
    lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
  }]]
  set others [lmap sink $sinks {
    set master [$sink getMaster]
    expr {([$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]] && ![$master isBlock]) \
      || [string match clkload* [$sink getName]] ? [continue] : 1}
  }]
  if {[llength $others]} continue
  set reach [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) + [tcl::mathfunc::max {*}[lmap load $loads {
    expr {abs([lindex $load 1] - $buffer_x) + abs([lindex $load 2] - $buffer_y)}
  }]]}]
  if {$reach <= [um_to_dbu $::env(TOP_FAR_GROUP)]} continue

  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
  set name far_[dict size $far_groups]
  [$inst findITerm A] disconnect
  set net $register_net
  set last [list $tap_x $tap_y]
  set index 0
  foreach site [run_sites $tap_x $x $tap_y] {
    set net [clock_buffer ${name}_$index $trunk_cell $net {*}$site]
    set last $site
    incr index
  }
  if {abs([lindex $last 0] - $x) + abs([lindex $last 1] - $y) > [um_to_dbu $::env(TOP_TRUNK_SPAN)]} {
    set corner [between_site $x $tap_y $x $tap_y {}]
    set net [clock_buffer ${name}_$index $trunk_cell $net {*}$corner]
    set last $corner
  }
  [$inst findITerm A] connect $net
  $inst setLocation {*}[between_site $x $y {*}$last $loads]
  set head [lindex [lmap iterm [$register_net getITerms] {
    expr {[$iterm isInputSignal] && [string match "${name}_*" [[$iterm getInst] getName]] ? [$iterm getName] : [continue]}
  }] 0]
  dict set far_groups $name [expr {$head eq "" ? "[$inst getName]/A" : $head}]
  puts [format "cts: %s reached %.0f um from its driver, now fed from the register tap as %s" \
    [$inst getName] [dbu_to_um $reach] $name]
}
detailed_placement

# LANE BRANCHES
# Each side's branch starts beside the centre buffer and runs along the spine's centre line towards the
# lanes' clock pins. Its last buffer feeds one buffer for each lane, halfway to the tap buffer beside the
# lane's pin. With the branches on the centre net and both taps on the last buffer, those two nets spanned
# 140 and 130 um and reached 53 and 73 ps of slew at SS.
set lane_taps {}
foreach side {west east} offset {-3.0 6.0} {
  set side_lanes [lmap lane $lanes {
    set pin_x [lindex [[$lane findITerm clk] getAvgXY] 1]
    expr {($side eq "west") == ($pin_x < $centre_x) ? $lane : [continue]}
  }]
  set pin_x [lindex [[[lindex $side_lanes 0] findITerm clk] getAvgXY] 1]
  set last_x [expr {$centre_x + [um_to_dbu $offset]}]
  set net [clock_buffer ${side}_start $trunk_cell $centre_net $last_x $centre_y]
  set index 0
  foreach site [run_sites $centre_x $pin_x $centre_y] {
    set net [clock_buffer ${side}_$index $trunk_cell $net {*}$site]
    set last_x [lindex $site 0]
    incr index
  }
  foreach lane $side_lanes {
    lassign [[$lane findITerm clk] getAvgXY] found x y
    set tap_y [expr {$y > $centre_y ? $spine_top - [um_to_dbu 1.0] : $spine_bottom + [um_to_dbu 0.5]}]
    set feed_site [between_site $x $tap_y $last_x $centre_y [list [list clk $x $tap_y]]]
    set feed_net [clock_buffer feed_[$lane getName] $trunk_cell $net {*}$feed_site]
    set tap_net [clock_buffer tap_[$lane getName] $trunk_cell $feed_net $x $tap_y]
    [$lane findITerm clk] connect $tap_net
    dict set lane_taps [$lane getName] $tap_net
  }
}

# TRUNK RULE
# The kit's deck forbids a wire of an even multiple of the minimum width (M6.W.3, M7.W.3), so the trunk
# and the branches take three times the width where twice is usual, and twice the spacing. The wider
# wire is kept to M6 and M7, since on M4 and M5 the router left its joins to vias not rectangular
# (Rect Only).
create_ndr -name trunk -width {M6:M7 *3} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr trunk -net [$net getName]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside the nearest ungated leaf buffer, driven from that buffer's
# input net, so the SRAM sits at the registers' depth.
proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc ungated_leaf {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    if {![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
  }
  return 0
}

set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $trunk_nets} continue
  set registers [lmap iterm [$net getITerms] {expr {[$iterm isClocked] ? $iterm : [continue]}}]
  if {[llength $registers] && [ungated_leaf $net]} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}
set sram_buffer [[ord::get_db] findMaster $::env(FLOW_MACRO_CLOCK_BUFFER)]
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf buffer for [$inst getName]"
  }
  set index [lsearch $sram_clock_pins $iterm]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $best]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked by clkbuf_sram_$index, beside [$best getName]"
}
detailed_placement

# PROPAGATED CLOCK
# The constraints are read again only once the tree is balanced below, with its wires estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LINK REGISTERS
# A lane's link registers launch onto its inputs or capture its outputs, with only buffers and
# inverters between them and the lane's pins.
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc link_registers {lane} {
  set found {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set driver [[input_net [$driver getInst]] getFirstOutput]
      }
      if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        dict set found [[$driver getInst] getName] 1
      }
    } else {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} continue
          if {[is_flop $inst] && [[$sink getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# LANE INSERTION DELAY
# The mean clock arrival of the lane's registers from its clock pin, at each corner, as its view gives it.
# A view written with ideal clocks has a minimum clock tree path of zero, and its arcs carry no insertion.
proc lane_insertion {corner} {
  set view [lsearch -inline -glob $::env(FLOW_LIBS_[string toupper $corner]) *rpt_lane*.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $side]
    if {![regexp $pattern $text -> path($side)]} {
      error "cts: no $side clock tree path in $view"
    }
  }
  if {$path(min) == 0.0} {
    return 0.0
  }
  # A view of the routed lane closes with its registers' mean clock arrival, which the lane's port
  # budgets count from. On the routed lane the midpoint of its two tree paths stood 38 ps (SS) and
  # 12 ps (FF) before it.
  if {![regexp {/\* mean_register_clock_arrival_ps ([0-9.]+) \*/} $text -> mean]} {
    error "cts: $view has a clock tree but no mean register clock arrival"
  }
  return [expr {$mean * 1e-12}]
}

# ARRIVALS
# Each figure is the clock's rising arrival at a pin, midway between early and late, in seconds.
proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict get $times clk $corner]
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A lane's arrival less its link registers' mean, at one corner, on the tree's wire estimate, with the lead
# that the routed top adds to the lane over its link registers (TOP_LINK_TAP_LEAD).
proc lane_offset {lane corner} {
  return [expr {[arrival $lane/clk $corner] + $::insertion($corner) - [mean_arrival $::links($lane) $corner] + $::link_lead}]
}
set link_lead [expr {$::env(TOP_LINK_TAP_LEAD) * 1e-12}]

# A group's offset is the mean of the two corners' offsets, so that balancing leaves equal and
# opposite offsets where the lane's view and the top's tree scale differently from SS to FF.
proc offset {kind name} {
  set total 0.0
  foreach corner {slow fast} {
    switch $kind {
      lane { set value [lane_offset $name $corner] }
      group { set value [expr {[mean_arrival $::gated($name) $corner] - [mean_arrival $::all_registers $corner]}] }
      registers { set value [expr {-[tcl::mathfunc::max {*}[lmap lane [dict keys $::lane_taps] {lane_offset $lane $corner}]]}] }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

set insertion(slow) [lane_insertion slow]
set insertion(fast) [lane_insertion fast]
foreach lane [dict keys $lane_taps] {
  set links($lane) [lmap register [link_registers [$block findInst $lane]] {string cat $register /CLK}]
}

# DELAY STAGES
# Every group that arrives early by more than the tolerance gets a buffer in front of its pins. The
# stages of one round are sized together once the wires are estimated again, each to the buffer of the
# list that leaves the smallest offset.
set tolerance [expr {$::env(TOP_TAP_TOLERANCE) * 1e-12}]
proc balance {kind groups} {
  for {set round 0} {$round < 16} {incr round} {
    sta::worst_slack_cmd max
    set stages {}
    dict for {name pins} $groups {
      if {[offset $kind $name] >= -$::tolerance} continue
      lassign [[$::block findITerm [lindex $pins 0]] getAvgXY] found x y
      set buffer [insert_buffer -load_pins [lmap pin $pins {get_pins $pin}] -buffer_cell [lindex $::env(TOP_PAD_BUFFERS) 0] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name pad]
      set inst [$::block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      dict set stages $name $inst
    }
    if {![dict size $stages]} {
      return
    }
    estimate_parasitics -placement
    dict for {name inst} $stages {
      set best ""
      foreach cell $::env(TOP_PAD_BUFFERS) {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        sta::worst_slack_cmd max
        set value [offset $kind $name]
        if {$best eq "" || abs($value) < abs($best_value)} {
          set best $cell
          set best_value $value
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      puts [format "cts: %s %s for %s, %.1f ps left" [$inst getName] $best $name [expr {$best_value * 1e12}]]
    }
    # The estimator refuses to go on after masters were swapped under it, so the round ends with a fresh
    # estimate.
    estimate_parasitics -placement
  }
}

proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getName] : [continue]}}]
}

# Register clock pins below a clock net, through buffers, and through clock gates if asked.
proc tree_registers {net through_gates} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst]} {
        lappend found [$inst getName]/CLK
      } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# GATE BALANCE
# The tree builder balances the gated trees against the free registers only coarsely, and the port
# budgets count from the mean of all registers, which the gated ones outnumber six to one. A gated group
# whose registers arrive early on that mean gets delay stages in front of its gate's clock pin, which
# also gives its enable that much more of the cycle. The free registers, among them the port handshake
# flops, get theirs in front of their own tree below the register tap.
proc free_tree_pin {register} {
  set pin $register
  set net [[$::block findITerm $register] getNet]
  while {$net ne $::register_net} {
    set driver [[$net getFirstOutput] getInst]
    set pin [$driver getName]/A
    set net [input_net $driver]
  }
  return $pin
}

set free_registers [tree_registers $register_net 0]
set all_registers $free_registers
set groups [dict create]
set far_registers {}
dict for {name pin} $far_groups {
  set gated($name) [tree_registers [[[[$block findITerm $pin] getInst] findITerm Y] getNet] 0]
  dict set groups $name [list $pin]
  lappend far_registers {*}$gated($name)
}
set gated(free) [lmap register $free_registers {expr {$register in $far_registers ? [continue] : $register}}]
dict set groups free [lsort -unique [lmap register $gated(free) {free_tree_pin $register}]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated([$inst getName]) [tree_registers [[$inst findITerm GCLK] getNet] 1]
    dict set groups [$inst getName] [list [$inst getName]/CLK]
    lappend all_registers {*}$gated([$inst getName])
  }
}
balance group $groups

# TAP BALANCE
# Where the lanes arrive late, the register tap gets the stages, which moves every register. A lane that
# arrives early then gets stages after its own tap. A view written with ideal clocks has no insertion to
# balance against, so the taps stay as built.
if {$insertion(slow) > 0.0} {
  balance registers [dict create registers [load_pins $register_net]]
  balance lane [dict map {lane net} $lane_taps {list $lane/clk}]
} else {
  puts "cts: the lane's view has ideal clocks, the taps are not balanced"
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# The SDC is read again with the tree built and balanced and its wires estimated, so every port budget
# counts from the register nearest the registers' mean arrival, as at sign-off. Read before the wires
# were estimated, it took a register 42 ps before the mean at SS and 29 ps at FF.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TAP REPORT
set channel [open [file join $output_dir taps.rpt] w]
puts $channel [format "lane insertion from its view: %.1f ps at SS, %.1f ps at FF" \
  [expr {$insertion(slow) * 1e12}] [expr {$insertion(fast) * 1e12}]]
puts $channel [format "offsets below are lane less links on the estimate, balanced to %.1f ps" [expr {-$link_lead * 1e12}]]
puts $channel [format "%-8s %6s %10s %10s %8s %10s %10s %8s" lane links "SS lane" "SS links" "SS off" "FF lane" "FF links" "FF off"]
sta::worst_slack_cmd max
dict for {lane net} $lane_taps {
  set row [list $lane [llength $links($lane)]]
  foreach corner {slow fast} {
    set lane_arrival [expr {[arrival $lane/clk $corner] + $insertion($corner)}]
    set mean [mean_arrival $links($lane) $corner]
    lappend row [expr {$lane_arrival * 1e12}] [expr {$mean * 1e12}] [expr {($lane_arrival - $mean) * 1e12}]
  }
  puts $channel [format "%-8s %6d %10.1f %10.1f %8.1f %10.1f %10.1f %8.1f" {*}$row]
}
puts $channel [format "%-40s %10s %10s" group "SS mean" "FF mean"]
set gated(all) $all_registers
foreach name [list all {*}[dict keys $groups]] {
  puts $channel [format "%-40s %10.1f %10.1f" $name [expr {[mean_arrival $gated($name) slow] * 1e12}] [expr {[mean_arrival $gated($name) fast] * 1e12}]]
}
close $channel

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one.
repair_timing -setup -verbose
# Scan chains cross from one gated tree to the next, and every such step needs hold buffers, more
# than the default cap of a fifth of the instances allows.
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage_timing [file join $output_dir timing.rpt]
report_clock_tree [file join $output_dir clock.rpt]
write_stage_summary [file join $output_dir summary.txt]

# SUPPLY
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] .. common supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
