# TOOLS AND FOLDERS
ifeq ($(value asap7_libs),)
$(error scripts/own_targets.mk needs flow/flow.mk included ahead of it)
endif
OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3
OWN_BUILD ?= build/own_targets
OWN_TIMEOUT ?= 1200

# Databases that the checks read: place until both levels are routed, then final.
OWN_STAGE ?= place

# Largest distance of the top's link registers on a lane, on average, from that lane's mean clock arrival, in ps.
FLAT_LINK_SKEW_PS ?= 15

OWN_MACRO_LIBS := $(asap7_lib_dir)/fakeregfile_128x64.lib $(asap7_lib_dir)/fakeram7_256x256.lib \
  $(asap7_lib_dir)/fakeram7_256x32.lib
OWN_LIBS_ss := $(call asap7_libs,SS) $(OWN_MACRO_LIBS)
OWN_LIBS_ff := $(call asap7_libs,FF) $(OWN_MACRO_LIBS)

# SDC files of a mode at a level, as its sign-off configuration lists them: $(1) configuration, $(2) mode.
mode_sdc = $(shell $(PYTHON_EXE) -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(sdc for mode in modes if mode["name"] == sys.argv[2] for sdc in mode["sdc"]))' $(1) $(2))

.PHONY: flat-timing top-layout-check slvt-check clock-slew-check own-targets own-targets-selftest clock-slew-selftest \
  own-targets-force
own-targets-force:

