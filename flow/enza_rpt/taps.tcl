# LANE TAP TRIM ON ROUTED WIRES
# The tree stage balances each lane's tap against the top's link registers on its wire estimate, in steps
# of a whole delay stage. On the routed top of record r42 the link registers' mean then stood up to 23.6 ps
# off the lane's mean in the flat run, against the 15 ps window to which the taps are tuned (Enza-RPT
# architecture plan, Partitions and floorplan: clock tree). This stage reads the routed wires, measures each lane's
# four offsets (func and shift, SS and FF) as the flat run defines them, and sizes the lane's feed and tap
# buffers, and its delay stage if it has one, to centre them. Only those buffers change, and a delay stage
# may go; the ECO that follows routes the whole top again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
set block [ord::get_db_block]
remove_fillers

set lanes [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rpt_lane" ? [$inst getName] : [continue]}}]]
if {[llength $lanes] != 4} {
  error "taps: expected four lanes, found [llength $lanes]"
}

# LANE MEANS
# The mean clock arrival of the lane's registers from its clock pin, at each corner and in each mode. The
# view gives the func mean, which the tree stage balanced to. The lane's clock means files, written from
# the same database in a session a corner, give the shift mode's difference from func: in shift mode the
# clock gates' test enable is held high and only the ungated registers count. On the r41 lane that
# difference was +5.0 ps at SS and +5.3 ps at FF, which is what the offsets of this stage read in shift
# mode on the r42 top stood above the flat run's, less the func bias of +1.7 and +0.8 ps. Those files'
# func means stood 6.0 and 2.7 ps above the views' (the view's is taken after write_timing_model in its
# session; not traced further), so they serve for the difference only, and must agree within 10 ps.
proc view_mean {corner} {
  set view [lsearch -inline -glob $::env(FLOW_LIBS_[string toupper $corner]) *rpt_lane*.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {/\* mean_register_clock_arrival_ps ([0-9.]+) \*/} $text -> mean]} {
    return ""
  }
  return $mean
}
proc file_means {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set means {}
  foreach line [split $text \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {$line eq "ideal"} {
      return ideal
    }
    if {[llength $line] != 3 || [lindex $line 0] ni {func shift} || ![string is double -strict [lindex $line 1]]
        || ![string is integer -strict [lindex $line 2]] || [lindex $line 2] <= 0} {
      error "taps: $path: unread line '$line'"
    }
    dict set means [lindex $line 0] [lindex $line 1]
  }
  if {[dict size $means] != 2} {
    error "taps: $path gives [dict size $means] modes, not func and shift"
  }
  return $means
}
set ideal 0
foreach corner {slow fast} short {ss ff} {
  set path $::env(TOP_LANE_CLOCK_MEANS_[string toupper $short])
  set means [file_means $path]
  set mean [view_mean $corner]
  if {$means eq "ideal" || $mean eq ""} {
    if {!($means eq "ideal" && $mean eq "")} {
      error "taps: the lane's view and $path disagree on whether the lane has a clock tree"
    }
    set ideal 1
    continue
  }
  if {abs([dict get $means func] - $mean) > 10.0} {
    error "taps: $path gives a func mean of [dict get $means func] ps at $corner, the view $mean ps"
  }
  foreach mode {func shift} {
    set lane_mean($mode,$corner) [expr {($mean + [dict get $means $mode] - [dict get $means func]) * 1e-12}]
  }
}
if {$ideal} {
  # A view with ideal clocks has no insertion to balance against, so the taps stay as built.
  puts "taps: the lane's view has ideal clocks, the taps stay as built"
  write_db $::env(FLOW_OUTPUT)
  return
}

read_extraction [file join $output_dir routed.spef]
sta::worst_slack_cmd max

# ARRIVALS
# The clock's rising arrival at a pin, midway between early and late, at each corner, in seconds, or an
# empty dict where no clock arrives.
proc arrivals {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict exists $times clk] ? [dict get $times clk] : {}}]
}

