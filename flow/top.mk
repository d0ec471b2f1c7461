# ==============================================================================
# TOP
# ==============================================================================
# The stage rule, the kit's lists and the lane's abstract come from flow/flow.mk.
ifeq ($(value flow_stage),)
$(error flow/top.mk needs flow/flow.mk included ahead of it)
endif
include flow/enza_rpt/settings.mk

TOP := enza_rpt
TOP_DIR := $(FLOW_BUILD)/$(TOP)
TOP_FLOW := flow/enza_rpt
# The lane's views come from its abstract stage. TOP_LANE_VIEW_DIR can name another folder with the same
# three files, such as views written from the lane's clock tree stage while the lane is not yet routed.
TOP_LANE_VIEW_DIR ?= $(LANE_DIR)/abstract
TOP_LANE_VIEWS := $(TOP_LANE_VIEW_DIR)/$(LANE).lef $(TOP_LANE_VIEW_DIR)/$(LANE)_ss.lib $(TOP_LANE_VIEW_DIR)/$(LANE)_ff.lib
TOP_SRAM_LEFS := $(FLOW_PLATFORM_DIR)/lef/fakeram7_256x256.lef $(FLOW_PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_SRAM_LIBS := $(asap7_lib_dir)/fakeram7_256x256.lib $(asap7_lib_dir)/fakeram7_256x32.lib
TOP_LEFS := $(FLOW_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_LANE_VIEW_DIR)/$(LANE).lef
TOP_LIBS_SLOW := $(call asap7_libs,SS) $(TOP_SRAM_LIBS) $(TOP_LANE_VIEW_DIR)/$(LANE)_ss.lib
TOP_LIBS_FAST := $(call asap7_libs,FF) $(TOP_SRAM_LIBS) $(TOP_LANE_VIEW_DIR)/$(LANE)_ff.lib
TOP_ENV := $(call flow_environment,$(TOP_LEFS),$(TOP_LIBS_SLOW),$(TOP_LIBS_FAST),$(TOP_FLOW)/func.sdc) \
  $(TOP_SETTINGS)

# SYNTHESIS
# ORFS maps the top with the lane as a black box, whose ports are read from a
# module generated out of the lane's RTL header.
TOP_RTL := rtl/rpt_pkg.sv rtl/rpt_clock_gate.sv rtl/rpt_reset_sync.sv rtl/rpt_zone_ram.sv \
  rtl/rpt_splitter_ram.sv rtl/rpt_reset.sv rtl/rpt_ingress.sv rtl/rpt_zone.sv \
  rtl/rpt_splitters.sv rtl/rpt_decide.sv rtl/rpt_slicer.sv rtl/rpt_merge.sv rtl/enza_rpt.sv
TOP_LANE_PORTS := $(TOP_DIR)/synth/rpt_lane_ports.sv
TOP_ORFS := $(abspath $(TOP_DIR)/synth/orfs)
TOP_ORFS_ARGS := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_ORFS) RESULTS_DIR=$(TOP_ORFS) \
  LOG_DIR=$(TOP_ORFS)/logs REPORTS_DIR=$(TOP_ORFS)/reports OBJECTS_DIR=$(TOP_ORFS)/objects \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  VERILOG_FILES="$(TOP_RTL) $(TOP_LANE_PORTS)"

$(TOP_LANE_PORTS): rtl/rpt_lane.sv $(TOP_FLOW)/lane_ports.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(TOP_FLOW)/lane_ports.py $< $@