# Databases are named by their content, not by a prerequisite, so that a check never starts the flow
# that writes them: $(1) record, $(2) files, and $(3) settings that the record also keeps.
define content_record
	@mkdir -p $(@D)
	@for file in $(2); do test -f $$file || { echo "$$file is missing: FAIL"; exit 1; }; done
	@{ $(call flow_hashes,$(2)); $(if $(3),$(call flow_settings,$(3));) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

own-targets: flat-timing top-layout-check slvt-check clock-slew-check

# ==============================================================================
# FLAT TIMING
# ==============================================================================
# Netlists and parasitics come from the level databases of OWN_STAGE, or from sign-off's own
# layout and extraction once a whole run has written them (FLAT_SOURCE=signoff). A placed database
# has no clock tree, so its clock stays ideal and its wires are estimated from placement.
FLAT_SOURCE ?= $(OWN_STAGE)
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_DIR := $(OWN_BUILD)/flat/$(FLAT_SOURCE)

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= build/signoff/$(TOP)/layout/final.v
FLAT_LANE_NETLIST ?= build/signoff/$(LANE)/layout/final.v
FLAT_TOP_SPEF_ss ?= build/signoff/$(TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_ff ?= build/signoff/$(TOP)/parasitics/FF.spef
FLAT_LANE_SPEF_ss ?= build/signoff/$(LANE)/parasitics/SS.spef
FLAT_LANE_SPEF_ff ?= build/signoff/$(LANE)/parasitics/FF.spef
FLAT_CLOCKS ?= propagated
else
# The kit has one set of extraction rules, so both corners read the same SPEF.
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/$(TOP).v
FLAT_LANE_NETLIST ?= $(FLAT_DIR)/$(LANE).v
FLAT_TOP_SPEF_ss ?= $(FLAT_DIR)/$(TOP).spef
FLAT_TOP_SPEF_ff ?= $(FLAT_DIR)/$(TOP).spef
FLAT_LANE_SPEF_ss ?= $(FLAT_DIR)/$(LANE).spef
FLAT_LANE_SPEF_ff ?= $(FLAT_DIR)/$(LANE).spef
FLAT_CLOCKS ?= $(if $(filter place,$(FLAT_SOURCE)),ideal,propagated)

$(FLAT_DIR)/%.inputs: own-targets-force
	$(call content_record,$@,$(FLOW_BUILD)/$*/$(FLAT_SOURCE)/$*.odb scripts/flat_timing_views.tcl)

$(FLAT_DIR)/%.spef: $(FLAT_DIR)/%.inputs
	@rm -f $@ $(@D)/$*.v
	@env FLAT_DB=$(FLOW_BUILD)/$*/$(FLAT_SOURCE)/$*.odb FLAT_STAGE=$(FLAT_SOURCE) FLAT_LIBS="$(OWN_LIBS_ss)" FLAT_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	  FLAT_NETLIST=$(@D)/$*.v FLAT_SPEF=$@ timeout $(OWN_TIMEOUT) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/flat_timing_views.tcl > $(@D)/$*.log 2>&1 \
	  || { rm -f $@; grep -v STA-1212 $(@D)/$*.log | tail -n 20; echo "flat views of $*: FAIL"; exit 1; }

$(FLAT_DIR)/%.v: $(FLAT_DIR)/%.spef
	@test -s $@ || { echo "flat views: $@ was not written"; exit 1; }

.PRECIOUS: $(FLAT_DIR)/%.inputs $(FLAT_DIR)/%.spef $(FLAT_DIR)/%.v
endif

# One session: $(1) mode, $(2) corner, $(3) libraries, $(4) top, $(5) lane module, $(6) top netlist,
# $(7) lane netlist, $(8) top SPEF, $(9) lane SPEF, $(10) top SDC, $(11) lane SDC, $(12) clocks, $(13) report,
# and for the self-test $(14) time-out and $(15) timer.
flat_command = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_TOP=$(4) FLAT_LANE=$(5) \
  FLAT_TOP_NETLIST=$(6) FLAT_LANE_NETLIST=$(7) FLAT_TOP_SPEF=$(8) FLAT_LANE_SPEF=$(9) \
  FLAT_TOP_SDC="$(10)" FLAT_LANE_SDC="$(11)" FLAT_CLOCKS=$(12) FLAT_LINK_SKEW_PS=$(FLAT_LINK_SKEW_PS) \
  FLAT_REPORT=$(13) timeout $(or $(14),$(OWN_TIMEOUT)) $(or $(15),$(STA)) -no_init -threads 1 -exit scripts/flat_timing.tcl

# A report is written only when the session ends. It ends with PASS or FAIL, and a session that
# stops before that (missing input, crash, time-out) fails here.
define flat_session
FLAT_TOP_SDC_$(1) := $$(call mode_sdc,signoff/$(TOP).toml,$(1))
FLAT_LANE_SDC_$(1) := $$(call mode_sdc,signoff/$(LANE).toml,$(1))

$(FLAT_DIR)/$(1)_$(2).txt: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_TOP_SPEF_$(2)) $(FLAT_LANE_SPEF_$(2)) \
    $$(FLAT_TOP_SDC_$(1)) $$(FLAT_LANE_SDC_$(1)) signoff/$(TOP).toml signoff/$(LANE).toml scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@test -n "$$(FLAT_TOP_SDC_$(1))" -a -n "$$(FLAT_LANE_SDC_$(1))" || { echo "flat $(1): FAIL, no SDC for the mode"; exit 1; }
	@$$(call flat_command,$(1),$(2),$(OWN_LIBS_$(2)),$(TOP),$(LANE),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SPEF_$(2)),$(FLAT_LANE_SPEF_$(2)),$$(FLAT_TOP_SDC_$(1)),$$(FLAT_LANE_SDC_$(1)),$(FLAT_CLOCKS),$$@) \
	  > $$(@D)/$(1)_$(2).log 2>&1; status=$$$$?; \
	if [ $$$$status -gt 1 ] || [ ! -f $$@ ]; then \
	  rm -f $$@; grep -v 'Warning 1212' $$(@D)/$(1)_$(2).log | tail -n 10; \
	  echo "flat $(1) $(2): FAIL, the session stopped (exit $$$$status$$$$([ $$$$status -eq 124 ] && echo ', time-out'))"; exit 1; \
	fi; \
	echo "flat $(1) $(2): $$$$(tail -n 1 $$@) in $$$$(grep runtime_s $$@ | cut -d' ' -f2) s"
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

flat-timing: $(FLAT_REPORTS)
	@{ echo "source $(FLAT_SOURCE), clocks $(FLAT_CLOCKS)"; \
	  for report in $(FLAT_REPORTS); do \
	    session=$$(basename $$report .txt); \
	    echo "$$session $$(grep -E '^(setup|hold)_(wns|tns)_ps' $$report | tr '\n' ' ')$$(tail -n 1 $$report)"; \
	    grep -E '^(budget|clock_arrival|FAIL) ' $$report | sed "s/^/  /"; \
	  done; } > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@! grep -q '^FAIL$$' $(FLAT_REPORTS)