# LINK REGISTERS
# As in the flat run: the top's registers on either side of each of a lane's pins other than the scan
# ports, traced through enabled arcs in the mode, that have a clock arrival in it. Shift mode holds scan_en
# high, which leaves the gated registers unclocked. Memories have their own clock pins and are left out.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} continue
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
proc link_registers {lane} {
  set found {}
  foreach iterm [[$::block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match scan_* [[$iterm getMTerm] getName]]} continue
    set outer [lmap other [$net getITerms] {expr {[$other getInst] eq [$iterm getInst] ? [continue] : [get_pins [$other getName]]}}]
    if {[$iterm isInputSignal]} {
      set sources [lmap pin $outer {expr {[$pin is_driver] ? $pin : [continue]}}]
      if {![llength $sources]} continue
      set ends [get_fanin -to $sources -startpoints_only -flat -trace_arcs enabled]
    } else {
      set sinks [lmap pin $outer {expr {[$pin is_load] ? $pin : [continue]}}]
      if {![llength $sinks]} continue
      set ends [get_fanout -from $sinks -endpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $ends {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $::register_clock_pins $name]} continue
      set clock_pin [dict get $::register_clock_pins $name]
      if {![dict size [arrivals $clock_pin]]} continue
      dict set found $name $clock_pin
    }
  }
  return [dict values $found]
}

set scan_en [get_ports scan_en]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value $scan_en
  sta::worst_slack_cmd max
  foreach lane $lanes {
    set links($lane,$mode) [link_registers $lane]
    if {![llength $links($lane,$mode)]} {
      error "taps: $lane has no clocked link register in $mode mode"
    }
  }
}
# The shift set's registers are ungated, so their arrivals are the same with scan_en free, as the flow
# times it. Only the lanes' branches change below, so the link registers' means are taken once.
unset_case_analysis $scan_en
sta::worst_slack_cmd max
foreach lane $lanes {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set total 0.0
      foreach pin $links($lane,$mode) {
        set total [expr {$total + [dict get [arrivals $pin] $corner]}]
      }
      set link_mean($lane,$mode,$corner) [expr {$total / [llength $links($lane,$mode)]}]
    }
  }
}