$(TOP_DIR)/synth/inputs.sha256: $(TOP_RTL) $(TOP_LANE_PORTS) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc flow-force
	@mkdir -p $(@D)
	@{ $(call flow_hashes,$(TOP_RTL) $(TOP_LANE_PORTS) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc); \
	  echo '$(FLOW_DONT_USE)'; yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/synth/1_synth.v: $(TOP_DIR)/synth/inputs.sha256
	@rm -rf $(TOP_ORFS)/1_* $(TOP_ORFS)/logs $(TOP_ORFS)/reports $(TOP_ORFS)/objects $(TOP_ORFS)/clock_period.txt
	@mkdir -p $(TOP_ORFS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) $(TOP_ORFS)/1_2_yosys.v > $(TOP_ORFS)/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_ORFS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt
	cp $(TOP_ORFS)/1_2_yosys.v $@

# The lane is not linked yet, so the counts come from the netlist and the kit's Liberty.
$(TOP_DIR)/synth/stat.txt: $(TOP_DIR)/synth/1_synth.v $(TOP_FLOW)/synth_counts.py
	$(PYTHON_EXE) $(TOP_FLOW)/synth_counts.py $< $@ $(call asap7_libs,SS) $(TOP_SRAM_LIBS)
	@cat $@

# LAYOUT STAGES
# The lane's LEF is an input of the floorplan, and its timing views of global placement and every later
# stage, so that a change of timing alone runs the top again from global placement, which is timing-driven
# and reads the views and the SDC. Until record r42 global placement did not record them, so the tops of
# records r38 and r42 kept a global placement made on the views of the r32 lane.
$(eval $(call flow_stage,$(TOP),floorplan,$(FLOW_COMMON)/floorplan.tcl,$(TOP_DIR)/synth/1_synth.v,$(TOP_FLOW)/floorplan.tcl $(TOP_LANE_VIEW_DIR)/$(LANE).lef $(TOP_FLOW)/func.sdc,$(TOP_ENV) FLOW_FLOORPLAN_TCL=$(TOP_FLOW)/floorplan.tcl))
$(eval $(call flow_stage,$(TOP),swap,$(FLOW_COMMON)/scan_swap.tcl,$(TOP_DIR)/floorplan/$(TOP).odb,,$(TOP_ENV)))
$(eval $(call flow_stage,$(TOP),pdn,$(FLOW_COMMON)/pdn.tcl,$(TOP_DIR)/swap/$(TOP).odb,$(TOP_FLOW)/grid.tcl,$(TOP_ENV) FLOW_GRID_TCL=$(TOP_FLOW)/grid.tcl))
$(eval $(call flow_stage,$(TOP),pins,$(FLOW_COMMON)/pins.tcl,$(TOP_DIR)/pdn/$(TOP).odb,$(TOP_FLOW)/pins.tcl,$(TOP_ENV) FLOW_PINS_TCL=$(TOP_FLOW)/pins.tcl))
$(eval $(call flow_stage,$(TOP),gplace,$(FLOW_COMMON)/global_place.tcl,$(TOP_DIR)/pins/$(TOP).odb,$(TOP_LANE_VIEWS) $(TOP_FLOW)/func.sdc,$(TOP_ENV)))
$(eval $(call flow_stage,$(TOP),scan,$(FLOW_COMMON)/scan_stitch.tcl,$(TOP_DIR)/gplace/$(TOP).odb,,$(TOP_ENV)))
$(eval $(call flow_stage,$(TOP),place,$(FLOW_COMMON)/place.tcl,$(TOP_DIR)/scan/$(TOP).odb,$(TOP_LANE_VIEWS),$(TOP_ENV)))

# CLOCK TREE, ROUTING AND FINISH
# The top builds its own trunk and lane taps, reads its constraints with the tree only once the wires
# are estimated (its port budgets count from the register nearest the mean arrival) and fails a detailed
# route that is not clean, so those three stages are its own. The ECO and fill use the common scripts.
TOP_TREE_ENV := $(TOP_ENV) $(TOP_TREE_SETTINGS)
TOP_TREE_INPUTS := $(TOP_FLOW)/func.sdc $(FLOW_COMMON)/reports.tcl $(FLOW_COMMON)/supply_checks.tcl \
  $(FLOW_COMMON)/clock_procs.tcl $(TOP_LANE_VIEWS)
$(eval $(call flow_stage,$(TOP),cts,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/place/$(TOP).odb,$(TOP_TREE_INPUTS),$(TOP_TREE_ENV)))
TOP_ROUTE_ENV := $(TOP_TREE_ENV) $(TOP_ROUTE_SETTINGS)
$(eval $(call flow_stage,$(TOP),groute,$(TOP_FLOW)/global_route.tcl,$(TOP_DIR)/cts/$(TOP).odb,$(TOP_TREE_INPUTS),$(TOP_ROUTE_ENV)))
$(eval $(call flow_stage,$(TOP),route,$(TOP_FLOW)/detail_route.tcl,$(TOP_DIR)/groute/$(TOP).odb,$(TOP_TREE_INPUTS),$(TOP_ROUTE_ENV)))
# The taps stage sizes each lane's branch on the routed wires, from the lane's clock means in both modes.
TOP_LANE_CLOCK_MEANS := $(TOP_LANE_VIEW_DIR)/clock_means_ss.txt $(TOP_LANE_VIEW_DIR)/clock_means_ff.txt
$(eval $(call flow_stage,$(TOP),taps,$(TOP_FLOW)/taps.tcl,$(TOP_DIR)/route/$(TOP).odb,$(TOP_TREE_INPUTS) $(TOP_LANE_CLOCK_MEANS),$(TOP_ROUTE_ENV) $(TOP_TAPS_SETTINGS) \
  TOP_LANE_CLOCK_MEANS_SS=$(word 1,$(TOP_LANE_CLOCK_MEANS)) TOP_LANE_CLOCK_MEANS_FF=$(word 2,$(TOP_LANE_CLOCK_MEANS))))
# Its keep-outs are spots where sign-off's routing check found a marker that the router's did not.
$(eval $(call flow_stage,$(TOP),eco,$(FLOW_COMMON)/eco.tcl,$(TOP_DIR)/taps/$(TOP).odb,$(TOP_TREE_INPUTS) $(TOP_ROUTE_KEEPOUTS),$(TOP_ROUTE_ENV) \
  $(TOP_ECO_SETTINGS) FLOW_ROUTE_KEEPOUTS=$(TOP_ROUTE_KEEPOUTS) FLOW_ROUTE_KEEPOUT=$(TOP_ROUTE_KEEPOUT)))
# The mend stage routes again the nets of any marker that the ECO's route left.
$(eval $(call flow_stage,$(TOP),mend,$(FLOW_COMMON)/mend.tcl,$(TOP_DIR)/eco/$(TOP).odb,$(TOP_TREE_INPUTS),$(TOP_ROUTE_ENV) \
  FLOW_MEND_ROUNDS=$(TOP_MEND_ROUNDS) FLOW_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS)))
