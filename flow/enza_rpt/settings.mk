# FLOORPLAN
# Widest channel between neighbouring lanes, and the keep-out around every macro, in um.
TOP_MAX_CHANNEL = 12.0
TOP_MACRO_HALO = 2.0
# West edge to the first zone-map SRAM, the channel between the two, and the gap to the splitter SRAM, in um.
TOP_INGRESS_WIDTH = 40.0
TOP_ZONE_CHANNEL = 30.0
TOP_SPLITTER_GAP = 10.0

# POWER GRID
# Pitch and offset of the M5 straps in the spine, which the SRAMs' pin edges keep clear of, in um.
TOP_M5_PITCH = 5.4
TOP_M5_OFFSET = 2.7

# PINS
# Height of the input stream's span around clk, and the distance of every port from the lanes, in um.
TOP_STREAM_SPAN = 70.0
TOP_PIN_MARGIN = 3.0

# PLACEMENT
TOP_PLACE_DENSITY = 0.60
# Hold is repaired at the fast corner to this margin (ps) beyond the 8 ps of uncertainty.
TOP_HOLD_MARGIN = 10

# SCAN
TOP_SCAN_CHAINS = 32
TOP_CHAIN_LIMIT = 350
# The reset synchronizer stays out of scan: its output flop clears the handshake flops of the in and out
# ports, so a 0 shifted through it lost the bits then passing those flops on two chains.
TOP_SCAN_EXCLUDE = ^u_reset[.]u_sync[.]

# ROUTING
TOP_MIN_LAYER = M2
TOP_MAX_LAYER = M7

# CLOCK TREE
# The tree is built to this clock pin slew (ps) at the slow corner, below sign-off's 60 ps at typical.
TOP_CLOCK_SLEW = 50
TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CLOCK_CLUSTER_SIZE = 16
TOP_CLOCK_CLUSTER_DIAMETER = 20
# Clock gates are clustered only within this diameter (um), and no net into leaf buffers or gates spans
# more than this half perimeter (um).
TOP_GATE_CLUSTER_SIZE = 4
TOP_GATE_CLUSTER_DIAMETER = 30
TOP_CLOCK_LEAF_SPAN = 40
# A leaf buffer whose registers span more than this half perimeter (um) gets a copy on the same input for
# each further group of them.
TOP_CLOCK_REGISTER_SPAN = 40
# Trunk and branch buffers stand at most this far apart (um) along the spine.
TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
TOP_TRUNK_SPAN = 70
# A group of leaves farther than this (um, driver to group buffer to its farthest leaf) is fed from the
# register tap over trunk buffers.
TOP_FAR_GROUP = 100
TOP_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
TOP_CLOCK_GATE = ICGx5_ASAP7_75t_L
# Delay stages balance the gated trees and the lane taps to within this offset (ps).
TOP_PAD_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
TOP_TAP_TOLERANCE = 5
# The tree's wire estimate reads the top's clock wires slower than routing does, more so on the long paths
# to the link registers than on the short ones to the lane taps, whose insertion comes from the lane's
# routed view. In record r33 the taps were balanced to within 2 ps on the estimate, and flat timing of the
# routed top put the link registers 10.5 to 17.7 ps (15.5 ps on average over lanes and corners) before
# each lane's mean. The taps are balanced with the lane this much (ps) before its link registers instead.
TOP_LINK_TAP_LEAD = 15
# Clock nets route on M4 to M7, and the tree's wire estimate takes M5.
TOP_CLOCK_MIN_LAYER = M4
TOP_CLOCK_RC_LAYER = M5

# FILL
TOP_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

TOP_SETTINGS = TOP_MAX_CHANNEL=$(TOP_MAX_CHANNEL) TOP_MACRO_HALO=$(TOP_MACRO_HALO) \
  TOP_INGRESS_WIDTH=$(TOP_INGRESS_WIDTH) TOP_ZONE_CHANNEL=$(TOP_ZONE_CHANNEL) \
  TOP_SPLITTER_GAP=$(TOP_SPLITTER_GAP) TOP_M5_PITCH=$(TOP_M5_PITCH) TOP_M5_OFFSET=$(TOP_M5_OFFSET) \
  TOP_STREAM_SPAN=$(TOP_STREAM_SPAN) TOP_PIN_MARGIN=$(TOP_PIN_MARGIN) \
  FLOW_SITE=asap7sc7p5t FLOW_TAP_CELL=TAPCELL_ASAP7_75t_L \
  FLOW_TIE_CELLS="TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L" \
  FLOW_PLACE_DENSITY=$(TOP_PLACE_DENSITY) FLOW_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  FLOW_SCAN_CHAINS=$(TOP_SCAN_CHAINS) FLOW_CHAIN_LIMIT=$(TOP_CHAIN_LIMIT) FLOW_SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
  FLOW_MIN_LAYER=$(TOP_MIN_LAYER) FLOW_MAX_LAYER=$(TOP_MAX_LAYER) FLOW_SUPPLY_PIN_LAYERS=M9