# ==============================================================================
# CLOCK SLEW
# ==============================================================================
# The flow builds each level's tree to its own clock slew limit. It is measured here on sign-off's
# layout and extraction of each level, and the top reads the lane's views.
CLOCK_SLEW_LEVELS := $(LANE) $(TOP)
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_DIR := $(OWN_BUILD)/clock_slew
CLOCK_SLEW_LIMIT_$(LANE) ?= $(LANE_CLOCK_SLEW)
CLOCK_SLEW_LIMIT_$(TOP) ?= $(TOP_CLOCK_SLEW)

CLOCK_SLEW_NETLIST_$(LANE) ?= build/signoff/$(LANE)/layout/final.v
CLOCK_SLEW_NETLIST_$(TOP) ?= build/signoff/$(TOP)/layout/final.v
$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(eval CLOCK_SLEW_SPEF_$(level)_$(corner) ?= build/signoff/$(level)/parasitics/$(corner).spef)))

CLOCK_SLEW_LANE_VIEWS ?= $(LANE_DIR)/abstract
CLOCK_SLEW_MACROS_$(LANE)_SS := $(LANE_MACRO_LIB)
CLOCK_SLEW_MACROS_$(LANE)_TT := $(LANE_MACRO_LIB)
CLOCK_SLEW_MACROS_$(LANE)_FF := $(LANE_MACRO_LIB)
CLOCK_SLEW_MACROS_$(TOP)_SS := $(TOP_SRAM_LIBS) $(CLOCK_SLEW_LANE_VIEWS)/$(LANE)_ss.lib
CLOCK_SLEW_MACROS_$(TOP)_TT := $(TOP_SRAM_LIBS) $(CLOCK_SLEW_LANE_VIEWS)/$(LANE)_tt.lib
CLOCK_SLEW_MACROS_$(TOP)_FF := $(TOP_SRAM_LIBS) $(CLOCK_SLEW_LANE_VIEWS)/$(LANE)_ff.lib

# One session: $(1) design, $(2) mode, $(3) corner, $(4) libraries, $(5) netlist, $(6) SPEF, $(7) SDC,
# $(8) limit in ps, $(9) report, and for the self-test $(10) time-out and $(11) timer.
clock_slew_command = env SLEW_DESIGN=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_LIBS="$(4)" SLEW_NETLIST=$(5) \
  SLEW_SPEF=$(6) SLEW_SDC="$(7)" SLEW_LIMIT_PS=$(8) SLEW_REPORT=$(9) \
  timeout $(or $(10),$(OWN_TIMEOUT)) $(or $(11),$(STA)) -no_init -threads 1 -exit scripts/clock_slew.tcl

$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(CLOCK_SLEW_MODES),\
  $(eval CLOCK_SLEW_SDC_$(level)_$(mode) := $(call mode_sdc,signoff/$(level).toml,$(mode)))))

# As with flat timing, a report is written only when its session ends, and a session that stops
# before that fails here.
define clock_slew_session
CLOCK_SLEW_INPUTS_$(1)_$(2)_$(3) := $$(CLOCK_SLEW_NETLIST_$(1)) $$(CLOCK_SLEW_SPEF_$(1)_$(3)) $$(CLOCK_SLEW_SDC_$(1)_$(2)) \
  $$(CLOCK_SLEW_MACROS_$(1)_$(3)) signoff/$(1).toml scripts/clock_slew.tcl

$(CLOCK_SLEW_DIR)/$(1)/$(2)_$(3).inputs: own-targets-force
	$$(call content_record,$$@,$$(CLOCK_SLEW_INPUTS_$(1)_$(2)_$(3)),limit $$(CLOCK_SLEW_LIMIT_$(1)) ps)

