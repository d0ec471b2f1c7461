BUILD := $(abspath $(CURDIR)/../build/model)
CASES := $(abspath $(CURDIR)/../tests/cases)
PYTHON ?= python3
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)
CFLAGS := -O2 -mcx16

.PHONY: model cases model-selftest

# MURPHI MODELS

# $(1) model in $(BUILD), $(2) error text that the run must report, or empty for a clean pass
define verify
	cd $(BUILD) && $(RUMUR) $(RUMUR_FLAGS) --output $(1).c $(1).m
	cd $(BUILD) && $(CC) $(CFLAGS) -o $(1) $(1).c -lpthread
	cd $(BUILD) && { timeout $(TIME_LIMIT) ./$(1) > $(1).log 2>&1; echo $$? > $(1).rc; }
	@cd $(BUILD) && if [ -z "$(2)" ]; then \
	  test "$$(cat $(1).rc)" = 0 && grep -q "No error found" $(1).log \
	    || { echo "$(1): expected a clean pass, exit $$(cat $(1).rc), see $(BUILD)/$(1).log"; exit 1; }; \
	else \
	  test "$$(cat $(1).rc)" != 0 && grep -qF "$(2)" $(1).log \
	    || { echo "$(1): expected \"$(2)\", exit $$(cat $(1).rc), see $(BUILD)/$(1).log"; exit 1; }; \
	fi
	@cd $(BUILD) && echo "$(1): $$(grep -E '^[[:space:]]+[0-9]+ states' $(1).log | tail -1 | sed 's/^[[:space:]]*//') $(if $(2),found \"$(2)\",no error)"
endef

# $(1) source model, $(2) variant name, $(3) switch, $(4) value
define variant
	mkdir -p $(BUILD)
	sed 's/^\(  $(3):\) [01];/\1 $(4);/' $(1).m > $(BUILD)/$(2).m
	grep -q '^  $(3): $(4);' $(BUILD)/$(2).m
endef

model:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(call variant,order_messages,order_messages,FAULTY_R1,0)
	$(call verify,order_messages,)
	$(call variant,order_messages,order_messages_r1,FAULTY_R1,1)
	$(call verify,order_messages_r1,line of a later block left before the descriptor of its range)
	$(call variant,drain_pipeline,drain_pipeline,FAULTY_R2,0)
	$(call verify,drain_pipeline,)
	$(call variant,drain_pipeline,drain_pipeline_r2,FAULTY_R2,1)
	$(call verify,drain_pipeline_r2,token passed a line of its range or was passed by one)

# TEST CASES

cases:
	$(PYTHON) make_cases.py

# CHECKER SELF-TEST

model-selftest:
	mkdir -p $(BUILD)
	$(PYTHON) rpt_model.py --log $(CASES)/mixed.txt > $(BUILD)/selftest_good.log
	awk '!done && $$1 == "OUT" && $$3 == "LINE" { c = substr($$7, 128, 1); $$7 = substr($$7, 1, 127) (c == "0" ? "1" : "0"); done = 1 } { print }' \
	  $(BUILD)/selftest_good.log > $(BUILD)/selftest_bad.log
	! cmp -s $(BUILD)/selftest_good.log $(BUILD)/selftest_bad.log
	$(PYTHON) check_case.py $(CASES)/mixed.txt $(BUILD)/selftest_good.log
	$(PYTHON) check_case.py $(CASES)/mixed.txt $(BUILD)/selftest_bad.log > $(BUILD)/selftest_bad.out; \
	  status=$$?; cat $(BUILD)/selftest_bad.out; \
	  test $$status -ne 0 && grep -q "entries differ" $(BUILD)/selftest_bad.out
	@echo "model-selftest: checker accepts the model's own log and rejects one corrupted entry"
