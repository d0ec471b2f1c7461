# ==============================================================================
# STATIC IR DROP AT THE SPECIFICATION'S MACRO POWER
# ==============================================================================
# Sign-off takes macro_mw only as a figure added to a macro's Liberty power, and refuses one of zero or
# below, so it cannot analyze the grid with the banks and SRAMs at the specification's IR figures. This
# check does, on the level's final database, with every other instance at sign-off's own power of the
# workload (typical corner, func mode).
OPENROAD ?= openroad
PYTHON_EXE ?= python3
IR_OWN_LEVELS := rpt_lane enza_rpt
IR_OWN_DIR ?= build/ir_own
IR_OWN_THREADS ?= 2
IR_OWN_TIMEOUT ?= 3600

# Macro power in mW at full load, by the specification's IR figures. NAME=+MW adds MW to the macro's
# own power in the table instead, as sign-off's macro_mw does.
IR_OWN_MACRO_MW ?= fakeregfile_128x64=2.0 fakeram7_256x256=6.0 fakeram7_256x32=1.5

# Supply of the typical corner, in V
IR_OWN_VOLTS ?= 0.7

# The platform gives M8, M9 and V9 no resistance. Sign-off's analysis takes M7's 0.401 ohm a square for
# M8 and M9 and V8's 6.3 ohm for V9, and so does this check. Every other layer keeps the database's figure,
# which the flow set from the platform.
IR_OWN_SHEET_OHMS ?= M8=0.401 M9=0.401 V9=6.3

# A source point covers the width of the M9 strap under the bump.
IR_OWN_BUMP_UM ?= 1.6

# Level inputs. A level without a source list is fed over its block pins.
IR_OWN_DB_rpt_lane ?= build/rpt_lane/final/rpt_lane.odb
IR_OWN_TABLE_rpt_lane ?= build/signoff/rpt_lane/power/instances.tsv
IR_OWN_LIMITS_rpt_lane ?= signoff/rpt_lane.limits.toml
IR_OWN_SOURCES_rpt_lane ?=
IR_OWN_BLOCKS_rpt_lane ?=

IR_OWN_DB_enza_rpt ?= build/enza_rpt/final/enza_rpt.odb
IR_OWN_TABLE_enza_rpt ?= build/signoff/enza_rpt/power/instances.tsv
IR_OWN_LIMITS_enza_rpt ?= signoff/enza_rpt.limits.toml
IR_OWN_SOURCES_enza_rpt ?= signoff/enza_rpt_bumps.toml
IR_OWN_BLOCKS_enza_rpt ?= rpt_lane=$(IR_OWN_TABLE_rpt_lane)

.PHONY: ir-own ir-own-selftest $(addprefix ir-own-,$(IR_OWN_LEVELS))

ir-own: $(addprefix ir-own-,$(IR_OWN_LEVELS))

# One level: $(1) level, $(2) folder. The report is written only when the session ends, and any stop
# before that fails.
define ir_own_run
	@rm -rf $(2) && mkdir -p $(2)
	@for file in $(IR_OWN_DB_$(1)) $(IR_OWN_TABLE_$(1)) $(IR_OWN_LIMITS_$(1)) $(IR_OWN_SOURCES_$(1)) \
	    $(foreach block,$(IR_OWN_BLOCKS_$(1)),$(lastword $(subst =, ,$(block)))); do \
	  test -f $$file || { echo "ir-own $(1): FAIL, $$file is missing"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/ir_own.py prepare --table $(IR_OWN_TABLE_$(1)) --limits $(IR_OWN_LIMITS_$(1)) \
	  --macro $(IR_OWN_MACRO_MW) $(if $(IR_OWN_BLOCKS_$(1)),--block $(IR_OWN_BLOCKS_$(1))) \
	  $(if $(IR_OWN_SOURCES_$(1)),--sources $(IR_OWN_SOURCES_$(1))) --out $(2) \
	  || { echo "ir-own $(1): FAIL, inputs"; exit 1; }
	@env IR_OWN_DB=$(IR_OWN_DB_$(1)) IR_OWN_DIR=$(2) IR_OWN_VOLTS=$(IR_OWN_VOLTS) IR_OWN_BUMP_UM=$(IR_OWN_BUMP_UM) \
	  IR_OWN_SHEET_OHMS="$(IR_OWN_SHEET_OHMS)" timeout $(IR_OWN_TIMEOUT) \
	  $(OPENROAD) -no_splash -no_init -threads $(IR_OWN_THREADS) -exit scripts/ir_own.tcl > $(2)/session.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] || [ ! -f $(2)/nets.txt ]; then \
	    grep -E 'ir_own|ERROR|Error' $(2)/session.log | tail -n 5; \
	    echo "ir-own $(1): FAIL, the session stopped (exit $$status$$([ $$status -eq 124 ] && echo ', time-out'))"; exit 1; \
	  fi
	@$(PYTHON_EXE) scripts/ir_own.py report --level $(1) --odb $(IR_OWN_DB_$(1)) --dir $(2) --power $(2)/power.txt \
	  --log $(2)/session.log --volts $(IR_OWN_VOLTS) --out $(2)/report.txt; \
	  status=$$?; [ $$status -eq 0 ] && echo "ir-own $(1): PASS" || { echo "ir-own $(1): FAIL"; exit 1; }
