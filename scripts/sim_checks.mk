# TOOLS AND FOLDERS
SIM_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
IVERILOG ?= iverilog
VVP ?= vvp
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIM_BUILD ?= build/simchecks
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 900

# Icarus reads the RTL with the project's macro and clock gate models, every register starting unknown.
SIM_RTL_FILES := rtl/rpt_pkg.sv $(filter-out rtl/rpt_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))

# A simulation step: $(1) name, $(2) bench top, $(3) bench and design files, $(4) plusargs, $(5) pass line,
# $(6) time-out in s if not SIM_TIMEOUT. It passes only when the compile and the run both succeed and the run's
# last line is the pass line. Icarus only warns when a port's width differs from the module's, so that warning
# fails the step too.
define sim_run
	@command -v $(IVERILOG) > /dev/null && command -v $(VVP) > /dev/null \
	  || { echo "$(1): FAIL, $(IVERILOG) or $(VVP) not found"; exit 1; }
	@mkdir -p $(SIM_BUILD)/$(1)
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -o $(SIM_BUILD)/$(1)/sim.vvp -s $(2) $(3) > $(SIM_BUILD)/$(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(SIM_BUILD)/$(1)/compile.log | head -n 20; echo "$(1): FAIL, compile error"; exit 1; }; \
	if grep -q 'warning: Port .* expects' $(SIM_BUILD)/$(1)/compile.log; then \
	  grep -A1 'warning: Port .* expects' $(SIM_BUILD)/$(1)/compile.log | head -n 20; echo "$(1): FAIL, port width differs"; exit 1; \
	fi; \
	timeout $(if $(6),$(6),$(SIM_TIMEOUT)) $(VVP) -n $(SIM_BUILD)/$(1)/sim.vvp $(4) > $(SIM_BUILD)/$(1)/run.log 2>&1; status=$$?; \
	grep -E '(FAIL|FATAL|ERROR|PASS|largest)' $(SIM_BUILD)/$(1)/run.log | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -v '\$$finish called' $(SIM_BUILD)/$(1)/run.log | tail -n 1 | grep -q '^$(5)'; then \
	  echo "$(1): FAIL (exit $$status$$([ $$status -eq 124 ] && echo ', time-out')), log in $(SIM_BUILD)/$(1)/run.log"; exit 1; \
	fi; \
	echo "$(1): PASS in $$(( $$(date +%s) - start )) s" | tee $(SIM_BUILD)/$(1)/result.txt
endef

.PHONY: reset-xcheck latency-check scan-check sim-checks sim-checks-selftest

sim-checks: reset-xcheck latency-check scan-check reset-random-start

# ==============================================================================
# FOUR-STATE RESET
# ==============================================================================
RESET_XCHECK_FILES ?= $(SIM_RTL_FILES)
RESET_XCHECK_NAME ?= reset_xcheck

reset-xcheck:
	$(call sim_run,$(RESET_XCHECK_NAME),reset_xcheck_tb,$(RESET_XCHECK_FILES) tb/checks/reset_xcheck_tb.sv,,XCHECK PASS)

# ==============================================================================
# BLOCK LATENCY AT THE LANE PINS
# ==============================================================================
LATENCY_CHECK_FILES ?= $(SIM_RTL_FILES)
LATENCY_CHECK_NAME ?= latency_check
LATENCY_PLUSARGS ?= +idle_latency=7 +latency_bound=9

latency-check:
	$(call sim_run,$(LATENCY_CHECK_NAME),latency_check_tb,$(LATENCY_CHECK_FILES) tb/checks/latency_check_tb.sv,$(LATENCY_PLUSARGS),LATENCY PASS)

# ==============================================================================
# RESET FROM A RANDOM START
# ==============================================================================
# The bench's reset run, built by Verilator with every variable, memory and X assignment set at random and run
# once for each start seed. The bench's own +seed stays at its default, so the runs differ only in their start
# state. BENCH_RTL and BENCH_MODELS are set in the Makefile, so these targets are run through it.
.PHONY: reset-random-start reset-random-start-selftest

RESET_RANDOM_DIR ?= build/reset_random
RESET_RANDOM_RTL ?= $(BENCH_RTL)
RESET_RANDOM_SEEDS ?= 1 2 3 4
RESET_RANDOM_PLUSARGS ?= +test=reset
RESET_RANDOM_TIMEOUT ?= 120

reset-random-start:
	@command -v verilator > /dev/null || { echo "reset-random-start: FAIL, verilator not found"; exit 1; }
	@[ -n "$(strip $(RESET_RANDOM_RTL))" ] && [ -n "$(strip $(BENCH_MODELS))" ] \
	  || { echo "reset-random-start: FAIL, no bench file lists (run it through the Makefile)"; exit 1; }
	@[ -n "$(strip $(RESET_RANDOM_SEEDS))" ] || { echo "reset-random-start: FAIL, no seeds"; exit 1; }
	@mkdir -p $(RESET_RANDOM_DIR)
	@start=$$(date +%s); \
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module enza_rpt_tb --Mdir $(RESET_RANDOM_DIR)/obj -o enza_rpt_tb \
	  $(RESET_RANDOM_RTL) $(BENCH_MODELS) tb/enza_rpt_tb.sv > $(RESET_RANDOM_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(RESET_RANDOM_DIR)/build.log; echo "reset-random-start: FAIL, compile error"; exit 1; }; \
	echo "reset-random-start: built in $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(RESET_RANDOM_DIR)/seed_$$seed.log; \
	  rm -f $$log; \
	  timeout $(RESET_RANDOM_TIMEOUT) $(RESET_RANDOM_DIR)/obj/enza_rpt_tb $(RESET_RANDOM_PLUSARGS) +period_ns=1 \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log 2> /dev/null | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "seed $$seed: PASS"; \
	  else \
	    grep -m 8 'BENCH FAIL' $$log; \
	    echo "seed $$seed: FAIL (exit $$status$$([ $$status -eq 124 ] && echo ', time-out')), log in $$log"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "reset-random-start: FAIL"; exit 1; }; \
	echo "reset-random-start: PASS in $$(( $$(date +%s) - start )) s"

