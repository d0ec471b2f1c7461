# TOOLS AND FOLDERS
ifeq ($(value TOP),)
$(error scripts/views.mk needs flow/flow.mk and flow/top.mk included ahead of it)
endif
OPENROAD ?= openroad
STA ?= sta
IVERILOG ?= iverilog
VVP ?= vvp
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SELFTEST_DIR ?= $(FLOW_BUILD)/views_selftest
VIEWS_THREADS ?= 1
VIEWS_TIMEOUT ?= 1800
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_STARTED := $(shell date -u +%Y-%m-%dT%H:%M:%SZ)
VIEWS_START_SECONDS := $(shell date +%s)

# SOURCES
# Every view comes from the level's final database as it stands. Make never builds one from here, and a
# missing one fails.
VIEWS_DB_$(LANE) ?= $(LANE_DIR)/final/$(LANE).odb
VIEWS_DB_$(TOP) ?= $(TOP_DIR)/final/$(TOP).odb
VIEWS_GDS_$(LANE) ?= $(LANE_DIR)/final/$(LANE).gds
VIEWS_GDS_$(TOP) ?= $(TOP_DIR)/final/$(TOP).gds
VIEWS_LANE_ABSTRACT ?= $(LANE_DIR)/abstract
VIEWS_LANE_ABSTRACT_FILES := $(VIEWS_LANE_ABSTRACT)/$(LANE).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE_ABSTRACT)/$(LANE)_$(corner).lib)
# The lane LEF that the top was placed with, as the top's floorplan stage recorded it.
VIEWS_TOP_LANE_RECORD ?= $(TOP_DIR)/floorplan/inputs.sha256
VIEWS_TECH_LEF := $(firstword $(FLOW_CELL_LEFS))
VIEWS_RULES := $(FLOW_PLATFORM_DIR)/rcx_patterns.rules
VIEWS_MODEL_DIR ?= $(FLOW_PLATFORM_DIR)/verilog/stdcell
VIEWS_CELL_MODELS := $(VIEWS_WORK)/asap7_cells.v
VIEWS_SIM_MODELS_$(LANE) := sim/fakeregfile_128x64.sv
VIEWS_SIM_MODELS_$(TOP) := sim/fakeram7_256x256.sv sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv

# Liberty of each corner: the kit's cells, the level's macros and, at the top, the lane's view.
define views_corner_libs
VIEWS_LIBS_$(LANE)_$(1) := $(call asap7_libs,$(2)) $(LANE_MACRO_LIB)
VIEWS_LIBS_$(TOP)_$(1) := $(call asap7_libs,$(2)) $(TOP_SRAM_LIBS) $(VIEWS_DIR)/$(LANE)/$(LANE)_$(1).lib
endef
$(eval $(call views_corner_libs,ss,SS))
$(eval $(call views_corner_libs,tt,TT))
$(eval $(call views_corner_libs,ff,FF))

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) .v _physical.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
# Netlist files of a level for Icarus: $(1) level, $(2) kind (empty or _physical).
views_netlists = $(VIEWS_DIR)/$(1)/$(1)$(2).v $(if $(filter $(TOP),$(1)),$(VIEWS_DIR)/$(LANE)/$(LANE)$(2).v) $(VIEWS_SIM_MODELS_$(1))
views_reads = $(addprefix $(VIEWS_WORK)/$(1)/read_,openroad.txt gds.txt icarus.txt icarus_physical.txt \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),sta_$(mode)_$(corner).txt)))

.PHONY: views views-selftest views-force lane-pins-check lane-pins-selftest
views-force:

# ==============================================================================
# READ-BACK COMMANDS
# ==============================================================================
# Each is also run by the self-test on broken copies. $(1) design, then the files.
views_openroad_read = env VIEWS_DESIGN=$(1) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(2) VIEWS_VIEW_LIBS="$(3)" \
  timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/views_readback.tcl
views_sta_read = env VIEWS_DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBS="$(4)" VIEWS_NETLIST=$(5) \
  VIEWS_SPEF=$(6) VIEWS_SDC=$(7) timeout $(VIEWS_TIMEOUT) $(STA) -no_init -exit scripts/views_sta.tcl
