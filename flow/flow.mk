# TOOLS AND KIT
FLOW_HOME ?= /opt/orfs/flow
# Every recorded stage and sign-off run uses this thread count, since the tools repeat a result exactly
# only at the same count.
FLOW_THREADS ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_BUILD ?= build
FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_COMMON := flow/common
FLOW_COMMON_TCL := $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/route_procs.tcl $(FLOW_COMMON)/floorplan_procs.tcl \
  $(FLOW_COMMON)/supply_checks.tcl

asap7_lib_dir := $(FLOW_PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,L R SL,\
  $(asap7_lib_dir)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(asap7_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
FLOW_CELL_LEFS := $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, so it joins the platform's list, which only the command line can extend.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every stage records the content of its inputs and settings, and runs again only when that record changes.
# The record holds the inputs' hashes without their paths, and the settings with the build folder written
# as BUILD, so a result is found again from another build folder or through a link to it.
.PHONY: flow-force
flow-force:

# $(1) input files: their hashes, one a line, in the order given
flow_hashes = sha256sum $(1) | cut -d' ' -f1
# $(1) settings: the line of the record, with the build folder's path taken out
flow_settings = echo '$(strip $(1))' | sed 's|$(FLOW_BUILD)/|BUILD/|g'

# STAGE RULE
# $(1) design, $(2) stage, $(3) script, $(4) input database or netlist, $(5) further inputs, $(6) environment,
# $(7) output file if not the stage's database
define flow_stage
$(FLOW_BUILD)/$(1)/$(2)/inputs.sha256: $(4) $(5) $(3) $(FLOW_COMMON_TCL) flow-force
	@mkdir -p $$(@D)
	@{ $(call flow_hashes,$(4) $(5) $(3) $(FLOW_COMMON_TCL)); $(call flow_settings,$(6)); $(OPENROAD) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/$(2)/$(if $(7),$(7),$(1).odb): $(FLOW_BUILD)/$(1)/$(2)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	env $(6) FLOW_DESIGN=$(1) FLOW_INPUT=$(4) FLOW_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $$(@D)/$(2).log $(3) > $$(@D)/$(2).out 2>&1 \
	  || { grep -v STA-1111 $$(@D)/$(2).out | tail -n 20; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/runtime.txt; cat $$(@D)/runtime.txt
endef

# ENVIRONMENT OF EVERY STAGE OF A LEVEL
# $(1) LEF files, $(2) slow Liberty, $(3) fast Liberty, $(4) SDC
flow_environment = FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_LEFS="$(1)" FLOW_LIBS_SLOW="$(2)" FLOW_LIBS_FAST="$(3)" FLOW_SDC=$(4) \
  FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_SCAN_EN_FREE=1

# ==============================================================================
# LANE
# ==============================================================================
include flow/rpt_lane/settings.mk

LANE := rpt_lane
LANE_DIR := $(FLOW_BUILD)/$(LANE)
LANE_MACRO_LEF := $(FLOW_PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LANE_MACRO_LIB := $(asap7_lib_dir)/fakeregfile_128x64.lib
LANE_LEFS := $(FLOW_CELL_LEFS) $(LANE_MACRO_LEF)
LANE_LIBS_SLOW := $(call asap7_libs,SS) $(LANE_MACRO_LIB)
LANE_LIBS_FAST := $(call asap7_libs,FF) $(LANE_MACRO_LIB)
LANE_RTL := $(wildcard rtl/rpt_pkg.sv rtl/rpt_clock_gate.sv rtl/rpt_bank_ram.sv rtl/rpt_lane_*.sv rtl/rpt_lane.sv)
LANE_ENV := $(call flow_environment,$(LANE_LEFS),$(LANE_LIBS_SLOW),$(LANE_LIBS_FAST),flow/rpt_lane/func.sdc) \
  $(LANE_SETTINGS)

# SYNTHESIS
LANE_ORFS := $(abspath $(LANE_DIR)/synth)
LANE_ORFS_ARGS := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rpt_lane/config.mk) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(LANE_ORFS) RESULTS_DIR=$(LANE_ORFS) \
  LOG_DIR=$(LANE_ORFS)/logs REPORTS_DIR=$(LANE_ORFS)/reports OBJECTS_DIR=$(LANE_ORFS)/objects \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(LANE_RTL)"

# Synthesis reads only the clock period from the SDC, so only that line counts here.
$(LANE_DIR)/synth/inputs.sha256: $(LANE_RTL) flow/rpt_lane/config.mk flow/rpt_lane/func.sdc flow-force
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_RTL) flow/rpt_lane/config.mk; grep -- '-period' flow/rpt_lane/func.sdc; \
	  echo '$(FLOW_DONT_USE)'; yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_DIR)/synth/1_synth.v: $(LANE_DIR)/synth/inputs.sha256
	@rm -rf $(LANE_ORFS)/1_* $(LANE_ORFS)/logs $(LANE_ORFS)/reports $(LANE_ORFS)/objects $(LANE_ORFS)/clock_period.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(LANE_ORFS_ARGS) $(LANE_ORFS)/1_2_yosys.v > $(LANE_ORFS)/synth.log 2>&1 \
	  || { tail -n 30 $(LANE_ORFS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt
	cp $(LANE_ORFS)/1_2_yosys.v $@
	@env $(LANE_ENV) FLOW_SDC= FLOW_DESIGN=$(LANE) FLOW_INPUT=$@ FLOW_OUTPUT=$(@D)/stat.txt \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(@D)/stat.log $(FLOW_COMMON)/synth_stat.tcl > /dev/null \
	  || { tail -n 20 $(@D)/stat.log; exit 1; }
	@cat $(@D)/stat.txt

# LAYOUT STAGES
# Every stage reads the SDC, so it is an input of each.
LANE_SDC := flow/rpt_lane/func.sdc
$(eval $(call flow_stage,$(LANE),floorplan,$(FLOW_COMMON)/floorplan.tcl,$(LANE_DIR)/synth/1_synth.v,$(LANE_SDC) flow/rpt_lane/floorplan.tcl,$(LANE_ENV) FLOW_FLOORPLAN_TCL=flow/rpt_lane/floorplan.tcl))
$(eval $(call flow_stage,$(LANE),swap,$(FLOW_COMMON)/scan_swap.tcl,$(LANE_DIR)/floorplan/$(LANE).odb,$(LANE_SDC),$(LANE_ENV)))
$(eval $(call flow_stage,$(LANE),pdn,$(FLOW_COMMON)/pdn.tcl,$(LANE_DIR)/swap/$(LANE).odb,$(LANE_SDC) flow/rpt_lane/grid.tcl,$(LANE_ENV) FLOW_GRID_TCL=flow/rpt_lane/grid.tcl))
$(eval $(call flow_stage,$(LANE),pins,$(FLOW_COMMON)/pins.tcl,$(LANE_DIR)/pdn/$(LANE).odb,$(LANE_SDC) flow/rpt_lane/pins.tcl,$(LANE_ENV) FLOW_PINS_TCL=flow/rpt_lane/pins.tcl))
$(eval $(call flow_stage,$(LANE),gplace,$(FLOW_COMMON)/global_place.tcl,$(LANE_DIR)/pins/$(LANE).odb,$(LANE_SDC),$(LANE_ENV)))
$(eval $(call flow_stage,$(LANE),scan,$(FLOW_COMMON)/scan_stitch.tcl,$(LANE_DIR)/gplace/$(LANE).odb,$(LANE_SDC),$(LANE_ENV)))
$(eval $(call flow_stage,$(LANE),place,$(FLOW_COMMON)/place.tcl,$(LANE_DIR)/scan/$(LANE).odb,$(LANE_SDC),$(LANE_ENV) FLOW_PLACE_HOLD_REPAIR=0))

# CLOCK TREE, ROUTING AND FINISH
# These stages read the SDC with the tree built, so the clock is propagated from then on.
LANE_TREE_ENV := $(LANE_ENV) $(LANE_TREE_SETTINGS)
LANE_TREE_INPUTS := $(LANE_SDC) $(FLOW_COMMON)/reports.tcl $(FLOW_COMMON)/clock_procs.tcl
$(eval $(call flow_stage,$(LANE),cts,$(FLOW_COMMON)/cts.tcl,$(LANE_DIR)/place/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV)))
$(eval $(call flow_stage,$(LANE),groute,$(FLOW_COMMON)/global_route.tcl,$(LANE_DIR)/cts/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV)))
$(eval $(call flow_stage,$(LANE),route,$(FLOW_COMMON)/detail_route.tcl,$(LANE_DIR)/groute/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV) FLOW_ROUTE_ITERATIONS=$(LANE_ROUTE_ITERATIONS)))
# The ECO stage repairs timing, slew and capacitance on extracted wires and routes the lane again; the
# final stage fills its database.
$(eval $(call flow_stage,$(LANE),eco,$(FLOW_COMMON)/eco.tcl,$(LANE_DIR)/route/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV) $(LANE_ECO_SETTINGS)))
# The mend stage routes again the nets of any marker that the ECO's route left.
$(eval $(call flow_stage,$(LANE),mend,$(FLOW_COMMON)/mend.tcl,$(LANE_DIR)/eco/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV) \
  FLOW_MEND_ROUNDS=$(LANE_MEND_ROUNDS) FLOW_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS)))