# SELF-TEST
# A copy of the synchronizer loses its second flop, so the design leaves reset one edge early and in_ready is
# already high at the bench's sample of the third edge after the release.
RESET_RANDOM_SELFTEST_DIR := $(RESET_RANDOM_DIR)/selftest

reset-random-start-selftest:
	@mkdir -p $(RESET_RANDOM_SELFTEST_DIR)
	@rm -f $(RESET_RANDOM_SELFTEST_DIR)/*.log
	@sed 's/rst_sync_n <= stage1_n;/rst_sync_n <= rst_n;/' rtl/rpt_reset_sync.sv > $(RESET_RANDOM_SELFTEST_DIR)/rpt_reset_sync.sv
	@grep -q 'rst_sync_n <= rst_n;' $(RESET_RANDOM_SELFTEST_DIR)/rpt_reset_sync.sv \
	  || { echo "reset-random-start-selftest: FAIL, the synchronizer edit found nothing"; exit 1; }
	@if $(MAKE) --no-print-directory reset-random-start RESET_RANDOM_DIR=$(RESET_RANDOM_SELFTEST_DIR) RESET_RANDOM_SEEDS=1 \
	    RESET_RANDOM_RTL="$(patsubst rtl/rpt_reset_sync.sv,$(RESET_RANDOM_SELFTEST_DIR)/rpt_reset_sync.sv,$(BENCH_RTL))" \
	    > $(RESET_RANDOM_SELFTEST_DIR)/check.log 2>&1; then \
	  echo "reset-random-start-selftest: FAIL, the check passed a one-flop synchronizer"; exit 1; fi
	@grep -q 'BENCH FAIL .*port active at edge 3 after the release' $(RESET_RANDOM_SELFTEST_DIR)/check.log \
	  || { cat $(RESET_RANDOM_SELFTEST_DIR)/check.log; echo "reset-random-start-selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "reset-random-start-selftest: PASS, the check fails on a one-flop synchronizer"

# ==============================================================================
# SCAN SHIFT
# ==============================================================================
# Databases are read as they stand, from the stage that OWN_STAGE names (place unless given), and their
# flows build them. SCAN_DB, SCAN_TOP_DB and SCAN_LANE_DB choose other ones.
SCAN_STAGE ?= $(or $(OWN_STAGE),place)
SCAN_LEVEL ?= rpt_lane
SCAN_DB ?= build/$(SCAN_LEVEL)/$(SCAN_STAGE)/$(SCAN_LEVEL).odb
SCAN_CHAIN_LIST ?= build/$(SCAN_LEVEL)/scan/chains.txt
SCAN_CHAIN_LIMIT ?= $(shell sed -n 's/^[A-Z]*_CHAIN_LIMIT *= *\([0-9]*\) *$$/\1/p' flow/$(SCAN_LEVEL)/settings.mk 2> /dev/null)
SCAN_MACRO_MODELS ?= sim/fakeregfile_128x64.sv
SCAN_MODEL_DIR ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
SCAN_DIR := $(SIM_BUILD)/scan_$(SCAN_LEVEL)
SCAN_NETLIST := $(SCAN_DIR)/$(SCAN_LEVEL).v
SCAN_CELLS := $(SIM_BUILD)/cells/asap7_cells.v
SCAN_WIDTH_OF = $$(sed -n 's/^ *output *\[\([0-9]*\):0\] *scan_out *;.*/\1/p' $(1) | head -n 1)

# Flop outputs switch 20 ps after the clock edge. Without it a routed netlist's clock tree, whose buffers have
# no delay either, races the chain.
SCAN_CLOCK_TO_Q ?= 0.02
SCAN_SHIFT_CELLS := $(SIM_BUILD)/cells/asap7_cells_shift.v

# $(1) run name, $(2) module, $(3) its netlist, $(4) other netlists and models, $(5) expectation file
define scan_run
	@width=$(call SCAN_WIDTH_OF,$(3)); [ -n "$$width" ] || { echo "$(1): FAIL, no scan_out port in $(3)"; exit 1; }; \
	$(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) sim-run-scan SCAN_RUN_NAME=$(1) SCAN_RUN_MODULE=$(2) \
	  SCAN_RUN_NETLIST=$(3) SCAN_RUN_MODELS="$(4)" SCAN_RUN_CHAINS=$(5) SCAN_RUN_WIDTH=$$(( width + 1 ))
endef

# $(1) check name, $(2) database, $(3) netlist
define scan_netlist
	@mkdir -p $(dir $(3))
	@OPENROAD=$(OPENROAD) bash scripts/scan_netlist.sh $(2) $(3) $(SIM_THREADS) > $(3).out \
	  || { cat $(3).out; echo "$(1): FAIL, no netlist from $(2)"; exit 1; }