$(CLOCK_SLEW_DIR)/$(1)/$(2)_$(3).txt: $(CLOCK_SLEW_DIR)/$(1)/$(2)_$(3).inputs
	@rm -f $$@
	@test -n "$$(CLOCK_SLEW_SDC_$(1)_$(2))" || { echo "clock slew $(1) $(2) $(3): FAIL, no SDC for the mode"; exit 1; }
	@test -n "$$(CLOCK_SLEW_LIMIT_$(1))" || { echo "clock slew $(1): FAIL, no slew limit in the flow's settings"; exit 1; }
	@$$(call clock_slew_command,$(1),$(2),$(3),$$(call asap7_libs,$(3)) $$(CLOCK_SLEW_MACROS_$(1)_$(3)),$$(CLOCK_SLEW_NETLIST_$(1)),$$(CLOCK_SLEW_SPEF_$(1)_$(3)),$$(CLOCK_SLEW_SDC_$(1)_$(2)),$$(CLOCK_SLEW_LIMIT_$(1)),$$@) \
	  > $$(@D)/$(2)_$(3).log 2>&1; status=$$$$?; \
	if [ $$$$status -gt 1 ] || [ ! -f $$@ ]; then \
	  rm -f $$@; grep -v 'Warning 1212' $$(@D)/$(2)_$(3).log | tail -n 10; \
	  echo "clock slew $(1) $(2) $(3): FAIL, the session stopped (exit $$$$status$$$$([ $$$$status -eq 124 ] && echo ', time-out'))"; exit 1; \
	fi; \
	echo "clock slew $(1) $(2) $(3): $$$$(grep '^result ' $$@ | cut -d' ' -f2-), $$$$(tail -n 1 $$@)"
endef
$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(eval $(call clock_slew_session,$(level),$(mode),$(corner))))))

CLOCK_SLEW_REPORTS := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(CLOCK_SLEW_MODES),\
  $(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_DIR)/$(level)/$(mode)_$(corner).txt)))

clock-slew-check: $(CLOCK_SLEW_REPORTS)
	@for report in $(CLOCK_SLEW_REPORTS); do \
	  session="$$(basename $$(dirname $$report)) $$(basename $$report .txt | tr _ ' ')"; \
	  echo "$$session: $$(grep '^result ' $$report | cut -d' ' -f2-), $$(tail -n 1 $$report)"; \
	  grep -E '^(group|FAIL) ' $$report | sed "s/^/  /"; \
	done > $(CLOCK_SLEW_DIR)/summary.txt
	@cat $(CLOCK_SLEW_DIR)/summary.txt
	@failed=0; for report in $(CLOCK_SLEW_REPORTS); do tail -n 1 $$report | grep -qx PASS || failed=1; done; \
	  if [ $$failed -ne 0 ]; then echo "clock-slew-check: FAIL"; exit 1; fi; \
	  echo "clock-slew-check: PASS"

# ==============================================================================
# TOP LAYOUT TARGETS
# ==============================================================================
LAYOUT_TOP_DB ?= $(FLOW_BUILD)/$(TOP)/$(OWN_STAGE)/$(TOP).odb
LAYOUT_LANE_DB ?= $(FLOW_BUILD)/$(LANE)/$(OWN_STAGE)/$(LANE).odb
LAYOUT_CHAINS ?= $(FLOW_BUILD)/$(TOP)/scan/chains.txt
LAYOUT_DIR := $(OWN_BUILD)/layout
LAYOUT_DUMP := $(LAYOUT_DIR)/$(OWN_STAGE).json
# Signal wires are judged once the database is routed, and a routed one without them fails.
LAYOUT_ROUTED := $(if $(filter final,$(OWN_STAGE)),--routed)

$(LAYOUT_DIR)/$(OWN_STAGE).inputs: own-targets-force
	$(call content_record,$@,$(LAYOUT_TOP_DB) $(LAYOUT_LANE_DB) scripts/check_top_layout.py)

$(LAYOUT_DUMP): $(LAYOUT_DIR)/$(OWN_STAGE).inputs
	@rm -f $@
	@timeout $(OWN_TIMEOUT) $(OPENROAD) -python -exit scripts/check_top_layout.py dump \
	  --top-db $(LAYOUT_TOP_DB) --lane-db $(LAYOUT_LANE_DB) --out $@ > $(@D)/$(OWN_STAGE)_dump.log 2>&1 \
	  && test -s $@ || { rm -f $@; tail -n 20 $(@D)/$(OWN_STAGE)_dump.log; echo "layout dump: FAIL"; exit 1; }

