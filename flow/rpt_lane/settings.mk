# FLOORPLAN
# Outline in um, on the site grid (0.054) and the row grid (0.27).
LANE_WIDTH = 206.064
LANE_HEIGHT = 57.78
# Utilization target in percent, and how far the placed lane may stray from it.
LANE_UTILIZATION = 54
LANE_UTILIZATION_TOLERANCE = 4
# Channel west of each bank's pin edge, which holds no rows, and the keep-out around every bank, in um.
# A channel carries one bank's 146 signals on 315 vertical M3 and M5 tracks.
LANE_BANK_CHANNEL = 6.48
LANE_MACRO_HALO = 1.08

# PLACEMENT
LANE_PLACE_DENSITY = 0.62
# Hold is repaired at the fast corner to this margin (ps) beyond the 8 ps of uncertainty.
LANE_HOLD_MARGIN = 10

# SCAN
LANE_SCAN_CHAINS = 20
LANE_CHAIN_LIMIT = 350

# ROUTING
LANE_MIN_LAYER = M2
LANE_MAX_LAYER = M5
LANE_MAX_SUPPLY_LAYER = M5

LANE_SETTINGS = LANE_WIDTH=$(LANE_WIDTH) LANE_HEIGHT=$(LANE_HEIGHT) \
  LANE_BANK_CHANNEL=$(LANE_BANK_CHANNEL) LANE_MACRO_HALO=$(LANE_MACRO_HALO) \
  FLOW_SITE=asap7sc7p5t FLOW_TAP_CELL=TAPCELL_ASAP7_75t_L \
  FLOW_TIE_CELLS="TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L" \
  FLOW_PLACE_DENSITY=$(LANE_PLACE_DENSITY) FLOW_HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
  FLOW_SCAN_CHAINS=$(LANE_SCAN_CHAINS) FLOW_CHAIN_LIMIT=$(LANE_CHAIN_LIMIT) \
  FLOW_MIN_LAYER=$(LANE_MIN_LAYER) FLOW_MAX_LAYER=$(LANE_MAX_LAYER) FLOW_SUPPLY_PIN_LAYERS=M5

# CLOCK TREE
# The tree is built to this clock pin slew (ps) at the slow corner, below sign-off's 60 ps at typical.
LANE_CLOCK_SLEW = 50
LANE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
LANE_CLOCK_CLUSTER_SIZE = 16
LANE_CLOCK_CLUSTER_DIAMETER = 10
# Nets into leaf buffers are cut into groups no wider than this (um, half perimeter).
LANE_CLOCK_LEAF_SPAN = 40
# Each bank's two clock pins take 50 fF, so the bank buffers and their trunk are stronger than the tree's.
LANE_MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
# Clock pins within this distance share a column buffer, so every bank's channel has one of its own.
LANE_MACRO_CLOCK_COLUMN = 10
# The bank clock buffers stand centred under pairs of the supply straps on this layer.
LANE_MACRO_CLOCK_STRAP_LAYER = M5
# Clock nets route on M4 and M5, which the tree's wire estimate assumes.
LANE_CLOCK_MIN_LAYER = M4

# GLOBAL ROUTE
# Share of each layer's tracks that global routing leaves free for detailed routing. With 0.25 on M2 and
# 0.20 on M3 the band below the banks overflowed 211 times and setup read -160 ps before repair, against no
# overflow and -69 ps with these.
LANE_ROUTING_ADJUSTMENTS = M2-M3 0.15 M4-M5 0.10
# Repair on the global route keeps slew and capacitance this far (percent) below their limits.
LANE_ROUTE_SLEW_MARGIN = 20

# DETAILED ROUTE
# Iterations of the detailed router. Its count of violations fell from 23,426 to 1,788 in the first nine and
# then by about 10% an iteration, at 3 to 5 minutes each on eight threads.
LANE_ROUTE_ITERATIONS = 14

# ECO
# The routed lane is repaired on extracted wires with these margins (ps for setup, percent of the limit for
# slew and capacitance): sign-off read 109 pins over the slew limit where the global route estimate had
# passed them.
LANE_ECO_SETUP_MARGIN = 10
LANE_ECO_SLEW_MARGIN = 20
# The lane is routed again from a fresh global route: from the restored guides the detailed router still
# stood at 552 markers after 13 iterations, where a fresh route stood at 166 and ended at 98 (lane ECO
# run record).
LANE_ECO_ROUTE = fresh
# The ECO's detailed route ends later than the first, which still cleared markers at its last iterations.
# At 20 it stopped with one M4 spacing marker (record r35), having gone from 2 markers to 1 at its
# nineteenth iteration; the router stops sooner once no marker is left.
LANE_ECO_ROUTE_ITERATIONS = 40
# Rounds of the mend stage, each a detailed route of the whole lane with the marked nets taken out.
LANE_MEND_ROUNDS = 3

# TRIM
# Setup margin (ps) that the flavour swaps after the ECO aim for, on the ECO's own extraction, which reads
# as sign-off's does.
LANE_TRIM_SETUP_MARGIN = 3
# Hold margin (ps) at the fast corner that the moves to a slower flavour aim for.
LANE_TRIM_HOLD_MARGIN = 2

# FILL
# The finish stage adds each cell's twins of the other flavours.
LANE_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# Settings of the stages from the clock tree on, kept apart so that earlier stages keep their records.
LANE_TREE_SETTINGS = FLOW_CLOCK_SLEW=$(LANE_CLOCK_SLEW) FLOW_CLOCK_BUFFERS="$(LANE_CLOCK_BUFFERS)" \
  FLOW_CLOCK_CLUSTER_SIZE=$(LANE_CLOCK_CLUSTER_SIZE) FLOW_CLOCK_CLUSTER_DIAMETER=$(LANE_CLOCK_CLUSTER_DIAMETER) \
  FLOW_CLOCK_LEAF_SPAN=$(LANE_CLOCK_LEAF_SPAN) \
  FLOW_MACRO_CLOCK_BUFFER=$(LANE_MACRO_CLOCK_BUFFER) FLOW_MACRO_CLOCK_COLUMN=$(LANE_MACRO_CLOCK_COLUMN) \
  FLOW_MACRO_CLOCK_STRAP_LAYER=$(LANE_MACRO_CLOCK_STRAP_LAYER) \
  FLOW_CLOCK_MIN_LAYER=$(LANE_CLOCK_MIN_LAYER) FLOW_ROUTING_ADJUSTMENTS="$(LANE_ROUTING_ADJUSTMENTS)" \
  FLOW_FILL_CELLS="$(LANE_FILL_CELLS)" FLOW_ROUTE_SLEW_MARGIN=$(LANE_ROUTE_SLEW_MARGIN)
LANE_ECO_SETTINGS = FLOW_ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) FLOW_ECO_SLEW_MARGIN=$(LANE_ECO_SLEW_MARGIN) \
  FLOW_ECO_ROUTE=$(LANE_ECO_ROUTE) FLOW_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS)
