export DESIGN_NAME = enza_rpt
export DESIGN_NICKNAME = enza_rpt
export PLATFORM = asap7

# SOURCES
# The lane stands as a black box, declared by its port list alone, which the
# flow generates from rtl/rpt_lane.sv into the build folder.
export VERILOG_FILES ?= rtl/rpt_pkg.sv rtl/rpt_clock_gate.sv rtl/rpt_reset_sync.sv rtl/rpt_zone_ram.sv \
  rtl/rpt_splitter_ram.sv rtl/rpt_reset.sv rtl/rpt_ingress.sv rtl/rpt_zone.sv rtl/rpt_splitters.sv \
  rtl/rpt_decide.sv rtl/rpt_slicer.sv rtl/rpt_merge.sv rtl/enza_rpt.sv build/enza_rpt/synth/rpt_lane_ports.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rpt_lane
export SDC_FILE = flow/enza_rpt/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# Mapped at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map and the coarse ABC pass are left out, since both gave
# slow logic on this kit at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