endef

.PHONY: sim-run-scan scan-netlist scan-check-top scan-top-netlists
sim-run-scan:
	$(call sim_run,$(SCAN_RUN_NAME),scan_shift_tb,-DSCAN_TOP=$(SCAN_RUN_MODULE) -DSCAN_WIDTH=$(SCAN_RUN_WIDTH) \
	  tb/checks/scan_shift_tb.sv $(SCAN_RUN_NETLIST) $(SCAN_RUN_MODELS) $(SCAN_SHIFT_CELLS),+chains=$(SCAN_RUN_CHAINS),SCAN PASS)

$(SCAN_CELLS): scripts/scan_cell_models.sh
	@mkdir -p $(@D)
	@bash scripts/scan_cell_models.sh $(SCAN_MODEL_DIR) $@ > $@.out || { cat $@.out; exit 1; }

$(SCAN_SHIFT_CELLS): $(SCAN_CELLS) scripts/netlist_cell_models.sh
	@mkdir -p $(@D)
	@bash scripts/netlist_cell_models.sh $(SCAN_CELLS) $@ $(SCAN_CLOCK_TO_Q) > $@.out || { cat $@.out; exit 1; }

# LANE
scan-netlist:
	@[ -f $(SCAN_DB) ] || { echo "scan-check: FAIL, no database $(SCAN_DB)"; exit 1; }
	@[ -f $(SCAN_CHAIN_LIST) ] || { echo "scan-check: FAIL, no chain list $(SCAN_CHAIN_LIST)"; exit 1; }
	$(call scan_netlist,scan-check,$(SCAN_DB),$(SCAN_NETLIST))

scan-check: scan-netlist $(SCAN_SHIFT_CELLS)
	@[ -n "$(SCAN_CHAIN_LIMIT)" ] || { echo "scan-check: FAIL, no chain limit in flow/$(SCAN_LEVEL)/settings.mk"; exit 1; }
	$(PYTHON_EXE) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --module $(SCAN_LEVEL) \
	  --chains $(SCAN_CHAIN_LIST) --limit $(SCAN_CHAIN_LIMIT) --lengths $(SCAN_DIR)/lengths.txt --out $(SCAN_DIR)/expected.txt
	$(call scan_run,scan_$(SCAN_LEVEL),$(SCAN_LEVEL),$(SCAN_NETLIST),$(SCAN_MACRO_MODELS),$(SCAN_DIR)/expected.txt)

# TOP WITH ITS LANES
# The top's chain list holds its own chains. The scan bits that it leaves free carry the lanes' chains
# in order, u_lane0 chain 0 first, as the top's RTL connects them.
SCAN_TOP_DB ?= build/enza_rpt/$(SCAN_STAGE)/enza_rpt.odb
SCAN_LANE_DB ?= build/rpt_lane/$(SCAN_STAGE)/rpt_lane.odb
SCAN_TOP_CHAIN_LIST ?= build/enza_rpt/scan/chains.txt
SCAN_LANE_CHAIN_LIST ?= build/rpt_lane/scan/chains.txt
SCAN_TOP_CHAIN_LIMIT ?= $(shell sed -n 's/^TOP_CHAIN_LIMIT *= *\([0-9]*\) *$$/\1/p' flow/enza_rpt/settings.mk 2> /dev/null)
SCAN_TOP_MACRO_MODELS ?= sim/fakeram7_256x256.sv sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv
SCAN_TOP_DIR := $(SIM_BUILD)/scan_enza_rpt
SCAN_TOP_NETLIST := $(SCAN_TOP_DIR)/enza_rpt.v
SCAN_TOP_LANE_NETLIST := $(SCAN_TOP_DIR)/rpt_lane.v

# $(1) run name, $(2) top netlist, $(3) lane netlist
define scan_top_run
	@[ -n "$(SCAN_TOP_CHAIN_LIMIT)" ] || { echo "$(1): FAIL, no chain limit in flow/enza_rpt/settings.mk"; exit 1; }
	@mkdir -p $(SIM_BUILD)/$(1)
	$(PYTHON_EXE) scripts/scan_chains.py --netlist $(2) $(3) --module enza_rpt --chains $(SCAN_TOP_CHAIN_LIST) \
	  --block rpt_lane=$(SCAN_LANE_CHAIN_LIST) --limit $(SCAN_TOP_CHAIN_LIMIT) \
	  --lengths $(SIM_BUILD)/$(1)/lengths.txt --out $(SIM_BUILD)/$(1)/expected.txt
	$(call scan_run,$(1),enza_rpt,$(2),$(3) $(SCAN_TOP_MACRO_MODELS),$(SIM_BUILD)/$(1)/expected.txt)
endef

scan-top-netlists:
	@for file in $(SCAN_TOP_DB) $(SCAN_LANE_DB) $(SCAN_TOP_CHAIN_LIST) $(SCAN_LANE_CHAIN_LIST); do \
	  [ -f $$file ] || { echo "scan-check-top: FAIL, no $$file"; exit 1; }; done
	$(call scan_netlist,scan-check-top,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST))
	$(call scan_netlist,scan-check-top,$(SCAN_LANE_DB),$(SCAN_TOP_LANE_NETLIST))

scan-check-top: scan-top-netlists $(SCAN_SHIFT_CELLS)
	$(call scan_top_run,scan_enza_rpt,$(SCAN_TOP_NETLIST),$(SCAN_TOP_LANE_NETLIST))