views_icarus_read = $(PYTHON_EXE) scripts/views_icarus.py --design $(1) --work $(2) --timeout $(VIEWS_TIMEOUT) \
  --iverilog $(IVERILOG) --vvp $(VVP) $(3)
views_gds_read = timeout $(VIEWS_TIMEOUT) $(KLAYOUT) -zz -rd gds=$(2) -rd cell=$(1) -rd lef=$(3) -rd 'empty=fake.*' \
  -r scripts/views_gds.py

# A read passes only when its tool exits 0 and ends with the pass line: $(1) report, $(2) command.
define views_read
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@$(2) > $(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1).log)" != "VIEWS READ PASS" ]; then \
	  grep -v -E 'STA-1212|Warning 1212' $(1).log | tail -n 6; \
	  echo "views: $(notdir $(basename $(1))) of $(notdir $(patsubst %/,%,$(dir $(1)))) FAIL (exit $$status)"; exit 1; \
	fi
	@sed -n 's/^views: //p' $(1).log > $(1); cat $(1)
endef

# ==============================================================================
# LANE
# ==============================================================================
# The lane's LEF and Liberty are its abstract stage's, so they must have been written from this
# database (make lane-abstract LANE_ABSTRACT_FROM=final).
$(VIEWS_WORK)/$(LANE)/inputs.sha256: views-force
	@mkdir -p $(@D)
	@for file in $(VIEWS_DB_$(LANE)) $(VIEWS_GDS_$(LANE)) $(VIEWS_LANE_ABSTRACT_FILES); do \
	  test -f $$file || { echo "views: $$file is missing: FAIL"; exit 1; }; done
	@sha256sum $(VIEWS_DB_$(LANE)) $(VIEWS_GDS_$(LANE)) $(VIEWS_LANE_ABSTRACT_FILES) > $@.new
	@database=$$(head -n 1 $@.new | cut -d' ' -f1); \
	for view in lef $(VIEWS_CORNERS); do \
	  source=$$(head -n 1 $(VIEWS_LANE_ABSTRACT)/$$view.sha256 2>/dev/null | cut -d' ' -f1); \
	  [ "$$source" = "$$database" ] || { rm -f $@.new; \
	    echo "views: the lane's $$view view was not written from $(VIEWS_DB_$(LANE)): FAIL"; exit 1; }; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/$(LANE)/$(LANE).lef: $(VIEWS_WORK)/$(LANE)/inputs.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_LANE_ABSTRACT)/$(LANE).lef $@

$(VIEWS_DIR)/$(LANE)/$(LANE)_%.lib: $(VIEWS_WORK)/$(LANE)/inputs.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_LANE_ABSTRACT)/$(LANE)_$*.lib $@

# ==============================================================================
# TOP
# ==============================================================================
# The top's views stand on the lane's, which are read back first, and the top must have been placed
# with the same lane LEF: its hash is one of the lines of the top floorplan's stage record.
$(VIEWS_WORK)/$(TOP)/inputs.sha256: $(VIEWS_DIR)/$(LANE)/manifest.tsv views-force
	@mkdir -p $(@D)
	@for file in $(VIEWS_DB_$(TOP)) $(VIEWS_GDS_$(TOP)) $(VIEWS_TOP_LANE_RECORD); do \
	  test -f $$file || { echo "views: $$file is missing: FAIL"; exit 1; }; done
	@view=$$(sha256sum $(VIEWS_DIR)/$(LANE)/$(LANE).lef | cut -d' ' -f1); \
	grep -qx "$$view" $(VIEWS_TOP_LANE_RECORD) \
	  || { echo "views: the top was placed with another lane LEF than $(VIEWS_DIR)/$(LANE)/$(LANE).lef: FAIL"; exit 1; }
	@sha256sum $(VIEWS_DB_$(TOP)) $(VIEWS_GDS_$(TOP)) $(VIEWS_DIR)/$(LANE)/$(LANE).lef \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(LANE)/$(LANE)_$(corner).lib) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/$(TOP)/$(TOP).lef: $(VIEWS_WORK)/$(TOP)/extract.txt
	@test -s $@ || { echo "views: $@ was not written: FAIL"; exit 1; }