# The trim stage moves cells on the last misses to a faster flavour of the same footprint.
$(eval $(call flow_stage,$(LANE),trim,$(FLOW_COMMON)/trim.tcl,$(LANE_DIR)/mend/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV) FLOW_TRIM_SETUP_MARGIN=$(LANE_TRIM_SETUP_MARGIN) \
  FLOW_TRIM_HOLD_MARGIN=$(LANE_TRIM_HOLD_MARGIN)))
$(eval $(call flow_stage,$(LANE),final,$(FLOW_COMMON)/finish.tcl,$(LANE_DIR)/trim/$(LANE).odb,$(LANE_TREE_INPUTS),$(LANE_TREE_ENV)))

# GDS
# The DEF is streamed with the kit's cell layouts. The banks have no layout and stay empty cells, which
# GDS_ALLOW_EMPTY lets through. KLayout finds the technology file's LEFs relative to the DEF's folder, so
# the file is generated there; a DEF streamed from elsewhere loses its vias with only a warning.
FLOW_UTIL := $(FLOW_HOME)/util
FLOW_CELL_GDS := $(foreach vt,L R SL,$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) design, $(2) LEF files
define flow_gds
$(FLOW_BUILD)/$(1)/final/$(1).gds: $(FLOW_BUILD)/$(1)/final/$(1).odb $(FLOW_UTIL)/def2stream.py
	$(PYTHON_EXE) $(FLOW_UTIL)/generate_klayout_tech.py --template $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --lef-files $(2) --reference-dir $$(@D) > $$(@D)/gds.log 2>&1
	rm -f $$@
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(1).def \
	  -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file= -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_UTIL)/def2stream.py >> $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }
	@if grep -q '^\[ERROR\]' $$(@D)/gds.log; then grep '^\[ERROR\]' $$(@D)/gds.log | head; rm -f $$@; exit 1; fi
	@grep -E 'WARNING|All LEF cells|orphan' $$(@D)/gds.log | sort | uniq -c
