# Enza-RPT build. Every result under build/ is remade from committed files.
.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON_EXE ?= python3

include flow/flow.mk
include flow/top.mk
include scripts/sim_checks.mk
include scripts/own_targets.mk
include scripts/views.mk
include scripts/ir_own.mk

.PHONY: help ci signoff bench cases-check model pictures final-pictures

help:
	@echo "make ci              the landing checks (the test command)"
	@echo "make lane-place      lane through placement; top-place for the top"
	@echo "make cases-check     bench in case mode against the reference model"
	@echo "make model           Murphi models of the ordering protocol (outside CI)"
	@echo "make signoff         both levels to GDS, sign-off and own checks (hours, outside CI)"
	@echo "make views           hand-off views of both levels in build/views, from their final databases"
	@echo "make ir-own          static IR drop at the specification's macro power (own check)"

ci:
	bash scripts/ci.sh

# Every level to GDS, the sign-off command at each, and the own checks. Hours; outside CI.
signoff:
	bash scripts/signoff.sh

# REFERENCE MODEL AND CASES
# The bench runs each case file in case mode, and the reference model checks every transfer that it printed.
BENCH_RTL := rtl/rpt_pkg.sv $(filter-out rtl/rpt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := sim/fakeram7_256x256.sv sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv sim/icg_cell.sv
CASES := $(sort $(filter-out tests/cases/layout_%,$(wildcard tests/cases/*.txt)))

build/cases/obj/enza_rpt_tb: $(BENCH_RTL) $(BENCH_MODELS) tb/enza_rpt_tb.sv
	@mkdir -p build/cases
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module enza_rpt_tb \
	  --Mdir build/cases/obj -o enza_rpt_tb $(BENCH_RTL) $(BENCH_MODELS) tb/enza_rpt_tb.sv > build/cases/build.log 2>&1 \
	  || { tail -n 20 build/cases/build.log; exit 1; }

cases-check: build/cases/obj/enza_rpt_tb
	@for case in $(CASES); do \
	  log=build/cases/$$(basename $$case .txt).log; \
	  timeout 120 build/cases/obj/enza_rpt_tb +case=$$case +period_ns=1 > $$log 2>&1; \
	  $(PYTHON_EXE) model/check_case.py $$case $$log || exit 1; \
	done

model:
	$(MAKE) -C model model

# LAYOUT PICTURES
# $(1) level, $(2) stage
define layout_picture
runs/$(1)_$(2).png: build/$(1)/$(2)/$(1).odb scripts/layout_picture.tcl scripts/layout_picture_view.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DB=$$< PICTURE_PNG=$$@ openroad -no_splash -exit scripts/layout_picture.tcl \
	  > build/$(1)/picture.log 2>&1 || { tail -n 20 build/$(1)/picture.log; exit 1; }
endef
$(foreach level,rpt_lane enza_rpt,$(foreach stage,place final,$(eval $(call layout_picture,$(level),$(stage)))))

pictures: runs/rpt_lane_place.png runs/enza_rpt_place.png
final-pictures: runs/rpt_lane_final.png runs/enza_rpt_final.png

# WIRE CORRELATION
# scripts/wire_correlation.tcl compares a stage's estimated slack with a routed table of endpoints. Its
# self-test gives it a table of endpoints from another design, which it must refuse.
.PHONY: wire-correlation-selftest
wire-correlation-selftest:
	@test -f $(LANE_DIR)/place/$(LANE).odb || { echo "wire-correlation-selftest: FAIL, no placed lane (make lane-place)"; exit 1; }
	@mkdir -p build/correlation
	@if env $(LANE_ENV) CORRELATION_DB=$(LANE_DIR)/place/$(LANE).odb CORRELATION_CLOCK=ideal CORRELATION_TSV=build/correlation/selftest.tsv \
	    CORRELATION_ROUTED=tests/cases/wire_correlation_foreign.tsv openroad -exit -no_init -threads 1 \
	    scripts/wire_correlation.tcl > build/correlation/selftest.log 2>&1; then \
	  echo "wire-correlation-selftest: FAIL, a foreign endpoint table was accepted"; exit 1; fi
	@grep -q 'is not in this database' build/correlation/selftest.log \
	  || { tail -n 5 build/correlation/selftest.log; echo "wire-correlation-selftest: FAIL, it stopped for another reason"; exit 1; }
	@echo "wire-correlation-selftest: PASS, the foreign table is refused"