# ==============================================================================
# SELF-TEST
# ==============================================================================
# Each check is run on a broken input made here and must fail for the reason that it was broken.
SELFTEST_DIR := $(SIM_BUILD)/selftest

sim-checks-selftest: scan-netlist $(SCAN_SHIFT_CELLS)
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/rtl

	@# in_ready loses its reset, so it is unknown while rst_n is low.
	@cp rtl/*.sv $(SELFTEST_DIR)/rtl/
	@sed -i "s/in_ready <= 1'b0;/in_ready <= in_ready;/" $(SELFTEST_DIR)/rtl/rpt_ingress.sv
	@grep -q 'in_ready <= in_ready;' $(SELFTEST_DIR)/rtl/rpt_ingress.sv || { echo "selftest: the reset edit found nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) reset-xcheck RESET_XCHECK_NAME=selftest/reset_xcheck \
	    RESET_XCHECK_FILES="$(subst rtl/,$(SELFTEST_DIR)/rtl/,$(SIM_RTL_FILES))" > $(SELFTEST_DIR)/reset.log 2>&1; then \
	  echo "selftest: the reset check passed an RTL whose in_ready has no reset"; exit 1; fi
	@grep -q 'XCHECK FAIL.*in_ready x' $(SELFTEST_DIR)/reset.log \
	  || { cat $(SELFTEST_DIR)/reset.log; echo "selftest: the reset check failed for another reason"; exit 1; }
	@echo "selftest: reset check fails on in_ready without reset, as it must"

	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) latency-check LATENCY_CHECK_NAME=selftest/latency_check \
	    LATENCY_PLUSARGS="+idle_latency=7 +latency_bound=6" > $(SELFTEST_DIR)/latency.log 2>&1; then \
	  echo "selftest: the latency check passed a bound of 6"; exit 1; fi
	@grep -q 'LATENCY FAIL .* over the bound of 6' $(SELFTEST_DIR)/latency.log \
	  || { cat $(SELFTEST_DIR)/latency.log; echo "selftest: the latency check failed for another reason"; exit 1; }
	@echo "selftest: latency check fails on a bound of 6, as it must"

	@# Chains 0 and 1 have one length, so only their patterns tell the swapped outputs apart.
	@$(PYTHON_EXE) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --module $(SCAN_LEVEL) \
	  --chains $(SCAN_CHAIN_LIST) --out $(SELFTEST_DIR)/expected.txt > /dev/null
	@$(PYTHON_EXE) scripts/scan_break.py --netlist $(SCAN_NETLIST) --out $(SELFTEST_DIR)/swapped.v --swap 0 1
	@if $(PYTHON_EXE) scripts/scan_chains.py --netlist $(SELFTEST_DIR)/swapped.v --module $(SCAN_LEVEL) \
	    --chains $(SCAN_CHAIN_LIST) --out $(SELFTEST_DIR)/swapped.txt > $(SELFTEST_DIR)/swapped_trace.log 2>&1; then \
	  echo "selftest: the chain trace passed swapped outputs"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) sim-run-scan SCAN_RUN_NAME=selftest/scan_swapped SCAN_RUN_MODULE=$(SCAN_LEVEL) \
	    SCAN_RUN_NETLIST=$(SELFTEST_DIR)/swapped.v SCAN_RUN_MODELS="$(SCAN_MACRO_MODELS)" \
	    SCAN_RUN_CHAINS=$(SELFTEST_DIR)/expected.txt SCAN_RUN_WIDTH=$$(( $(call SCAN_WIDTH_OF,$(SCAN_NETLIST)) + 1 )) \
	    > $(SELFTEST_DIR)/scan_swapped.log 2>&1; then \
	  echo "selftest: the scan simulation passed swapped outputs"; exit 1; fi
	@grep -q 'SCAN FAIL chain 0' $(SELFTEST_DIR)/scan_swapped.log && grep -q 'SCAN FAIL chain 1' $(SELFTEST_DIR)/scan_swapped.log \
	  || { cat $(SELFTEST_DIR)/scan_swapped.log; echo "selftest: the scan simulation failed for another reason"; exit 1; }
	@echo "selftest: scan trace and simulation fail on swapped scan_out[0] and scan_out[1], as they must"

	@# The 100th cell of chain 3 loses its scan input.
	@cell=$$(awk '$$1 == "scan_in[3]" { print $$103 }' $(SCAN_CHAIN_LIST)); \
	$(PYTHON_EXE) scripts/scan_break.py --netlist $(SCAN_NETLIST) --out $(SELFTEST_DIR)/cut.v --cut "$$cell"
	@if $(PYTHON_EXE) scripts/scan_chains.py --netlist $(SELFTEST_DIR)/cut.v --module $(SCAN_LEVEL) \
	    --chains $(SCAN_CHAIN_LIST) --out $(SELFTEST_DIR)/cut.txt > $(SELFTEST_DIR)/cut_trace.log 2>&1; then \
	  echo "selftest: the chain trace passed a cut chain"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) sim-run-scan SCAN_RUN_NAME=selftest/scan_cut SCAN_RUN_MODULE=$(SCAN_LEVEL) \
	    SCAN_RUN_NETLIST=$(SELFTEST_DIR)/cut.v SCAN_RUN_MODELS="$(SCAN_MACRO_MODELS)" \
	    SCAN_RUN_CHAINS=$(SELFTEST_DIR)/expected.txt SCAN_RUN_WIDTH=$$(( $(call SCAN_WIDTH_OF,$(SCAN_NETLIST)) + 1 )) \
	    > $(SELFTEST_DIR)/scan_cut.log 2>&1; then \
	  echo "selftest: the scan simulation passed a cut chain"; exit 1; fi
	@grep -q 'SCAN FAIL chain 3' $(SELFTEST_DIR)/scan_cut.log && [ $$(grep -c 'SCAN FAIL chain ' $(SELFTEST_DIR)/scan_cut.log) -eq 1 ] \
	  || { cat $(SELFTEST_DIR)/scan_cut.log; echo "selftest: the scan simulation failed for another reason"; exit 1; }
	@echo "selftest: scan trace and simulation fail on chain 3 cut at its 100th cell, as they must"

# TOP WITH ITS LANES
# Faults are made in copies of the netlists that scan-check-top writes, so they are the final ones when
# OWN_STAGE=final. Each fault must stop the trace, and the simulation must fail on the chains that it breaks
# and on no other chain than those on which the intact netlists fail.
SCAN_TOP_SELFTEST_DIR := $(SIM_BUILD)/selftest_scan_top
SCAN_TOP_FAULT_RUN = $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) sim-run-scan SCAN_RUN_MODULE=enza_rpt \
  SCAN_RUN_CHAINS=$(SCAN_TOP_SELFTEST_DIR)/expected.txt SCAN_RUN_WIDTH=$$(( $(call SCAN_WIDTH_OF,$(SCAN_TOP_NETLIST)) + 1 ))
SCAN_TOP_TRACE = $(PYTHON_EXE) scripts/scan_chains.py --module enza_rpt --chains $(SCAN_TOP_CHAIN_LIST) \
  --block rpt_lane=$(SCAN_LANE_CHAIN_LIST) --limit $(SCAN_TOP_CHAIN_LIMIT)
SCAN_FAILED_CHAINS = sed -n 's/^SCAN FAIL chain \([0-9]*\):.*/\1/p' $(1) | sort -n | tr '\n' ' '