$(eval $(call flow_stage,$(TOP),trim,$(FLOW_COMMON)/trim.tcl,$(TOP_DIR)/mend/$(TOP).odb,$(TOP_TREE_INPUTS),$(TOP_ROUTE_ENV) FLOW_TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) \
  FLOW_TRIM_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN)))
$(eval $(call flow_stage,$(TOP),final,$(FLOW_COMMON)/finish.tcl,$(TOP_DIR)/trim/$(TOP).odb,$(TOP_TREE_INPUTS),$(TOP_ROUTE_ENV)))

# GDS
# The lanes stream from the lane's own GDS once it exists. Until then they stay empty cells, as the SRAMs
# always do, and GDS_ALLOW_EMPTY lets both through.
TOP_LANE_GDS := $(wildcard $(LANE_DIR)/final/$(LANE).gds)
TOP_EMPTY_CELLS := fake.*$(if $(TOP_LANE_GDS),,|$(LANE))

$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/final/$(TOP).odb $(TOP_LANE_GDS) $(FLOW_UTIL)/def2stream.py
	$(PYTHON_EXE) $(FLOW_UTIL)/generate_klayout_tech.py --template $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D) > $(@D)/gds.log 2>&1
	rm -f $@
	GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/$(TOP).def \
	  -rd in_files="$(FLOW_CELL_GDS) $(TOP_LANE_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_UTIL)/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@if grep -q '^\[ERROR\]' $(@D)/gds.log; then grep '^\[ERROR\]' $(@D)/gds.log | head; rm -f $@; exit 1; fi
	@grep -E 'WARNING|All LEF cells|orphan' $(@D)/gds.log | sort | uniq -c

# BUMP SOURCES
# Source points for the static drop check, as the [power] table of the sign-off configuration takes them.
$(TOP_DIR)/pdn/power_sources.toml: $(TOP_DIR)/pdn/$(TOP).odb $(TOP_FLOW)/bumps.tcl
	env FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -exit -no_init -log $(@D)/bumps.log $(TOP_FLOW)/bumps.tcl > /dev/null \
	  || { tail -n 20 $(@D)/bumps.log; exit 1; }
	@grep '^bumps:' $(@D)/bumps.log

# EARLY SIGN-OFF ON THE SYNTHESIZED NETLIST
# The lane's views give the arcs into and out of the lanes.
$(TOP_DIR)/early/verdict.txt: $(TOP_DIR)/synth/1_synth.v signoff/enza_rpt.toml signoff/enza_rpt.limits.toml \
    signoff/enza_rpt_bumps.toml $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc $(TOP_LANE_VIEWS) $(LANE_DIR)/abstract/$(LANE)_tt.lib
	@mkdir -p $(@D)
	signoff run signoff/enza_rpt.toml --early $< > $(@D)/early.log 2>&1 \
	  || { tail -n 30 $(@D)/early.log; exit 1; }
	@tail -n 1 $(@D)/early.log > $@; cat $@

# TARGETS
.PHONY: top-synth top-floorplan top-pdn top-pins top-gplace top-scan top-place top-bumps top-early \
  top-cts top-groute top-route top-taps top-eco top-mend top-trim top-final top-gds

top-synth: $(TOP_DIR)/synth/1_synth.v $(TOP_DIR)/synth/stat.txt
top-floorplan: $(TOP_DIR)/pins/$(TOP).odb $(TOP_DIR)/pdn/power_sources.toml
top-pdn: $(TOP_DIR)/pdn/$(TOP).odb
top-pins: $(TOP_DIR)/pins/$(TOP).odb
top-bumps: $(TOP_DIR)/pdn/power_sources.toml
top-gplace: $(TOP_DIR)/gplace/$(TOP).odb
top-scan: $(TOP_DIR)/scan/$(TOP).odb
top-place: $(TOP_DIR)/place/$(TOP).odb
top-early: $(TOP_DIR)/early/verdict.txt
top-cts: $(TOP_DIR)/cts/$(TOP).odb
top-groute: $(TOP_DIR)/groute/$(TOP).odb
top-route: $(TOP_DIR)/route/$(TOP).odb
top-taps: $(TOP_DIR)/taps/$(TOP).odb
top-eco: $(TOP_DIR)/eco/$(TOP).odb
top-mend: $(TOP_DIR)/mend/$(TOP).odb
top-trim: $(TOP_DIR)/trim/$(TOP).odb
top-final: $(TOP_DIR)/final/$(TOP).odb
top-gds: $(TOP_DIR)/final/$(TOP).gds

# The stages' environment, for an interactive session: source $(TOP_DIR)/env.sh
.PHONY: top-env
top-env:
	@mkdir -p $(TOP_DIR)
	$(file >$(TOP_DIR)/env.sh,export $(TOP_ROUTE_ENV) FLOW_DESIGN=$(TOP))
	@echo $(TOP_DIR)/env.sh
