export DESIGN_NAME = rpt_lane
export DESIGN_NICKNAME = rpt_lane
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= rtl/rpt_pkg.sv rtl/rpt_clock_gate.sv rtl/rpt_bank_ram.sv \
  $(sort $(wildcard rtl/rpt_lane_*.sv)) rtl/rpt_lane.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/rpt_lane/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Mapped at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map and the coarse ABC pass are left out, since that maps faster logic at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