# $(1) fault name, $(2) top netlist, $(3) lane netlist. The chains that the fault breaks are in $(1)_chains.txt.
define scan_top_fault_sim
	@if $(SCAN_TOP_FAULT_RUN) SCAN_RUN_NAME=selftest_scan_top/$(1) SCAN_RUN_NETLIST=$(2) \
	    SCAN_RUN_MODELS="$(3) $(SCAN_TOP_MACRO_MODELS)" > $(SCAN_TOP_SELFTEST_DIR)/$(1)_sim.log 2>&1; then \
	  echo "selftest: the top scan simulation passed the $(1) fault"; exit 1; fi
	@broken=$$(cat $(SCAN_TOP_SELFTEST_DIR)/$(1)_chains.txt); \
	for chain in $$broken; do grep -qw $$chain $(SCAN_TOP_SELFTEST_DIR)/intact_failed.txt \
	  && { echo "selftest: chain $$chain fails on the intact netlists, so the $(1) fault shows nothing there"; exit 1; }; done; \
	wanted=$$(echo $$broken $$(cat $(SCAN_TOP_SELFTEST_DIR)/intact_failed.txt) | tr ' ' '\n' | sort -n | tr '\n' ' '); \
	failed=$$($(call SCAN_FAILED_CHAINS,$(SCAN_TOP_SELFTEST_DIR)/$(1)/run.log)); \
	[ "$$failed" = "$$wanted" ] \
	  || { cat $(SCAN_TOP_SELFTEST_DIR)/$(1)_sim.log; echo "selftest: the top scan simulation failed chains $$failed, not $$wanted"; exit 1; }
endef

