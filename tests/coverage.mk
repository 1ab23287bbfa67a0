# ============================================================================
# coverage.mk : line and branch coverage of both levels
# ============================================================================

include tools/coverage.mk

COVERAGE_OUT        = $(BUILD)/cov
COVERAGE_LIMIT     ?= 90
COVERAGE_EXCLUSIONS = tests/coverage/exclusions.toml
COVERAGE_LEVELS     = --design design.json --design designs/match_partition.json
COVERAGE_REPORT     = python3 tests/coverage/coverage.py $(COVERAGE_LEVELS) --exclusions $(COVERAGE_EXCLUSIONS) \
                      --builds $(COVERAGE_OUT)/alone/matcher $(COVERAGE_OUT)/alone/match_partition
COVERAGE_SOURCES    = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
                      $(wildcard tests/units/*_tb.sv) design.json designs/match_partition.json

.PHONY: coverage coverage-check coverage-check-bad

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run of the top-level bench and every unit bench, one data file each
$(COVERAGE_OUT)/runs.done: $(COVERAGE_SOURCES) tests/coverage/run_benches.sh tools/coverage.mk
	COVERAGE_VERILATE='$(COVERAGE_VERILATE)' COVERAGE_COMPILE='$(COVERAGE_COMPILE)' \
	COVERAGE_FILE_OPTION='$(COVERAGE_FILE_OPTION)' \
	tests/coverage/run_benches.sh $(COVERAGE_OUT)
	touch $@

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
coverage: $(COVERAGE_OUT)/runs.done tests/coverage/coverage.py $(COVERAGE_EXCLUSIONS)
	$(COVERAGE_REPORT) --out $(COVERAGE_OUT)/report $(COVERAGE_OUT)/data/*.dat

coverage-check: $(COVERAGE_OUT)/runs.done tests/coverage/coverage.py $(COVERAGE_EXCLUSIONS)
	$(COVERAGE_REPORT) --limit $(COVERAGE_LIMIT) --out $(COVERAGE_OUT)/report $(COVERAGE_OUT)/data/*.dat

# Two inputs that the check must refuse: the data of the AHB slave's unit
# bench alone, which leaves the core domain and both partitions' logic
# unreached, and the whole data held to 101%.
coverage-check-bad: $(COVERAGE_OUT)/runs.done tests/coverage/coverage.py $(COVERAGE_EXCLUSIONS)
	! $(COVERAGE_REPORT) --limit $(COVERAGE_LIMIT) --out $(COVERAGE_OUT)/report_hole \
	    $(COVERAGE_OUT)/data/unit_ahb_slave_tb.dat
	! $(COVERAGE_REPORT) --limit 101 --out $(COVERAGE_OUT)/report_101 $(COVERAGE_OUT)/data/*.dat
	@echo "coverage check refused both bad inputs"
