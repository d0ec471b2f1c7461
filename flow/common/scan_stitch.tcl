source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]

set block [ord::get_db_block]
set chain_count $::env(FLOW_SCAN_CHAINS)
set chain_limit $::env(FLOW_CHAIN_LIMIT)

# SCAN CELLS
# Each entry is {x y instance scan_input_iterm}, with the scan input of a muxed flop on its AO22.
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[set property [odb::dbStringProperty_find $inst scan_in_pin]] ne "NULL"} {
    lassign [split [$property getValue] /] mux_name pin
    set scan_input [[$block findInst $mux_name] findITerm $pin]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list $x $y $inst $scan_input]
}
set per_chain [expr {int(ceil(double([llength $cells]) / $chain_count))}]
if {$per_chain > $chain_limit} {
  error "scan_stitch: [llength $cells] scan cells need $per_chain per chain, over the limit of $chain_limit"
}

# ORDER BY LOCATION
# Chain c takes the c-th strip of cells from west to east. Inside a strip, bands 2.16 um tall are walked
# from the bottom edge up, alternately eastwards and westwards.
set band [um_to_dbu 2.16]
set cells [lsort -integer -index 0 $cells]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $cells [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach cell $strip {
    set row [expr {[lindex $cell 1] / $band}]
    set along [expr {$row % 2 ? -[lindex $cell 0] : [lindex $cell 0]}]
    lappend keyed [list $row $along {*}$cell]
  }
  lappend chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $entry 2 end}]
}

# STITCH
# SDFH has only QN, so every scan cell inverts the shifted data. Each line of chains.txt gives a chain's
# ports, its length and its cells from scan_in to scan_out.
set record [open [file join $output_dir chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set names {}
  foreach cell [lindex $chains $chain] {
    lassign $cell x y inst scan_input
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] already has a scan input"
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
    lappend names [$inst getName]
  }

  # The RTL ties scan_out low, through a buffer from synthesis or straight from a tie. The chain's last cell
  # takes the tie's place, and a tie left without loads goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [lindex [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_input [$driver findITerm A]
  } else {
    set tie_input $port
  }
  set tied [$tie_input getNet]
  set tie [lindex [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not tied"
  }
  $tie_input disconnect
  $tie_input connect $net
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts $record "scan_in\[$chain\] scan_out\[$chain\] [llength $names] [join $names]"
}
close $record
puts "scan_stitch: [llength $cells] scan cells in $chain_count chains of at most $per_chain"
write_db $::env(FLOW_OUTPUT)