# The four offsets of a lane (func SS, func FF, shift SS, shift FF): its link registers' mean less its
# registers' mean, in ps, as the flat run gives them. The timer's arrivals are brought up to date first;
# a path query at the pin alone read the arrivals from before a change (seen on the r42 top). On the r42
# top every one of the sixteen readings stood 1.7 ps (SS) or 0.8 ps (FF) above the flat run's, within
# 0.1 ps, likely because the lane's mean in its own session counts from a clock edge at its pin without
# the tap's slew (not traced). Those offsets (TOP_TAP_FLAT_BIAS_SS, _FF) are taken off, so the stage centres what the flat run reads.
proc offsets {lane} {
  sta::worst_slack_cmd max
  set lane_arrival [arrivals [get_pins $lane/clk]]
  set values {}
  foreach mode {func shift} {
    foreach corner {slow fast} bias [list $::env(TOP_TAP_FLAT_BIAS_SS) $::env(TOP_TAP_FLAT_BIAS_FF)] {
      lappend values [expr {($::link_mean($lane,$mode,$corner) - [dict get $lane_arrival $corner] - $::lane_mean($mode,$corner)) * 1e12 - $bias}]
    }
  }
  return $values
}
proc worst {values} {
  return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

# A lane's delay stage, as the tree stage names it, or "".
proc pad_of {lane} {
  set driver [[[[$::block findInst $lane] findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "taps: nothing drives $lane/clk"
  }
  return [expr {[string match pad* [[$driver getInst] getName]] ? [$driver getInst] : ""}]
}

# The buffers of a lane's branch that this stage sizes, and the worst slew on the nets they drive (ps;
# the property is in the SDC's units).
proc branch {lane} {
  set names [list [$::block findInst feed_$lane] [$::block findInst tap_$lane]]
  set pad [pad_of $lane]
  return [expr {$pad eq "" ? $names : [concat $names [list $pad]]}]
}
proc branch_slew {lane} {
  set worst 0.0
  foreach inst [branch $lane] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

set channel [open [file join $output_dir taps.rpt] w]
puts $channel "lane means from its clock means files (func, shift): [format {%.1f, %.1f ps at SS, %.1f, %.1f ps at FF} \
  [expr {$lane_mean(func,slow) * 1e12}] [expr {$lane_mean(shift,slow) * 1e12}] [expr {$lane_mean(func,fast) * 1e12}] [expr {$lane_mean(shift,fast) * 1e12}]]"
puts $channel [format "offsets are the link registers' mean less the lane's mean (ps), on the routed wires, less %s ps at SS and %s ps at FF" \
  $::env(TOP_TAP_FLAT_BIAS_SS) $::env(TOP_TAP_FLAT_BIAS_FF)]
puts $channel [format "%-8s %5s %5s %9s %9s %9s %9s %6s  %s" lane func shift "func SS" "func FF" "shift SS" "shift FF" slew buffers]
proc report_row {channel lane stage} {
  set names [lmap inst [branch $lane] {regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}}]
  puts $channel [format "%-8s %5d %5d %9.1f %9.1f %9.1f %9.1f %6.1f  %s (%s)" $lane [llength $::links($lane,func)] \
    [llength $::links($lane,shift)] {*}[offsets $lane] [branch_slew $lane] [join $names /] $stage]
}
foreach lane $lanes {
  report_row $channel $lane before
}
flush $channel

# SIZING
# Each buffer of the lane's branch (feed, tap and delay stage, if any) in turn takes the size that leaves
# the smallest worst offset while the nets of the branch stay within TOP_TAP_SLEW, twice over. A delay
# stage whose removal (estimated as its own delay, taken off at each corner) would leave a smaller worst
# offset goes, and the rest are sized again. The feeds of a side share one branch net, so a second round
# lets each lane see its neighbour's choice. Each trial times the whole top again (about 0.2 s here).
proc size_branch {lane} {
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [branch $lane] {
      set cells [expr {[string match pad* [$inst getName]] ? $::env(TOP_PAD_BUFFERS) : $::env(TOP_TAP_SIZES)}]
      set best ""
      set kept [[$inst getMaster] getName]
      foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set score [worst [offsets $lane]]
        if {[branch_slew $lane] > $::env(TOP_TAP_SLEW)} continue
        if {$best eq "" || $score < $best - 1e-6} {
          set best $score
          set kept $cell
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $kept]
    }
  }
  return [worst [offsets $lane]]
}

proc remove_pad {lane pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set clock_pin [[$::block findInst $lane] findITerm clk]
  if {[llength [$output getITerms]] != 2} {
    error "taps: [$pad getName] drives more than $lane/clk"
  }
  $clock_pin disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $clock_pin connect $input
}

set removed {}
for {set round 0} {$round < 2} {incr round} {
  foreach lane $lanes {
    set score [size_branch $lane]
    set pad [pad_of $lane]
    if {$pad eq ""} continue
    set input [arrivals [get_pins [$pad getName]/A]]
    set output [arrivals [get_pins [$pad getName]/Y]]
    set values [offsets $lane]
    set without [lmap value $values corner {slow fast slow fast} {
      expr {$value + ([dict get $output $corner] - [dict get $input $corner]) * 1e12}
    }]
    if {[worst $without] < $score} {
      puts [format "taps: %s leaves %s, whose removal leaves %.1f ps against %.1f ps" [$pad getName] $lane [worst $without] $score]
      lappend removed [$pad getName]
      remove_pad $lane $pad
      size_branch $lane
    }
  }
}
foreach lane $lanes {
  report_row $channel $lane after
}
puts $channel "delay stages removed: [expr {[llength $removed] ? [join $removed { }] : {none}}]"
close $channel
puts [exec cat [file join $output_dir taps.rpt]]

# PLACEMENT AND WIRES
# A resized buffer may overlap its neighbours, so the rows are legalized again. The wires of the nets on
# the lanes' branches no longer meet their pins and are taken out, so that the ECO, which routes every net
# again once its repair has changed a cell, finds them open should it route nothing.
detailed_placement
check_placement -verbose
foreach lane $lanes {
  foreach inst [branch $lane] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_connect
set supply_check_placed 1
source [file join [file dirname [info script]] .. common supply_checks.tcl]
write_db $::env(FLOW_OUTPUT)