endef
$(eval $(call flow_gds,$(LANE),$(LANE_LEFS)))

# CHECKS ON THE STITCHED GLOBAL PLACEMENT
$(eval $(call flow_stage,$(LANE),check,$(FLOW_COMMON)/checks.tcl,$(LANE_DIR)/scan/$(LANE).odb,$(LANE_SDC),$(LANE_ENV),checks.txt))

$(LANE_DIR)/check/layout.txt: $(LANE_DIR)/check/checks.txt scripts/check_layout.py flow/rpt_lane/settings.mk
	$(PYTHON_EXE) scripts/check_layout.py --design $(LANE) --settings flow/rpt_lane/settings.mk \
	  --odb $(LANE_DIR)/scan/$(LANE).odb --dump $(LANE_DIR)/check/layout.json \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; cat $@

$(LANE_DIR)/place/layout.txt: $(LANE_DIR)/place/$(LANE).odb scripts/check_layout.py flow/rpt_lane/settings.mk
	$(PYTHON_EXE) scripts/check_layout.py --design $(LANE) --settings flow/rpt_lane/settings.mk \
	  --odb $(LANE_DIR)/place/$(LANE).odb --legalized --dump $(LANE_DIR)/place/layout.json \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; cat $@

$(LANE_DIR)/final/layout.txt: $(LANE_DIR)/final/$(LANE).odb scripts/check_layout.py flow/rpt_lane/settings.mk
	$(PYTHON_EXE) scripts/check_layout.py --design $(LANE) --settings flow/rpt_lane/settings.mk \
	  --odb $(LANE_DIR)/final/$(LANE).odb --legalized --dump $(LANE_DIR)/final/layout.json \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; cat $@

