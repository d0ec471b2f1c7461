# STAGE REPORTS
# Setup is judged at the slow corner and hold at the fast one, but the summary keeps both checks at both.
proc report_stage_timing {report} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 > $report
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Skew, latency and the slew at every pin of the clock nets, buffers and clock gates included.
proc report_clock_tree {report} {
  set channel [open $report w]
  foreach scene {slow fast} {
    utl::teeStringBegin
    report_clock_skew -setup -scene $scene -digits 1
    report_clock_latency -scene $scene -digits 1
    puts $channel "$scene\n[utl::teeStringEnd]"
  }
  set worst 0.0
  set worst_pin ""
  set buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match {*BUF*} [[[$driver getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  puts $channel [format "clock_slew_max_ps %.1f at %s" $worst $worst_pin]
  puts $channel "clock_buffers $buffers"
  close $channel
  set ::clock_slew_max $worst
}

proc write_stage_summary {summary} {
  set channel [open $summary w]
  foreach scene {slow fast} {
    foreach side {max min} check {setup hold} {
      puts $channel [format "%s_wns_%s_ps %.1f" $check $scene [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
      puts $channel [format "%s_tns_%s_ps %.1f" $check $scene [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  if {[info exists ::router_violations]} {
    puts $channel "router_violations $::router_violations"
  }
  if {[info exists ::routing_overflow]} {
    puts $channel "routing_overflow $::routing_overflow"
  }
  if {[info exists ::clock_slew_max]} {
    puts $channel [format "clock_slew_max_ps %.1f" $::clock_slew_max]
  }
  utl::teeStringBegin
  report_design_area
  set area_line [utl::teeStringEnd]
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_line -> area utilization
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      incr cells
    }
  }
  puts $channel "cells $cells"
  puts $channel "cell_area_um2 $area"
  puts $channel "utilization_pct $utilization"
  close $channel
}
