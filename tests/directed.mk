# ============================================================================
# directed.mk : resets against table writes, latency and rate
# ============================================================================

include tools/directed.mk

# RTL_DEFINES = MATCHER_LANES8 builds the eight-lane derivative, and
# DIRECTED_SOURCE names another RTL folder, such as a frozen copy
BUILD           ?= build
RTL_DEFINES     ?=
DIRECTED_SOURCE ?= rtl
DIRECTED_OUT    ?= $(BUILD)/directed
DIRECTED_BUILD   = $(DIRECTED_OUT)/$(or $(strip $(RTL_DEFINES)),default)
DIRECTED_RTL    := $(patsubst rtl/%,$(DIRECTED_SOURCE)/%,\
                     $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
DIRECTED_BENCH   = tests/directed/directed_tb.sv
DIRECTED_ARGS   ?=

.PHONY: directed directed-sim

# fails unless the run ends with BENCH PASS and no check failed
directed:
	mkdir -p $(DIRECTED_BUILD)
	$(DIRECTED_VERILATE) $(foreach define,$(RTL_DEFINES),-D$(define)) --top-module directed_tb \
	  --Mdir $(DIRECTED_BUILD)/obj -o directed $(DIRECTED_RTL) $(DIRECTED_BENCH) > $(DIRECTED_BUILD)/build.log 2>&1 \
	  || { tail -20 $(DIRECTED_BUILD)/build.log; exit 1; }
	$(call DIRECTED_RUN,$(DIRECTED_BUILD)/obj/directed) $(DIRECTED_ARGS) > $(DIRECTED_BUILD)/run.log 2>&1 || true
	grep -E '^(run|CHECK|BENCH)' $(DIRECTED_BUILD)/run.log
	grep -q '^BENCH PASS$$' $(DIRECTED_BUILD)/run.log && ! grep -q -E '^(CHECK FAILED|BENCH FAIL)' $(DIRECTED_BUILD)/run.log

directed-sim:
	mkdir -p $(DIRECTED_BUILD)/sim
	$(DIRECTED_SIMULATE) $(DIRECTED_RTL) $(DIRECTED_BENCH) $(DIRECTED_ARGS) > $(DIRECTED_BUILD)/sim/run.log 2>&1 || true
	grep -E '^(run|CHECK|BENCH)' $(DIRECTED_BUILD)/sim/run.log
	grep -q '^BENCH PASS$$' $(DIRECTED_BUILD)/sim/run.log && ! grep -q -E '^(CHECK FAILED|BENCH FAIL)' $(DIRECTED_BUILD)/sim/run.log