# The timing model takes no driver on its inputs, since write_timing_model counts a port's driver into
# every arc and the chip times its own. scan_en stays free as in the lane's views, so the scan arcs stay in.
$(VIEWS_WORK)/$(TOP)/func_no_driver.sdc: $(TOP_FLOW)/func.sdc
	@mkdir -p $(@D)
	@grep -q '^ *set_driving_cell' $< || { echo "views: $< sets no driving cell to leave out: FAIL"; exit 1; }
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)/$(TOP)_%.lib: $(VIEWS_WORK)/$(TOP)/extract.txt $(VIEWS_WORK)/$(TOP)/func_no_driver.sdc \
    scripts/views_liberty.tcl
	@rm -f $@
	@env FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) FLOW_SCAN_EN_FREE=1 VIEWS_DESIGN=$(TOP) VIEWS_CORNER=$* \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(TOP)_$*)" VIEWS_DB=$(VIEWS_DB_$(TOP)) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)/$(TOP)_$*.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/$(TOP)/func_no_driver.sdc VIEWS_OUTPUT=$@ VIEWS_CLOCK_REPORT=$(VIEWS_WORK)/$(TOP)/clock_$*.txt \
	  timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/views_liberty.tcl \
	  > $(VIEWS_WORK)/$(TOP)/liberty_$*.log 2>&1 \
	  || { rm -f $@; grep -v STA-1212 $(VIEWS_WORK)/$(TOP)/liberty_$*.log | tail -n 10; echo "views: $(TOP) Liberty $*: FAIL"; exit 1; }
	@echo "$@: $$(tr '\n' ' ' < $(VIEWS_WORK)/$(TOP)/clock_$*.txt)"

# ==============================================================================
# BOTH LEVELS
# ==============================================================================
$(VIEWS_CELL_MODELS): scripts/scan_cell_models.sh
	@bash scripts/scan_cell_models.sh $(VIEWS_MODEL_DIR) $@ > /dev/null

# $(1) level
define views_level
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1)/inputs.sha256
	@mkdir -p $$(@D)
	cp $(VIEWS_GDS_$(1)) $$@

# Netlists and SPEF, and the top's LEF, come from one session on the database.
$(VIEWS_WORK)/$(1)/extract.txt: $(VIEWS_WORK)/$(1)/inputs.sha256 scripts/views_extract.tcl
	@mkdir -p $(VIEWS_DIR)/$(1)
	@rm -f $$@
	@start=$$$$(date +%s); \
	env VIEWS_DESIGN=$(1) VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_RULES=$(VIEWS_RULES) \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_LEF=$(if $(filter $(TOP),$(1)),$(VIEWS_DIR)/$(1)/$(1).lef) \
	  timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/views_extract.tcl \
	  > $(VIEWS_WORK)/$(1)/extract.log 2>&1 \
	  || { tail -n 10 $(VIEWS_WORK)/$(1)/extract.log; echo "views: $(1) netlists and SPEF: FAIL"; exit 1; }; \
	{ grep '^views:' $(VIEWS_WORK)/$(1)/extract.log; echo "in $$$$(( $$$$(date +%s) - start )) s"; } > $$@
	@cat $$@

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_physical.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef): \
    $(VIEWS_WORK)/$(1)/extract.txt
	@test -s $$@ || { echo "views: $$@ was not written: FAIL"; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: flow/$(1)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# READ-BACK
$(VIEWS_WORK)/$(1)/read_openroad.txt: $(VIEWS_DIR)/$(1)/$(1).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
    scripts/views_readback.tcl
	$$(call views_read,$$@,$$(call views_openroad_read,$(1),$(VIEWS_DIR)/$(1)/$(1).lef,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib)))

$(VIEWS_WORK)/$(1)/read_gds.txt: $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef scripts/views_gds.py
	$$(call views_read,$$@,$$(call views_gds_read,$(1),$(VIEWS_DIR)/$(1)/$(1).gds,$(VIEWS_DIR)/$(1)/$(1).lef))

