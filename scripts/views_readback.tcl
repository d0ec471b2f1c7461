foreach name {VIEWS_DESIGN VIEWS_TECH_LEF VIEWS_LEF VIEWS_VIEW_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: environment variable $name is not set"
  }
}
set design $::env(VIEWS_DESIGN)

# A view is read with the tool's messages captured, and any warning or error fails it.
proc read_view {command path} {
  if {![file readable $path]} {
    error "views: $path cannot be read"
  }
  utl::teeStringBegin
  set failed [catch {$command $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "views: $command $path failed: $message"
  }
  if {[regexp -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log line]} {
    error "views: $command $path gave a warning: $line"
  }
}

# LEF
read_lef $::env(VIEWS_TECH_LEF)
read_view read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views: $::env(VIEWS_LEF) defines no macro $design"
}
if {![$master isBlock] || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
  error "views: $design in $::env(VIEWS_LEF) is not a block with an outline"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend lef_pins [$term getName]
  }
  if {![llength [$term getMPins]]} {
    error "views: pin [$term getName] of $design has no shape"
  }
}
set lef_pins [lsort $lef_pins]
if {[lsort $supplies] ne {VDD VSS}} {
  error "views: $design has supply pins {$supplies}, not VDD and VSS"
}
puts [format "views: LEF %s, %s %.3f x %.3f um, %d signal pins, VDD and VSS" $::env(VIEWS_LEF) $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins]]

# LIBERTY
# Every view names its own library, and its cell must have exactly the LEF's signal pins.
foreach lib $::env(VIEWS_VIEW_LIBS) {
  read_view read_liberty $lib
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {^library \((\S+)\)} $text -> library]} {
    error "views: $lib does not begin with a library group"
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    error "views: $lib has no cell $design"
  }
  # A bus is listed with its bits, and only the bits are compared. write_timing_model writes the supplies
  # as plain inputs without arcs, so they are left out too.
  set names [lmap pin [get_lib_pins -quiet $library/$design/*] {get_name $pin}]
  set buses [lsort -unique [lmap name $names {regexp -inline {^[^\[]+(?=\[)} $name}]]
  set lib_pins [lsort [lmap name $names {expr {$name in $buses || $name in $supplies ? [continue] : $name}}]]
  if {$lib_pins ne $lef_pins} {
    set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    error "views: $lib differs from the LEF in its pins: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  if {![regexp {mean_register_clock_arrival_ps ([0-9.]+) \*/\s*$} $text -> mean]} {
    error "views: $lib does not end with the registers' mean clock arrival"
  }
  set tree {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> rise]} {
      error "views: $lib gives no $side clock tree path"
    }
    lappend tree [format %.1f $rise]
  }
  puts [format "views: Liberty %s, cell %s/%s, %d pins, clock tree path %s to %s ps, mean register clock arrival %s ps" \
    $lib $library $design [llength $lib_pins] {*}$tree $mean]
}
puts "VIEWS READ PASS"