# ABSTRACT
# LEF and each corner's Liberty come from sessions of their own, so no view carries another corner's delays.
# $(1) design, $(2) view (lef, ss or ff), $(3) output file, $(4) placed database, $(5) SDC, $(6) environment
define flow_view
$(FLOW_BUILD)/$(1)/abstract/$(2).sha256: $(4) $(5) $(FLOW_COMMON)/abstract.tcl $(FLOW_COMMON_TCL) flow-force
	@mkdir -p $$(@D)
	@{ $(call flow_hashes,$(4) $(5) $(FLOW_COMMON)/abstract.tcl $(FLOW_COMMON_TCL)); $(call flow_settings,$(6)); $(OPENROAD) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/abstract/$(3): $(FLOW_BUILD)/$(1)/abstract/$(2).sha256
	@rm -f $$@
	@env $(6) FLOW_DESIGN=$(1) FLOW_INPUT=$(4) FLOW_OUTPUT=$$@ FLOW_VIEW=$(2) \
	  FLOW_CORNERS=$(if $(filter ff,$(2)),fast,slow) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $$(@D)/$(2).log $(FLOW_COMMON)/abstract.tcl \
	  > $$(@D)/$(2).out 2>&1 || { grep -v STA-1111 $$(@D)/$(2).out | tail -n 20; exit 1; }
	@echo $$@
endef

# The views come from the placed database with ideal clocks unless LANE_ABSTRACT_FROM = final, so that
# the checks on every landing never wait for routing. The hand-off build names the final database.
LANE_ABSTRACT_FROM ?= place
LANE_ABSTRACT_DB := $(LANE_DIR)/$(LANE_ABSTRACT_FROM)/$(LANE).odb
LANE_ABSTRACT_ENV := $(LANE_ENV) FLOW_CLOCK_TREE_BUILT=$(if $(filter place,$(LANE_ABSTRACT_FROM)),0,1)
$(eval $(call flow_view,$(LANE),lef,$(LANE).lef,$(LANE_ABSTRACT_DB),$(LANE_SDC),$(LANE_ABSTRACT_ENV)))
$(eval $(call flow_view,$(LANE),ss,$(LANE)_ss.lib,$(LANE_ABSTRACT_DB),$(LANE_SDC),$(LANE_ABSTRACT_ENV)))
$(eval $(call flow_view,$(LANE),ff,$(LANE)_ff.lib,$(LANE_ABSTRACT_DB),$(LANE_SDC),$(LANE_ABSTRACT_ENV)))

# The typical view takes the TT cells in the slow corner's place, for the top's typical corner.
$(eval $(call flow_view,$(LANE),tt,$(LANE)_tt.lib,$(LANE_ABSTRACT_DB),$(LANE_SDC),$(LANE_ABSTRACT_ENV) FLOW_LIBS_SLOW="$(call asap7_libs,TT) $(LANE_MACRO_LIB)"))

# The lane's mean register clock arrival in each mode, from the database of its views, for the top's tap
# stage, in a session a corner as the views are. With ideal clocks there is none, and the file says so.
# $(1) ss or ff, $(2) the corner's name in the session
define lane_clock_means
$(LANE_DIR)/abstract/clock_means_$(1).sha256: $(LANE_ABSTRACT_DB) $(LANE_SDC) flow/rpt_lane/clock_means.tcl $(FLOW_COMMON_TCL) flow-force
	@mkdir -p $$(@D)
	@{ $(call flow_hashes,$(LANE_ABSTRACT_DB) $(LANE_SDC) flow/rpt_lane/clock_means.tcl $(FLOW_COMMON_TCL)); \
	  $(call flow_settings,$(LANE_ABSTRACT_ENV) FLOW_CORNERS=$(2)); $(OPENROAD) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LANE_DIR)/abstract/clock_means_$(1).txt: $(LANE_DIR)/abstract/clock_means_$(1).sha256
	@rm -f $$@
	@env $(LANE_ABSTRACT_ENV) FLOW_CORNERS=$(2) FLOW_DESIGN=$(LANE) FLOW_INPUT=$(LANE_ABSTRACT_DB) FLOW_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $$(@D)/clock_means_$(1).log flow/rpt_lane/clock_means.tcl \
	  > $$(@D)/clock_means_$(1).out 2>&1 || { grep -v STA-1111 $$(@D)/clock_means_$(1).out | tail -n 20; exit 1; }
	@echo $$@
endef
$(eval $(call lane_clock_means,ss,slow))
$(eval $(call lane_clock_means,ff,fast))

# EARLY SIGN-OFF ON THE STITCHED GLOBAL PLACEMENT
$(LANE_DIR)/early/verdict.txt: $(LANE_DIR)/scan/$(LANE).odb signoff/rpt_lane.toml flow/rpt_lane/func.sdc flow/rpt_lane/shift.sdc
	@mkdir -p $(@D)
	signoff run signoff/rpt_lane.toml --early $(LANE_DIR)/scan/$(LANE).odb --out $(@D)/signoff -j $(FLOW_THREADS) \
	  > $(@D)/early.log 2>&1 \
	  || { tail -n 30 $(@D)/early.log; exit 1; }
	@tail -n 1 $(@D)/early.log > $@; cat $@

# TARGETS
.PHONY: lane-synth lane-floorplan lane-pdn lane-pins lane-gplace lane-scan lane-place lane-abstract \
  lane-check lane-early lane-ci layout-check-selftest lane-layout-check lane-env \
  lane-cts lane-groute lane-route lane-eco lane-mend lane-trim lane-final lane-gds lane-final-check

lane-synth: $(LANE_DIR)/synth/1_synth.v
lane-floorplan: $(LANE_DIR)/swap/$(LANE).odb
lane-pdn: $(LANE_DIR)/pdn/$(LANE).odb
lane-pins: $(LANE_DIR)/pins/$(LANE).odb
lane-gplace: $(LANE_DIR)/gplace/$(LANE).odb
lane-scan: $(LANE_DIR)/scan/$(LANE).odb
lane-place: $(LANE_DIR)/place/$(LANE).odb
lane-layout-check: $(LANE_DIR)/place/layout.txt
lane-cts: $(LANE_DIR)/cts/$(LANE).odb
lane-groute: $(LANE_DIR)/groute/$(LANE).odb
lane-route: $(LANE_DIR)/route/$(LANE).odb
lane-eco: $(LANE_DIR)/eco/$(LANE).odb
lane-mend: $(LANE_DIR)/mend/$(LANE).odb
lane-trim: $(LANE_DIR)/trim/$(LANE).odb
lane-final: $(LANE_DIR)/final/$(LANE).odb
lane-gds: $(LANE_DIR)/final/$(LANE).gds
lane-final-check: $(LANE_DIR)/final/layout.txt
lane-abstract: $(LANE_DIR)/abstract/$(LANE).lef $(LANE_DIR)/abstract/$(LANE)_ss.lib $(LANE_DIR)/abstract/$(LANE)_ff.lib $(LANE_DIR)/abstract/$(LANE)_tt.lib \
  $(LANE_DIR)/abstract/clock_means_ss.txt $(LANE_DIR)/abstract/clock_means_ff.txt
lane-check: $(LANE_DIR)/check/layout.txt
lane-early: $(LANE_DIR)/early/verdict.txt
lane-ci: lane-check lane-early layout-check-selftest

# The layout check must pass the good case in tests/cases, fail exactly the check that each broken case
# names, and refuse a truncated dump.
layout-check-selftest: scripts/check_layout.py tests/cases/layout_settings.mk
	@mkdir -p $(LANE_DIR)
	@for case in tests/cases/layout_ok.json tests/cases/layout_bad_*.json; do \
	  expected=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1])).get("expect_fail", ""))' $$case); \
	  $(PYTHON_EXE) scripts/check_layout.py --design $(LANE) --settings tests/cases/layout_settings.mk \
	    --json $$case --legalized > $(LANE_DIR)/selftest.log 2>&1; status=$$?; \
	  failed=$$(grep '^FAIL' $(LANE_DIR)/selftest.log | sed 's/^FAIL \([^:]*\):.*/\1/'); \
	  if [ -z "$$expected" ] && [ $$status -eq 0 ] && [ -z "$$failed" ]; then \
	    echo "$$case: passes, as it must"; \
	  elif [ -n "$$expected" ] && [ $$status -eq 1 ] && [ "$$failed" = "$$expected" ]; then \
	    echo "$$case: fails $$expected only, as it must"; grep '^FAIL' $(LANE_DIR)/selftest.log | sed 's/^/  /'; \
	  else \
	    echo "$$case: expected a failure of '$$expected', got status $$status:"; cat $(LANE_DIR)/selftest.log; exit 1; \
	  fi; \
	done
	@if $(PYTHON_EXE) scripts/check_layout.py --design $(LANE) --settings tests/cases/layout_settings.mk \
	    --json tests/cases/layout_unreadable.json > $(LANE_DIR)/selftest.log 2>&1 || [ $$? -ne 2 ]; then \
	  echo "tests/cases/layout_unreadable.json: not refused as unreadable"; cat $(LANE_DIR)/selftest.log; exit 1; \
	fi; echo "tests/cases/layout_unreadable.json: refused, as it must be"; sed 's/^/  /' $(LANE_DIR)/selftest.log

# The stages' environment, for an interactive session: source $(LANE_DIR)/env.sh
lane-env:
	@mkdir -p $(LANE_DIR)
	$(file >$(LANE_DIR)/env.sh,export $(LANE_ENV) FLOW_DESIGN=$(LANE))
	@echo $(LANE_DIR)/env.sh
