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

# ROUTING
TOP_MIN_LAYER = M2
TOP_MAX_LAYER = M7

TOP_SETTINGS = TOP_MAX_CHANNEL=$(TOP_MAX_CHANNEL) TOP_MACRO_HALO=$(TOP_MACRO_HALO) \
  TOP_INGRESS_WIDTH=$(TOP_INGRESS_WIDTH) TOP_ZONE_CHANNEL=$(TOP_ZONE_CHANNEL) \
  TOP_SPLITTER_GAP=$(TOP_SPLITTER_GAP) TOP_M5_PITCH=$(TOP_M5_PITCH) TOP_M5_OFFSET=$(TOP_M5_OFFSET) \
  TOP_STREAM_SPAN=$(TOP_STREAM_SPAN) TOP_PIN_MARGIN=$(TOP_PIN_MARGIN) \
  FLOW_SITE=asap7sc7p5t FLOW_TAP_CELL=TAPCELL_ASAP7_75t_L \
  FLOW_TIE_CELLS="TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L" \
  FLOW_PLACE_DENSITY=$(TOP_PLACE_DENSITY) FLOW_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  FLOW_SCAN_CHAINS=$(TOP_SCAN_CHAINS) FLOW_CHAIN_LIMIT=$(TOP_CHAIN_LIMIT) \
  FLOW_MIN_LAYER=$(TOP_MIN_LAYER) FLOW_MAX_LAYER=$(TOP_MAX_LAYER) FLOW_SUPPLY_PIN_LAYERS=M9