.PHONY: scan-check-top-selftest
scan-check-top-selftest: scan-top-netlists $(SCAN_SHIFT_CELLS)
	@rm -rf $(SCAN_TOP_SELFTEST_DIR) && mkdir -p $(SCAN_TOP_SELFTEST_DIR)
	@$(SCAN_TOP_TRACE) --netlist $(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST) --lengths $(SCAN_TOP_SELFTEST_DIR)/lengths.txt \
	  --out $(SCAN_TOP_SELFTEST_DIR)/expected.txt > $(SCAN_TOP_SELFTEST_DIR)/trace.log \
	  || { cat $(SCAN_TOP_SELFTEST_DIR)/trace.log; echo "selftest: the intact top netlists do not trace"; exit 1; }

	@# The intact netlists' own failures, if any, are expected again in every fault run.
	@$(SCAN_TOP_FAULT_RUN) SCAN_RUN_NAME=selftest_scan_top/intact SCAN_RUN_NETLIST=$(SCAN_TOP_NETLIST) \
	  SCAN_RUN_MODELS="$(SCAN_TOP_LANE_NETLIST) $(SCAN_TOP_MACRO_MODELS)" > $(SCAN_TOP_SELFTEST_DIR)/intact_sim.log 2>&1; \
	grep -q '^SCAN \(PASS\|FAIL [0-9]* of\)' $(SCAN_TOP_SELFTEST_DIR)/intact_sim.log \
	  || { cat $(SCAN_TOP_SELFTEST_DIR)/intact_sim.log; echo "selftest: the intact top netlists did not simulate"; exit 1; }
	@$(call SCAN_FAILED_CHAINS,$(SCAN_TOP_SELFTEST_DIR)/intact/run.log) > $(SCAN_TOP_SELFTEST_DIR)/intact_failed.txt
	@echo "selftest: intact top netlists fail chains: $$(cat $(SCAN_TOP_SELFTEST_DIR)/intact_failed.txt)"

	@# u_lane2 returns its chains 4 and 5 on each other's top bits.
	@$(PYTHON_EXE) tests/cases/scan_top/make_faults.py --netlist $(SCAN_TOP_NETLIST) --instance u_lane2 --swap 4 5 \
	  --out $(SCAN_TOP_SELFTEST_DIR)/boundary.v > $(SCAN_TOP_SELFTEST_DIR)/boundary.txt \
	  || { cat $(SCAN_TOP_SELFTEST_DIR)/boundary.txt; echo "selftest: no boundary fault made"; exit 1; }
	@awk '$$4 == "u_lane2" && ($$6 == "4" || $$6 == "5") { printf "%s ", $$1 }' $(SCAN_TOP_SELFTEST_DIR)/lengths.txt \
	  > $(SCAN_TOP_SELFTEST_DIR)/boundary_chains.txt
	@set -- $$(cat $(SCAN_TOP_SELFTEST_DIR)/boundary_chains.txt); \
	[ $$# -eq 2 ] || { echo "selftest: u_lane2 chains 4 and 5 are not on two top chains"; exit 1; }; \
	if $(SCAN_TOP_TRACE) --netlist $(SCAN_TOP_SELFTEST_DIR)/boundary.v $(SCAN_TOP_LANE_NETLIST) \
	    --out $(SCAN_TOP_SELFTEST_DIR)/boundary_expected.txt > $(SCAN_TOP_SELFTEST_DIR)/boundary_trace.log 2>&1; then \
	  echo "selftest: the top chain trace passed crossed u_lane2 outputs"; exit 1; fi; \
	grep -q "SCAN FAIL chain $$1: ends on scan_out\[$$2\]" $(SCAN_TOP_SELFTEST_DIR)/boundary_trace.log \
	  || { cat $(SCAN_TOP_SELFTEST_DIR)/boundary_trace.log; echo "selftest: the top chain trace failed for another reason"; exit 1; }
	$(call scan_top_fault_sim,boundary,$(SCAN_TOP_SELFTEST_DIR)/boundary.v,$(SCAN_TOP_LANE_NETLIST))
	@echo "selftest: top scan trace and simulation fail on u_lane2 scan_out[4] and [5] crossed, as they must"

	@# Lane chain 7 loses its 100th cell's scan input, so it is cut in all four lanes.
	@cell=$$(awk '$$1 == "scan_in[7]" { print $$103 }' $(SCAN_LANE_CHAIN_LIST)); \
	$(PYTHON_EXE) scripts/scan_break.py --netlist $(SCAN_TOP_LANE_NETLIST) --out $(SCAN_TOP_SELFTEST_DIR)/lane_cut.v --cut "$$cell" \
	  || { echo "selftest: no lane fault made"; exit 1; }
	@awk '$$4 ~ /^u_lane/ && $$6 == "7" { printf "%s ", $$1 }' $(SCAN_TOP_SELFTEST_DIR)/lengths.txt \
	  > $(SCAN_TOP_SELFTEST_DIR)/lane_cut_chains.txt
	@[ $$(wc -w < $(SCAN_TOP_SELFTEST_DIR)/lane_cut_chains.txt) -eq 4 ] || { echo "selftest: lane chain 7 is not on four top chains"; exit 1; }
	@if $(SCAN_TOP_TRACE) --netlist $(SCAN_TOP_NETLIST) $(SCAN_TOP_SELFTEST_DIR)/lane_cut.v \
	    --out $(SCAN_TOP_SELFTEST_DIR)/lane_cut_expected.txt > $(SCAN_TOP_SELFTEST_DIR)/lane_cut_trace.log 2>&1; then \
	  echo "selftest: the top chain trace passed a cut lane chain"; exit 1; fi
	@grep -q 'SCAN FAIL rpt_lane chain 7: after .* the chain reaches nothing' $(SCAN_TOP_SELFTEST_DIR)/lane_cut_trace.log \
	  || { cat $(SCAN_TOP_SELFTEST_DIR)/lane_cut_trace.log; echo "selftest: the top chain trace failed for another reason"; exit 1; }
	$(call scan_top_fault_sim,lane_cut,$(SCAN_TOP_NETLIST),$(SCAN_TOP_SELFTEST_DIR)/lane_cut.v)
	@echo "selftest: top scan trace and simulation fail on lane chain 7 cut at its 100th cell, as they must"

# ==============================================================================
# NETLIST RUNS
# ==============================================================================
# The reset and latency benches run on the top's RTL with the lane netlist in all four lane positions
# (lanes), and on the top's netlist with the same lane netlist (top). A netlist can be any Verilog file.
# By default it is written from the level's placed database.
.PHONY: reset-xcheck-netlist latency-check-netlist sim-checks-netlist sim-checks-netlist-selftest netlist-sim-force \
  reset-xcheck-netlist-lanes reset-xcheck-netlist-top latency-check-netlist-lanes latency-check-netlist-top

NETLIST_DIR := $(SIM_BUILD)/netlists
LANE_DB ?= build/rpt_lane/place/rpt_lane.odb
TOP_DB ?= build/enza_rpt/place/enza_rpt.odb
LANE_NETLIST ?= $(NETLIST_DIR)/rpt_lane.v
TOP_NETLIST ?= $(NETLIST_DIR)/enza_rpt.v
NETLIST_RUNS ?= lanes top
NETLIST_SIM_TIMEOUT ?= 1800
NETLIST_RUN_PREFIX ?=
NETLIST_CLOCK_TO_Q ?= 0.02
NETLIST_CELLS := $(SIM_BUILD)/cells/asap7_cells_delayed.v
NETLIST_MACRO_MODELS := sim/fakeram7_256x256.sv sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv

# The kit's clock gate model replaces the one in sim/, since the cell models define it too.
NETLIST_FILES_lanes = rtl/rpt_pkg.sv $(filter-out rtl/rpt_pkg.sv rtl/rpt_lane%,$(sort $(wildcard rtl/*.sv))) \
  $(NETLIST_MACRO_MODELS) $(LANE_NETLIST) $(NETLIST_CELLS)
NETLIST_FILES_top = rtl/rpt_pkg.sv $(TOP_NETLIST) $(LANE_NETLIST) $(NETLIST_MACRO_MODELS) $(NETLIST_CELLS)

sim-checks-netlist: reset-xcheck-netlist latency-check-netlist

reset-xcheck-netlist: $(addprefix reset-xcheck-netlist-,$(NETLIST_RUNS))

latency-check-netlist: $(addprefix latency-check-netlist-,$(NETLIST_RUNS))

$(NETLIST_CELLS): $(SCAN_CELLS) scripts/netlist_cell_models.sh
	@bash scripts/netlist_cell_models.sh $(SCAN_CELLS) $@ $(NETLIST_CLOCK_TO_Q) > /dev/null

# Written again on every call, so that a rebuilt database is never missed.
$(NETLIST_DIR)/rpt_lane.v: netlist-sim-force
	@mkdir -p $(@D)
	@OPENROAD=$(OPENROAD) bash scripts/scan_netlist.sh $(LANE_DB) $@ $(SIM_THREADS) > $(@D)/rpt_lane.out \
	  || { cat $(@D)/rpt_lane.out; echo "netlist: FAIL, no lane netlist from $(LANE_DB)"; exit 1; }

$(NETLIST_DIR)/enza_rpt.v: netlist-sim-force
	@mkdir -p $(@D)
	@OPENROAD=$(OPENROAD) bash scripts/scan_netlist.sh $(TOP_DB) $@ $(SIM_THREADS) > $(@D)/enza_rpt.out \
	  || { cat $(@D)/enza_rpt.out; echo "netlist: FAIL, no top netlist from $(TOP_DB)"; exit 1; }

# A netlist step: the arguments of sim_run, every file checked first, with the netlist runs' time-out.
define netlist_run
	@for file in $(3); do [ -s $$file ] || { echo "$(1): FAIL, no file $$file"; exit 1; }; done
$(call sim_run,$(1),$(2),$(3),$(4),$(5),$(NETLIST_SIM_TIMEOUT))
endef

reset-xcheck-netlist-lanes latency-check-netlist-lanes: $(NETLIST_CELLS) $(LANE_NETLIST)
reset-xcheck-netlist-top latency-check-netlist-top: $(NETLIST_CELLS) $(TOP_NETLIST) $(LANE_NETLIST)

reset-xcheck-netlist-lanes reset-xcheck-netlist-top: reset-xcheck-netlist-%:
	$(call netlist_run,$(NETLIST_RUN_PREFIX)reset_xcheck_$*,reset_xcheck_tb,$(NETLIST_FILES_$*) tb/checks/reset_xcheck_tb.sv,,XCHECK PASS)

latency-check-netlist-lanes latency-check-netlist-top: latency-check-netlist-%:
	$(call netlist_run,$(NETLIST_RUN_PREFIX)latency_check_$*,latency_check_tb,$(NETLIST_FILES_$*) tb/checks/latency_check_tb.sv,$(LATENCY_PLUSARGS),LATENCY PASS)

# ==============================================================================
# NETLIST SELF-TEST
# ==============================================================================
# Faults are made in copies of the netlists in use, so the final netlists are tested the same way.
NETLIST_SELFTEST_DIR := $(SIM_BUILD)/selftest_netlist
NETLIST_FAULT_RUN = $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) NETLIST_RUN_PREFIX=selftest_netlist/

sim-checks-netlist-selftest: $(NETLIST_CELLS) $(LANE_NETLIST) $(if $(filter top,$(NETLIST_RUNS)),$(TOP_NETLIST))
	@rm -rf $(NETLIST_SELFTEST_DIR) && mkdir -p $(NETLIST_SELFTEST_DIR)

	@if $(NETLIST_FAULT_RUN) reset-xcheck-netlist-lanes LANE_NETLIST=$(NETLIST_SELFTEST_DIR)/missing.v \
	    > $(NETLIST_SELFTEST_DIR)/missing.log 2>&1; then \
	  echo "selftest: the netlist reset check passed without a lane netlist"; exit 1; fi
	@grep -q 'No rule to make target .*missing.v' $(NETLIST_SELFTEST_DIR)/missing.log \
	  || { cat $(NETLIST_SELFTEST_DIR)/missing.log; echo "selftest: the netlist reset check failed for another reason"; exit 1; }
	@echo "selftest: netlist reset check fails without a lane netlist, as it must"

	@if $(NETLIST_FAULT_RUN) latency-check-netlist-lanes NETLIST_SIM_TIMEOUT=5 > $(NETLIST_SELFTEST_DIR)/timeout.log 2>&1; then \
	  echo "selftest: the netlist latency check passed in 5 s"; exit 1; fi
	@grep -q 'FAIL (exit 124, time-out)' $(NETLIST_SELFTEST_DIR)/timeout.log \
	  || { cat $(NETLIST_SELFTEST_DIR)/timeout.log; echo "selftest: the netlist latency check failed for another reason"; exit 1; }
	@echo "selftest: netlist latency check fails on a time-out of 5 s, as it must"

	@# The lane's sl_credit flop keeps its unknown start value through reset.
	@$(PYTHON_EXE) scripts/netlist_fault.py --netlist $(LANE_NETLIST) --module rpt_lane --hold sl_credit \
	  --out $(NETLIST_SELFTEST_DIR)/lane_hold.v > $(NETLIST_SELFTEST_DIR)/lane_hold.txt \
	  || { cat $(NETLIST_SELFTEST_DIR)/lane_hold.txt; echo "selftest: no lane fault made"; exit 1; }
	@if $(NETLIST_FAULT_RUN) reset-xcheck-netlist-lanes LANE_NETLIST=$(NETLIST_SELFTEST_DIR)/lane_hold.v \
	    > $(NETLIST_SELFTEST_DIR)/reset_lanes.log 2>&1; then \
	  echo "selftest: the netlist reset check passed lanes whose sl_credit has no reset"; exit 1; fi
	@grep -q 'XCHECK FAIL' $(NETLIST_SELFTEST_DIR)/reset_lanes.log \
	  || { cat $(NETLIST_SELFTEST_DIR)/reset_lanes.log; echo "selftest: the netlist reset check failed for another reason"; exit 1; }
	@if $(NETLIST_FAULT_RUN) latency-check-netlist-lanes LANE_NETLIST=$(NETLIST_SELFTEST_DIR)/lane_hold.v \
	    > $(NETLIST_SELFTEST_DIR)/latency_lanes.log 2>&1; then \
	  echo "selftest: the netlist latency check passed lanes whose sl_credit has no reset"; exit 1; fi
	@grep -q 'LATENCY FAIL lane [0-3]: sl_valid or sl_credit unknown' $(NETLIST_SELFTEST_DIR)/latency_lanes.log \
	  || { cat $(NETLIST_SELFTEST_DIR)/latency_lanes.log; echo "selftest: the netlist latency check failed for another reason"; exit 1; }
	@echo "selftest: netlist reset and latency checks fail on lanes whose sl_credit has no reset, as they must"

	@# The top's out_desc_valid flop loses its asynchronous clear, and its u_lane0 sl_valid flop its reset.
	@case " $(NETLIST_RUNS) " in *" top "*) ;; *) echo "selftest: top netlist faults not run (NETLIST_RUNS=$(NETLIST_RUNS))"; exit 0;; esac; \
	$(PYTHON_EXE) scripts/netlist_fault.py --netlist $(TOP_NETLIST) --module enza_rpt --no-clear out_desc_valid \
	  --out $(NETLIST_SELFTEST_DIR)/top_no_clear.v > $(NETLIST_SELFTEST_DIR)/top_no_clear.txt \
	  || { cat $(NETLIST_SELFTEST_DIR)/top_no_clear.txt; echo "selftest: no top fault made"; exit 1; }; \
	if $(NETLIST_FAULT_RUN) reset-xcheck-netlist-top TOP_NETLIST=$(NETLIST_SELFTEST_DIR)/top_no_clear.v \
	    > $(NETLIST_SELFTEST_DIR)/reset_top.log 2>&1; then \
	  echo "selftest: the netlist reset check passed a top whose out_desc_valid has no clear"; exit 1; fi; \
	grep -q 'XCHECK FAIL .*just after rst_n fell: .*out_desc_valid x' $(NETLIST_SELFTEST_DIR)/reset_top.log \
	  || { cat $(NETLIST_SELFTEST_DIR)/reset_top.log; echo "selftest: the netlist reset check failed for another reason"; exit 1; }; \
	$(PYTHON_EXE) scripts/netlist_fault.py --netlist $(TOP_NETLIST) --module enza_rpt --hold u_lane0/sl_valid \
	  --out $(NETLIST_SELFTEST_DIR)/top_hold.v > $(NETLIST_SELFTEST_DIR)/top_hold.txt \
	  || { cat $(NETLIST_SELFTEST_DIR)/top_hold.txt; echo "selftest: no top fault made"; exit 1; }; \
	if $(NETLIST_FAULT_RUN) latency-check-netlist-top TOP_NETLIST=$(NETLIST_SELFTEST_DIR)/top_hold.v \
	    > $(NETLIST_SELFTEST_DIR)/latency_top.log 2>&1; then \
	  echo "selftest: the netlist latency check passed a top whose lane 0 sl_valid has no reset"; exit 1; fi; \
	grep -q 'LATENCY FAIL lane 0: sl_valid or sl_credit unknown' $(NETLIST_SELFTEST_DIR)/latency_top.log \
	  || { cat $(NETLIST_SELFTEST_DIR)/latency_top.log; echo "selftest: the netlist latency check failed for another reason"; exit 1; }; \
	echo "selftest: netlist reset check fails on out_desc_valid without clear, latency check on lane 0 sl_valid without reset, as they must"