endef

$(foreach level,$(IR_OWN_LEVELS),$(eval ir-own-$(level): ; $$(call ir_own_run,$(level),$(IR_OWN_DIR)/$(level))))

# ==============================================================================
# SELF-TEST
# ==============================================================================
# Each case runs the lane's check with one input broken and must fail with its own message. Only the
# tight limit solves the grid, so the whole test takes about a minute.
IR_OWN_MK := $(lastword $(MAKEFILE_LIST))
IR_OWN_SELFTEST_DIR := $(IR_OWN_DIR)/selftest
IR_OWN_CASES := tests/cases/ir_own
IR_OWN_SELFTEST_CASES := \
  "no_source|the source list has no source on VDD|IR_OWN_SOURCES_rpt_lane=$(IR_OWN_CASES)/sources_no_vdd.toml" \
  "off_net|source \(201\.0, 30\.0\) on M5 is not on a wire of VDD|IR_OWN_SOURCES_rpt_lane=$(IR_OWN_CASES)/sources_off_net.toml" \
  "foreign_table|instances of the database are not in the power table|IR_OWN_TABLE_rpt_lane=$(IR_OWN_CASES)/foreign_instances.tsv" \
  "no_bank_figure|macro .* \(fakeregfile_128x64\) has no IR figure|IR_OWN_MACRO_MW=fakeram7_256x256=6.0" \
  "tight_limit|^VDD .*, FAIL$$|IR_OWN_LIMITS_rpt_lane=$(IR_OWN_CASES)/limits_tight.toml" \
  "missing_database|FAIL, $(IR_OWN_SELFTEST_DIR)/missing_database/none.odb is missing|IR_OWN_DB_rpt_lane=$(IR_OWN_SELFTEST_DIR)/missing_database/none.odb" \
  "missing_table|FAIL, $(IR_OWN_SELFTEST_DIR)/missing_table/none.tsv is missing|IR_OWN_TABLE_rpt_lane=$(IR_OWN_SELFTEST_DIR)/missing_table/none.tsv" \
  "time_out|the session stopped \(exit 124, time-out\)|IR_OWN_TIMEOUT=2"

ir-own-selftest:
	@rm -rf $(IR_OWN_SELFTEST_DIR)
	@failed=0; \
	for entry in $(IR_OWN_SELFTEST_CASES); do \
	  name=$$(echo "$$entry" | cut -d'|' -f1); expected=$$(echo "$$entry" | cut -d'|' -f2); \
	  setting=$$(echo "$$entry" | cut -d'|' -f3); case=$(IR_OWN_SELFTEST_DIR)/$$name; mkdir -p $$case; \
	  $(MAKE) --no-print-directory -f $(IR_OWN_MK) ir-own-rpt_lane IR_OWN_DIR=$$case "$$setting" > $$case/log.txt 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^ir-own rpt_lane: FAIL" $$case/log.txt \
	      && cat $$case/log.txt $$case/rpt_lane/*.log $$case/rpt_lane/report.txt 2>/dev/null | grep -qE -- "$$expected"; then \
	    echo "ir-own-selftest $$name: fails as expected"; \
	  else echo "ir-own-selftest $$name: FAIL, exit $$status without '$$expected'"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ir-own-selftest: FAIL"; exit 1; fi; \
	echo "ir-own-selftest: PASS"