# The top's netlists take the lane's netlist of the same kind.
$(VIEWS_WORK)/$(1)/read_icarus.txt: $(call views_netlists,$(1),) $(VIEWS_CELL_MODELS) scripts/views_icarus.py
	$$(call views_read,$$@,$$(call views_icarus_read,$(1),$$@.vvp,$(call views_netlists,$(1),) $(VIEWS_CELL_MODELS)))

$(VIEWS_WORK)/$(1)/read_icarus_physical.txt: $(call views_netlists,$(1),_physical) $(VIEWS_CELL_MODELS) scripts/views_icarus.py
	$$(call views_read,$$@,$$(call views_icarus_read,$(1),$$@.vvp,$(call views_netlists,$(1),_physical) $(VIEWS_CELL_MODELS)))

# MANIFEST
# The read-back reports close the manifest, with the top's clock arrival at each corner.
$(VIEWS_DIR)/$(1)/manifest.tsv: $(call views_files,$(1)) $(call views_reads,$(1)) scripts/views_manifest.py
	@$(PYTHON_EXE) scripts/views_manifest.py --dir $(VIEWS_DIR)/$(1) --level $(1) --started $(VIEWS_STARTED) \
	  --start-seconds $(VIEWS_START_SECONDS) --source $(VIEWS_DB_$(1)) \
	  --note "SPEF: one extraction of the database with the kit's only rules ($(notdir $(VIEWS_RULES))), written for SS, TT and FF" \
	  --note "SDC: flow/$(1)/func.sdc and shift.sdc as sign-off reads them, sourcing /opt/signoff/sdc.tcl for the budgets' reference register" \
	  $(foreach report,$(call views_reads,$(1)) $(if $(filter $(TOP),$(1)),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(1)/clock_$(corner).txt)),--report $(report))
endef
$(foreach level,$(LANE) $(TOP),$(eval $(call views_level,$(level))))

# SPEF AND SDC WITH THE NETLIST
# $(1) level, $(2) mode, $(3) corner
define views_sta_session
$(VIEWS_WORK)/$(1)/read_sta_$(2)_$(3).txt: $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_$(3).spef $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc \
    $(filter $(VIEWS_DIR)/%,$(VIEWS_LIBS_$(1)_$(3))) scripts/views_sta.tcl
	$$(call views_read,$$@,$$(call views_sta_read,$(1),$(2),$(3),$(VIEWS_LIBS_$(1)_$(3)),$(VIEWS_DIR)/$(1)/$(1).v,$(VIEWS_DIR)/$(1)/$(1)_$(3).spef,$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc))
endef
$(foreach level,$(LANE) $(TOP),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_sta_session,$(level),$(mode),$(corner))))))

views: $(VIEWS_DIR)/$(LANE)/manifest.tsv $(VIEWS_DIR)/$(TOP)/manifest.tsv
	@for level in $(LANE) $(TOP); do cat $(VIEWS_DIR)/$$level/manifest.tsv; done

# ==============================================================================
# SELF-TEST
# ==============================================================================
# Each reader must refuse a broken copy of one of the lane's views, for the reason it was broken. The
# unbroken views pass in make views, which this target needs first.
VIEWS_SELFTEST_CASES := $(VIEWS_SELFTEST_DIR)/views
VIEWS_LANE_OUT := $(VIEWS_DIR)/$(LANE)/$(LANE)

