# ============================================================================
# beats.mk : match beats per event at the rated pace
# ============================================================================

include tools/beats.mk

# RTL_DEFINES = MATCHER_LANES8 builds the eight-lane derivative, and
# BEATS_SOURCE names another RTL folder, such as a changed copy
RTL_DEFINES  ?=
BEATS_OUT    ?= $(BUILD)/beats
BEATS_SOURCE ?= rtl
BEATS_BUILD   = $(BEATS_OUT)/$(or $(strip $(RTL_DEFINES)),default)
BEATS_RTL    := $(patsubst rtl/%,$(BEATS_SOURCE)/%,\
                  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BEATS_BENCH   = tb/matcher_model.sv tests/beats/return_beats_tb.sv

.PHONY: return-beats

return-beats:
	mkdir -p $(BEATS_BUILD)
	$(BEATS_VERILATE) $(foreach define,$(RTL_DEFINES),-D$(define)) --top-module return_beats_tb \
	  --Mdir $(BEATS_BUILD)/obj -o return_beats $(BEATS_RTL) $(BEATS_BENCH) > $(BEATS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BEATS_BUILD)/build.log; exit 1; }
	$(call BEATS_RUN,$(BEATS_BUILD)/obj/return_beats) +period_ns=1 > $(BEATS_BUILD)/run.log 2>&1 || true
	grep -E '^(run|judged|CHECK FAILED|FIGURE|spread32|six14|mixed|BENCH)' $(BEATS_BUILD)/run.log
	grep -q '^BENCH PASS$$' $(BEATS_BUILD)/run.log && ! grep -q '^BENCH FAIL$$' $(BEATS_BUILD)/run.log
