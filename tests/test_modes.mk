# ============================================================================
# test_modes.mk : test-mode bench run on RTL with wrong mode decodes
# ============================================================================

include tools/test_modes.mk
ifndef PARTITION_NAME
  include flow/variant.mk
endif

TEST_MODES_OUT   ?= $(BUILD)/test_modes
TEST_MODES_RTL   ?= rtl
TEST_MODES_RUN    = +test=reset_min+test_modes +period_ns=1
TEST_MODES_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                      print(" ".join(d["files"] + d["bench"]["files"]))')

# Failing cases as case:file, each a sed script of tests/cases applied to
# one RTL file of a copy
TEST_MODES_CASES  = hold:match_partition swap:matcher

.PHONY: test-modes test-modes-bad

test-modes:
	mkdir -p $(TEST_MODES_OUT)
	$(BENCH_SIMULATE) --top matcher_tb $(patsubst rtl/%,$(TEST_MODES_RTL)/%,$(TEST_MODES_FILES)) \
	  $(TEST_MODES_RUN) > $(TEST_MODES_OUT)/bench.log 2>&1
	grep -q '^BENCH PASS' $(TEST_MODES_OUT)/bench.log

# Each case must pass the run's first test and fail in test_modes
test-modes-bad:
	set -e; \
	for entry in $(TEST_MODES_CASES); do \
	  case=$${entry%%:*}; file=$${entry#*:}; folder=$(TEST_MODES_OUT)/bad_$$case; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  sed -f tests/cases/test_modes_$${case}_bad.sed rtl/$$file.sv > $$folder/rtl/$$file.sv; \
	  cmp -s rtl/$$file.sv $$folder/rtl/$$file.sv && { echo "the $$case case changes nothing"; exit 1; }; \
	  $(MAKE) -f tests/test_modes.mk --no-print-directory TEST_MODES_OUT=$$folder \
	    TEST_MODES_RTL=$$folder/rtl test-modes > $$folder/run.log 2>&1 && \
	    { echo "test_modes passed the $$case case"; exit 1; }; \
	  grep -q '^BENCH FAIL' $$folder/bench.log; \
	  if sed -n '1,/^test test_modes/p' $$folder/bench.log | grep -q 'CHECK FAILED'; then \
	    echo "the $$case case fails before test_modes"; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -c 'CHECK FAILED' $$folder/bench.log) failed checks, first:"; \
	  grep -m 1 'CHECK FAILED' $$folder/bench.log; \
	done