views-selftest: $(VIEWS_DIR)/$(LANE)/manifest.tsv $(VIEWS_CELL_MODELS) tests/cases/views/make_faults.py
	@rm -rf $(VIEWS_SELFTEST_CASES)
	@$(PYTHON_EXE) tests/cases/views/make_faults.py views --views $(VIEWS_DIR)/$(LANE) --out $(VIEWS_SELFTEST_CASES)
	@failed=0; \
	while IFS='|' read -r name reader file expected; do \
	  log=$(VIEWS_SELFTEST_CASES)/$$name.log; \
	  case $$reader in \
	    lef) $(call views_openroad_read,$(LANE),$$file,$(VIEWS_LANE_OUT)_ss.lib) ;; \
	    liberty) $(call views_openroad_read,$(LANE),$(VIEWS_LANE_OUT).lef,$$file) ;; \
	    spef) $(call views_sta_read,$(LANE),func,ss,$(VIEWS_LIBS_$(LANE)_ss),$(VIEWS_LANE_OUT).v,$$file,$(VIEWS_LANE_OUT)_func.sdc) ;; \
	    sdc) $(call views_sta_read,$(LANE),func,ss,$(VIEWS_LIBS_$(LANE)_ss),$(VIEWS_LANE_OUT).v,$(VIEWS_LANE_OUT)_ss.spef,$$file) ;; \
	    netlist) $(call views_icarus_read,$(LANE),$(VIEWS_SELFTEST_CASES)/$$name.vvp,$$file $(VIEWS_SIM_MODELS_$(LANE)) $(VIEWS_CELL_MODELS)) ;; \
	    gds) $(call views_gds_read,$(LANE),$$file,$(VIEWS_LANE_OUT).lef) ;; \
	    *) echo "no reader $$reader"; false ;; \
	  esac > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" != "VIEWS READ PASS" ] && grep -E -q "$$expected" $$log; then \
	    echo "selftest $$name: refused as expected (exit $$status): $$(grep -E -m 1 "$$expected" $$log | cut -c 1-180)"; \
	  else \
	    echo "selftest $$name: FAIL, exit $$status without '$$expected'"; tail -n 5 $$log; failed=1; \
	  fi; \
	done < $(VIEWS_SELFTEST_CASES)/cases.txt; \
	if [ $$failed -ne 0 ]; then echo "views-selftest: FAIL"; exit 1; fi; \
	echo "views-selftest: PASS"

# ==============================================================================
# LANE PIN ASSIGNMENT
# ==============================================================================
# The pin note against the lane's final LEF, in the four placements of the top's final DEF.
LANE_PINS_NOTE ?= doc/lane_pins.rst
LANE_PINS_LEF ?= $(VIEWS_LANE_ABSTRACT)/$(LANE).lef
LANE_PINS_DEF ?= $(TOP_DIR)/final/$(TOP).def
LANE_PINS_SELFTEST_DIR := $(VIEWS_SELFTEST_DIR)/lane_pins
lane_pins_run = $(PYTHON_EXE) scripts/check_lane_pins.py --note $(1) --lef $(2) --def $(3) --macro $(LANE)

lane-pins-check:
	@$(call lane_pins_run,$(LANE_PINS_NOTE),$(LANE_PINS_LEF),$(LANE_PINS_DEF))

# Each broken input must fail with its line, which the unbroken inputs must not give.
lane-pins-selftest: scripts/check_lane_pins.py tests/cases/views/make_faults.py
	@rm -rf $(LANE_PINS_SELFTEST_DIR)
	@$(PYTHON_EXE) tests/cases/views/make_faults.py lane-pins --note $(LANE_PINS_NOTE) --lef $(LANE_PINS_LEF) \
	  --def $(LANE_PINS_DEF) --out $(LANE_PINS_SELFTEST_DIR)
	@$(call lane_pins_run,$(LANE_PINS_NOTE),$(LANE_PINS_LEF),$(LANE_PINS_DEF)) > $(LANE_PINS_SELFTEST_DIR)/good.out 2>&1; \
	status=$$?; [ $$status -le 1 ] || { cat $(LANE_PINS_SELFTEST_DIR)/good.out; echo "lane-pins-selftest: FAIL, the unbroken inputs cannot be read"; exit 1; }; \
	failed=0; \
	while IFS='|' read -r name note lef def expected; do \
	  out=$(LANE_PINS_SELFTEST_DIR)/$$name.out; \
	  $(call lane_pins_run,$$note,$$lef,$$def) > $$out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -E -q "^$$expected" $$out && ! grep -E -q "^$$expected" $(LANE_PINS_SELFTEST_DIR)/good.out; then \
	    echo "selftest $$name: fails as expected (exit $$status): $$(grep -E -m 1 "^$$expected" $$out | cut -c 1-160)"; \
	  else \
	    echo "selftest $$name: FAIL, exit $$status without '$$expected'"; cat $$out; failed=1; \
	  fi; \
	done < $(LANE_PINS_SELFTEST_DIR)/cases.txt; \
	if [ $$failed -ne 0 ]; then echo "lane-pins-selftest: FAIL"; exit 1; fi; \
	echo "lane-pins-selftest: PASS"
