# ENVIRONMENT
foreach name {FLOW_DESIGN FLOW_PLATFORM_DIR FLOW_LEFS FLOW_LIBS_SLOW FLOW_LIBS_FAST FLOW_INPUT FLOW_OUTPUT FLOW_MIN_LAYER FLOW_MAX_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup: environment variable $name is not set"
  }
}
set design $::env(FLOW_DESIGN)
set output_dir [file dirname $::env(FLOW_OUTPUT)]
file mkdir $output_dir

# LIBRARIES AND CORNERS
# A session that writes a timing view loads one corner only (FLOW_CORNERS), since a view written with
# several corners loaded takes the slow corner's clock to output.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
source $::env(FLOW_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $design
} else {
  read_db $::env(FLOW_INPUT)
}

set_dont_use $::env(FLOW_DONT_USE)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
# Signal wires estimated from placement take 52 ohm and 0.217 fF a um, in place of the platform's 32 ohm and
# 0.173 fF. With the platform's figures the lane's tree stage read setup 102 ps better than its routed
# extraction on the worst hundred endpoints, and with these 17 ps (wire correlation run record).
set_wire_rc -signal -resistance 0.052 -capacitance 0.2167

# LEGALIZATION
# Repair on a lane can put a repeater over a bank or in a channel without rows, up to 35 um from the nearest
# row, beyond the legalizer's default reach of 500 sites and 100 rows (27 um).
proc legalize {} {
  detailed_placement -max_displacement {60 40}
}

# ROUTING LAYERS
# Placement's congestion estimate and later routing see only the level's own layers, once tracks exist.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment $layers 0.25
}

source [file join [file dirname [info script]] route_procs.tcl]

# CONSTRAINTS
# A warning while the SDC is read (a name that matches nothing, for one) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set sdc_log [utl::teeStringEnd]
  if {$failed} {
    error "setup: $sdc failed: $message"
  }
  if {[regexp -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log line]} {
    error "setup: $sdc gave a warning: $line"
  }
}
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  read_constraints $::env(FLOW_SDC)
  # The port budgets count from the register nearest the clock's mean arrival, which the SDC picks as it is
  # read. Without wires that choice was 30 to 40 ps off the mean, so with a tree the clock is propagated,
  # the wires are estimated and the SDC is read again.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    read_constraints $::env(FLOW_SDC)
  }
}