# Settings of the stages from the clock tree on, kept apart so that earlier stages keep their records.
TOP_TREE_SETTINGS = FLOW_CLOCK_SLEW=$(TOP_CLOCK_SLEW) FLOW_CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" \
  FLOW_CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) FLOW_CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) \
  TOP_GATE_CLUSTER_SIZE=$(TOP_GATE_CLUSTER_SIZE) TOP_GATE_CLUSTER_DIAMETER=$(TOP_GATE_CLUSTER_DIAMETER) \
  TOP_CLOCK_LEAF_SPAN=$(TOP_CLOCK_LEAF_SPAN) TOP_CLOCK_REGISTER_SPAN=$(TOP_CLOCK_REGISTER_SPAN) \
  TOP_TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) TOP_TRUNK_SPAN=$(TOP_TRUNK_SPAN) TOP_FAR_GROUP=$(TOP_FAR_GROUP) \
  FLOW_MACRO_CLOCK_BUFFER=$(TOP_SRAM_CLOCK_BUFFER) TOP_CLOCK_GATE=$(TOP_CLOCK_GATE) \
  TOP_PAD_BUFFERS="$(TOP_PAD_BUFFERS)" TOP_TAP_TOLERANCE=$(TOP_TAP_TOLERANCE) \
  TOP_LINK_TAP_LEAD=$(TOP_LINK_TAP_LEAD) \
  FLOW_CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) TOP_CLOCK_RC_LAYER=$(TOP_CLOCK_RC_LAYER) \
  FLOW_FILL_CELLS="$(TOP_FILL_CELLS)"

# ROUTING
# Global routing derates each layer's capacity by this share, as layer ranges and values.
TOP_ROUTING_ADJUSTMENTS = M2-M3 0.15 M4-M7 0.10
TOP_ROUTE_SETTINGS = FLOW_ROUTING_ADJUSTMENTS="$(TOP_ROUTING_ADJUSTMENTS)"

# LANE TAPS ON ROUTED WIRES
# The taps stage sizes each lane's feed and tap buffers from this list (and its delay stage, if it has
# one, from TOP_PAD_BUFFERS) on the routed wires, keeping the nets they drive within TOP_TAP_SLEW (ps),
# below the 50 ps limit, since the ECO routes those nets again. The RVT cells give steps between the LVT
# ones: with seven LVT sizes, lane 0 of build v18 was left at 14.5 ps of its 15 ps window.
tap_sizes = BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
TOP_TAP_SIZES = $(foreach vt,L R,$(addsuffix _ASAP7_75t_$(vt),$(tap_sizes)))
TOP_TAP_SLEW = 40
# The stage's readings less the flat run's on the r42 top (ps), the same to 0.1 ps on all four lanes in
# both modes.
TOP_TAP_FLAT_BIAS_SS = 1.7
TOP_TAP_FLAT_BIAS_FF = 0.8
TOP_TAPS_SETTINGS = TOP_TAP_SIZES="$(TOP_TAP_SIZES)" TOP_TAP_SLEW=$(TOP_TAP_SLEW) \
  TOP_TAP_FLAT_BIAS_SS=$(TOP_TAP_FLAT_BIAS_SS) TOP_TAP_FLAT_BIAS_FF=$(TOP_TAP_FLAT_BIAS_FF)

# ECO
# The routed top is repaired on extracted wires (margins in ps for setup, percent of the limit for slew and
# capacitance) and routed again from a fresh global route, as the lane is. Sign-off's first look at the
# routed top read setup -20.5 ps, hold -11.8 ps and two pins over the slew limit. In the trial of record
# r40 the repair inside an incremental global route (guides) stopped with GRT-0703 (no segment at a pin
# position) once the groute stage routed the whole top again after its repair; the detailed route
# redraws every wire either way.
TOP_ECO_SETUP_MARGIN = 15
TOP_ECO_SLEW_MARGIN = 20
TOP_ECO_ROUTE_ITERATIONS = 20
TOP_ECO_ROUTE = fresh
# Spots where sign-off's routing check found a marker on a finished top and the router's own check did
# not (flow/common/eco.tcl), and the half size of the obstruction that keeps the ECO's detailed route off
# each (um): 0.1 um covers the spot and the M4 track on either side of it.
TOP_ROUTE_KEEPOUTS = flow/enza_rpt/route_keepouts.txt
TOP_ROUTE_KEEPOUT = 0.1
# Rounds of the mend stage, each a detailed route of the whole top with the marked nets taken out.
TOP_MEND_ROUNDS = 3
# Setup and hold margins (ps) of the flavour swaps after the ECO. In record r43 the trim stage read +3.4 ps
# on an input path (in_data[72]) that sign-off read -1.1 ps, and in r42 +5.2 ps against +4.8 ps, so the
# setup margin stands above that 4.5 ps gap. The trim session loads both corners, so its input delays may
# count from another reference register than sign-off's, a corner a session (not traced).
TOP_TRIM_SETUP_MARGIN = 6
TOP_TRIM_HOLD_MARGIN = 2
TOP_ECO_SETTINGS = FLOW_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) FLOW_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  FLOW_ECO_ROUTE=$(TOP_ECO_ROUTE) FLOW_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS)