top-layout-check: $(LAYOUT_DUMP) $(LAYOUT_CHAINS)
	@$(PYTHON_EXE) scripts/check_top_layout.py check --dump $(LAYOUT_DUMP) --chains $(LAYOUT_CHAINS) $(LAYOUT_ROUTED) \
	  --checks outline lanes channels srams pins layers chains > $(LAYOUT_DIR)/$(OWN_STAGE)_top.txt; \
	  status=$$?; cat $(LAYOUT_DIR)/$(OWN_STAGE)_top.txt; exit $$status

slvt-check: $(LAYOUT_DUMP)
	@$(PYTHON_EXE) scripts/check_top_layout.py check --dump $(LAYOUT_DUMP) --checks slvt > $(LAYOUT_DIR)/$(OWN_STAGE)_slvt.txt; \
	  status=$$?; cat $(LAYOUT_DIR)/$(OWN_STAGE)_slvt.txt; exit $$status

# ==============================================================================
# SELF-TEST
# ==============================================================================
# Each check must fail on an input broken on purpose, and each expected line must be absent on the
# unbroken input. Flat timing runs on a small generated design so that every case takes seconds.
SELFTEST_DIR := $(OWN_BUILD)/selftest
SELFTEST_LIBS := $(asap7_lib_dir)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(asap7_lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
selftest_flat = $(call flat_command,func,ss,$(SELFTEST_LIBS),tiny_top,tiny_lane,$(1)/top.v,$(1)/lane.v,$(1)/top.spef,$(1)/lane.spef,$(1)/top.sdc,$(1)/lane.sdc,propagated,$(1)/report.txt,$(2),$(3))

own-targets-selftest: $(LAYOUT_DUMP) $(LAYOUT_CHAINS) clock-slew-selftest
	@rm -rf $(SELFTEST_DIR)
	@$(PYTHON_EXE) tests/cases/own_targets/make_faults.py flat --out $(SELFTEST_DIR)/flat
	@$(PYTHON_EXE) tests/cases/own_targets/make_faults.py layout --dump $(LAYOUT_DUMP) --chains $(LAYOUT_CHAINS) \
	  --out $(SELFTEST_DIR)/layout
	@failed=0; \
	while IFS='|' read -r name expected; do \
	  case=$(SELFTEST_DIR)/flat/$$name; \
	  $(call selftest_flat,$$case) > $$case/log.txt 2>&1; status=$$?; \
	  case "$$expected" in \
	    PASS) [ $$status -eq 0 ] && tail -n 1 $$case/report.txt | grep -qx PASS; ok=$$?;; \
	    ERROR) [ $$status -gt 1 ] || { [ $$status -ne 0 ] && [ ! -f $$case/report.txt ]; }; ok=$$?;; \
	    *) [ $$status -eq 1 ] && grep -q "^$$expected" $$case/report.txt; ok=$$?;; \
	  esac; \
	  if [ $$ok -eq 0 ]; then echo "selftest flat $$name: $$expected as expected"; \
	  else echo "selftest flat $$name: FAIL, expected $$expected, exit $$status"; failed=1; fi; \
	done < $(SELFTEST_DIR)/flat/cases.txt; \
	for stop in time_out:0.1:$(STA) no_timer:60:/nonexistent/sta; do \
	  name=$${stop%%:*}; limit=$$(echo $$stop | cut -d: -f2); timer=$$(echo $$stop | cut -d: -f3); \
	  case=$(SELFTEST_DIR)/flat/$$name; cp -r $(SELFTEST_DIR)/flat/good $$case; rm -f $$case/report.txt; \
	  $(call selftest_flat,$$case,$$limit,$$timer) > $$case/log.txt 2>&1; status=$$?; \
	  if [ $$status -gt 1 ] && [ ! -f $$case/report.txt ]; then echo "selftest flat $$name: stops as expected (exit $$status)"; \
	  else echo "selftest flat $$name: FAIL, exit $$status"; failed=1; fi; \
	done; \
	$(PYTHON_EXE) scripts/check_top_layout.py check --dump $(SELFTEST_DIR)/layout/good.json --chains $(LAYOUT_CHAINS) \
	  > $(SELFTEST_DIR)/layout/good.out 2>&1; \
	while IFS='|' read -r name expected dump chains; do \
	  $(PYTHON_EXE) scripts/check_top_layout.py check --dump $(SELFTEST_DIR)/layout/$$dump --chains $$chains \
	    > $(SELFTEST_DIR)/layout/$$name.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^$$expected" $(SELFTEST_DIR)/layout/$$name.out \
	      && ! grep -q "^$$expected" $(SELFTEST_DIR)/layout/good.out; then \
	    echo "selftest layout $$name: $$expected as expected"; \
	  else echo "selftest layout $$name: FAIL, expected $$expected, exit $$status"; failed=1; fi; \
	done < $(SELFTEST_DIR)/layout/cases.txt; \
	if [ $$failed -ne 0 ]; then echo "own-targets-selftest: FAIL"; exit 1; fi; \
	echo "own-targets-selftest: PASS"

