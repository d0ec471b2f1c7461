source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan_swap: the scan_en port drives no net"
}
set exclude [expr {[info exists ::env(FLOW_SCAN_EXCLUDE)] ? $::env(FLOW_SCAN_EXCLUDE) : "^$"}]

# SWAP PLAIN FLOPS
# The kit's scan flop has the same D, CLK and QN, so each flop is rebuilt in place under its own name.
set swapped 0
set muxed 0
set left_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFASRHQN)x([0-9])_ASAP7_75t_(L|R|SL)$} $master -> kind drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "scan_swap: $name is a $master, which this script can't make scannable"
    }
    continue
  }
  if {[regexp $exclude $name]} {
    incr left_out
    continue
  }
  if {$kind eq "DFFHQN"} {
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    $scan setOrient $orient
    $scan setLocation {*}$location
    incr swapped
    continue
  }

  # MUX IN FRONT OF A FLOP WITH ASYNCHRONOUS RESET
  # No scan flop of the kit has a reset, so D takes (scan_en & SI) | (!scan_en & D) from an AO22.
  if {![info exists enable_inverted]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
    [$inverter findITerm A] connect $enable_net
    set enable_inverted [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm Y] connect $enable_inverted
  }
  set data_pin [$inst findITerm D]
  set data_net [$data_pin getNet]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] "${name}_scan_mux"]
  set muxed_net [odb::dbNet_create $block "${name}_scan_d"]
  $data_pin disconnect
  $data_pin connect $muxed_net
  [$mux findITerm Y] connect $muxed_net
  [$mux findITerm A1] connect $enable_net
  [$mux findITerm B1] connect $enable_inverted
  [$mux findITerm B2] connect $data_net
  # The stitcher finds the chain input of this flop through this property.
  odb::dbStringProperty_create $inst scan_in_pin "[$mux getName]/A2"
  incr muxed
}

puts "scan_swap: $swapped flops swapped, $muxed behind a scan mux, $left_out left out"
write_db $::env(FLOW_OUTPUT)