# The clock slew check runs on a small generated clock tree at SS. A missing netlist is also given to
# the make rule of one real session, which must stop before the session starts.
CLOCK_SLEW_SELFTEST_DIR := $(OWN_BUILD)/selftest_clock_slew
CLOCK_SLEW_SELFTEST_LIBS := $(SELFTEST_LIBS) $(asap7_lib_dir)/fakeram7_256x32.lib
selftest_clock_slew = $(call clock_slew_command,tiny_clock,func,SS,$(CLOCK_SLEW_SELFTEST_LIBS),$(1)/clock.v,$(1)/clock.spef,$(1)/clock.sdc,$(2),$(1)/report.txt,$(3),$(4))

clock-slew-selftest:
	@rm -rf $(CLOCK_SLEW_SELFTEST_DIR)
	@$(PYTHON_EXE) tests/cases/own_targets/make_faults.py clock --out $(CLOCK_SLEW_SELFTEST_DIR)
	@failed=0; \
	while IFS='|' read -r name expected limit; do \
	  case=$(CLOCK_SLEW_SELFTEST_DIR)/$$name; \
	  $(call selftest_clock_slew,$$case,$$limit) > $$case/log.txt 2>&1; status=$$?; \
	  case "$$expected" in \
	    PASS) [ $$status -eq 0 ] && tail -n 1 $$case/report.txt | grep -qx PASS; ok=$$?;; \
	    ERROR) [ $$status -gt 1 ] || { [ $$status -ne 0 ] && [ ! -f $$case/report.txt ]; }; ok=$$?;; \
	    *) [ $$status -eq 1 ] && grep -q "^$$expected" $$case/report.txt; ok=$$?;; \
	  esac; \
	  if [ $$ok -eq 0 ]; then echo "selftest clock slew $$name: $$expected as expected"; \
	  else echo "selftest clock slew $$name: FAIL, expected $$expected, exit $$status"; failed=1; fi; \
	done < $(CLOCK_SLEW_SELFTEST_DIR)/cases.txt; \
	for stop in time_out:0.1:$(STA) no_timer:60:/nonexistent/sta; do \
	  name=$${stop%%:*}; limit=$$(echo $$stop | cut -d: -f2); timer=$$(echo $$stop | cut -d: -f3); \
	  case=$(CLOCK_SLEW_SELFTEST_DIR)/$$name; cp -r $(CLOCK_SLEW_SELFTEST_DIR)/good $$case; rm -f $$case/report.txt; \
	  $(call selftest_clock_slew,$$case,50,$$limit,$$timer) > $$case/log.txt 2>&1; status=$$?; \
	  if [ $$status -gt 1 ] && [ ! -f $$case/report.txt ]; then echo "selftest clock slew $$name: stops as expected (exit $$status)"; \
	  else echo "selftest clock slew $$name: FAIL, exit $$status"; failed=1; fi; \
	done; \
	case=$(CLOCK_SLEW_SELFTEST_DIR)/missing_netlist; mkdir -p $$case; \
	$(MAKE) --no-print-directory CLOCK_SLEW_DIR=$$case CLOCK_SLEW_NETLIST_$(LANE)=$$case/final.v $$case/$(LANE)/func_SS.txt \
	  > $$case/log.txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^$$case/final.v is missing: FAIL" $$case/log.txt && [ ! -f $$case/$(LANE)/func_SS.txt ]; then \
	  echo "selftest clock slew missing_netlist: stops as expected (exit $$status)"; \
	else echo "selftest clock slew missing_netlist: FAIL, exit $$status"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "clock-slew-selftest: FAIL"; exit 1; fi; \
	echo "clock-slew-selftest: PASS"
