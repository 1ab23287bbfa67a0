# ============================================================================
# shift.mk : scan shift and four-state reset runs on netlists
# ============================================================================

include tools/shift.mk
ifndef PARTITION_NAME
  include flow/variant.mk
endif

# Netlists default to the latest stage built (make shift-top
# SHIFT_TOP_NETLIST=build/matcher/4_cts.v runs another)
SHIFT_OUT                ?= $(BUILD)/shift$(LEVEL_SUFFIX)
SHIFT_PLATFORM           ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SHIFT_PARTITION_NETLIST  ?= $(firstword $(wildcard $(BUILD)/$(PARTITION_NAME)/6_final.v \
                                                   $(BUILD)/$(PARTITION_NAME)/3_place.v))
SHIFT_TOP_NETLIST        ?= $(firstword $(wildcard $(BUILD)/$(TOP_NAME)/6_final.v $(BUILD)/$(TOP_NAME)/4_cts.v \
                                                   $(BUILD)/$(TOP_NAME)/3_place.v $(BUILD)/$(TOP_NAME)/1_synth.v))
# ports: chains driven at the top's scan ports; pins: partition chains
# driven at each partition instance, for a top whose chains are not joined
SHIFT_ACCESS             ?= ports
# Chain and flop that the failing cases break
SHIFT_BREAK              ?= 2 700
# Partitions of two groups whose tap muxes get each other's test clock
SHIFT_SWAP               ?= 2 4

SHIFT_MODELS   = $(SHIFT_OUT)/cells/cells.v
SHIFT_DEFINES  = $(foreach define,$(RTL_DEFINES),$(GATE_DEFINE)$(define))
SHIFT_SRAMS    = rtl/ram/fakeram7_64x256.sv rtl/ram/fakeram_256x128.sv
SHIFT_CHECKER  = tests/shift/chain_checker.sv

.PHONY: shift-partition shift-top shift-bad shift-groups-bad xprop xprop-partition xprop-top xprop-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has models of its RVT cells only. The LVT and SLVT names are the
# same cells under another suffix, so the copy repeats them under each.
# Flop and latch outputs get a 10 ps delay in the copy, because with
# zero-delay cells a flop at the end of a deeper clock branch would
# otherwise take its neighbour's new value in the same step.
SHIFT_CELL_FILES = $(wildcard $(SHIFT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
                   $(SHIFT_PLATFORM)/verilog/stdcell/empty.v

$(SHIFT_MODELS): $(SHIFT_CELL_FILES) tests/shift.mk
	mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #(0.01) (\1, \2);/' \
	      $(SHIFT_CELL_FILES); \
	done > $@

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------
# $(call SHIFT_RUN,folder,top module,testbench,netlists,access)
# The chains are traced from the netlist first, then shifted in simulation.
# Both steps run even when the first finds a fault, so that the simulation
# shows what the broken chain does.
define SHIFT_RUN
	mkdir -p $(1)
	status=0; \
	tclsh tests/shift/scan_chains.tcl -top $(2) -access $(5) -out $(1) \
	  -models $(SHIFT_MODELS) $(SHIFT_SRAMS) -netlist $(4) > $(1)/trace.log 2>&1 || status=1; \
	cat $(1)/trace.log; \
	cat $(1)/chains.rpt; \
	$(GATE_SIMULATE) --top $(3) $(GATE_INCLUDE)$(1) $(SHIFT_DEFINES) $(SHIFT_MODELS) $(SHIFT_SRAMS) $(4) \
	  rtl/matcher_pkg.sv $(SHIFT_CHECKER) tests/shift/$(3).sv > $(1)/shift.log 2>&1 || status=1; \
	grep 'SHIFT' $(1)/shift.log || tail -20 $(1)/shift.log; \
	exit $$status
endef

shift-partition: $(SHIFT_MODELS) $(SHIFT_PARTITION_NETLIST)
	$(call SHIFT_RUN,$(SHIFT_OUT)/partition,match_partition,shift_partition_tb,$(SHIFT_PARTITION_NETLIST),ports)

shift-top: $(SHIFT_MODELS) $(SHIFT_TOP_NETLIST) $(SHIFT_PARTITION_NETLIST)
	$(call SHIFT_RUN,$(SHIFT_OUT)/top_$(SHIFT_ACCESS),matcher,shift_top_tb,$(SHIFT_TOP_NETLIST) $(SHIFT_PARTITION_NETLIST),$(SHIFT_ACCESS))

# The partition with one flop's scan input open, then with one flop's scan
# enable tied low. The trace finds only the first, so the second shows the
# simulation failing on a chain that is whole. Each must fail on the broken
# chain and on no other.
shift-bad: $(SHIFT_MODELS) shift-partition shift-groups-bad
	set -e; \
	for fault in link enable; do \
	  mkdir -p $(SHIFT_OUT)/bad_$$fault; \
	  tclsh tests/shift/break_chain.tcl $$fault $(SHIFT_PARTITION_NETLIST) $(SHIFT_OUT)/partition/chains.order \
	    $(SHIFT_BREAK) $(SHIFT_OUT)/bad_$$fault/netlist.v; \
	  status=0; \
	  $(MAKE) -f tests/shift.mk --no-print-directory SHIFT_MODELS=$(SHIFT_MODELS) \
	    SHIFT_PARTITION_NETLIST=$(SHIFT_OUT)/bad_$$fault/netlist.v SHIFT_OUT=$(SHIFT_OUT)/bad_$$fault \
	    shift-partition > $(SHIFT_OUT)/bad_$$fault/run.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "the shift check passed a chain with a $$fault fault"; exit 1; }; \
	  grep 'faults\|FAIL' $(SHIFT_OUT)/bad_$$fault/run.log; \
	  grep -q "^SHIFT chain $(firstword $(SHIFT_BREAK)):.*FAIL" $(SHIFT_OUT)/bad_$$fault/partition/shift.log; \
	  test $$(grep -c '^SHIFT chain .*PASS' $(SHIFT_OUT)/bad_$$fault/partition/shift.log) -eq 3; \
	done

# The top with the test clocks of two partitions' tap muxes swapped. The
# stops of both groups must fail and name both partitions, one as not held
# and the other as not shifted, and the other two stops must pass.
SHIFT_GROUPS_BAD = $(SHIFT_OUT)/bad_groups

shift-groups-bad: $(SHIFT_MODELS) $(SHIFT_TOP_NETLIST) $(SHIFT_PARTITION_NETLIST)
	mkdir -p $(SHIFT_GROUPS_BAD)
	tclsh tests/cases/shift_groups_bad.tcl $(SHIFT_MODELS) $(SHIFT_TOP_NETLIST) matcher $(SHIFT_SWAP) \
	  $(SHIFT_GROUPS_BAD)/matcher.v
	status=0; \
	$(MAKE) -f tests/shift.mk --no-print-directory SHIFT_MODELS=$(SHIFT_MODELS) SHIFT_ACCESS=ports \
	  SHIFT_TOP_NETLIST=$(SHIFT_GROUPS_BAD)/matcher.v SHIFT_OUT=$(SHIFT_GROUPS_BAD) \
	  shift-top > $(SHIFT_GROUPS_BAD)/run.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "the stopped-clock check passed swapped test clocks"; exit 1; }
	set -e; \
	log=$(SHIFT_GROUPS_BAD)/top_ports/shift.log; \
	grep 'SHIFT stop\|SHIFT PASS\|SHIFT FAIL' $$log; \
	for partition in $(SHIFT_SWAP); do \
	  listed="\([a-z]* [0-9]* ([a-z0-9 ]*), \)*partition $$partition ("; \
	  grep -q "SHIFT stop .*not held $$listed.*FAIL" $$log; \
	  grep -q "SHIFT stop .*not shifted $$listed.*FAIL" $$log; \
	done; \
	test $$(grep -c 'SHIFT stop .*FAIL' $$log) -eq 2; \
	test $$(grep -c 'SHIFT stop .*PASS' $$log) -eq 2

# ----------------------------------------------------------------------------
# Four-state reset runs
# ----------------------------------------------------------------------------
# $(call XPROP_RUN,folder,testbench,netlists)
define XPROP_RUN
	mkdir -p $(1)
	status=0; \
	$(GATE_SIMULATE) --top $(2) $(SHIFT_DEFINES) $(SHIFT_MODELS) $(SHIFT_SRAMS) $(3) rtl/matcher_pkg.sv \
	  tests/xprop/$(2).sv > $(1)/$(2).log 2>&1 || status=1; \
	grep 'XPROP' $(1)/$(2).log || tail -20 $(1)/$(2).log; \
	exit $$status
endef

xprop: xprop-partition xprop-top

xprop-partition: $(SHIFT_MODELS) $(SHIFT_PARTITION_NETLIST)
	$(call XPROP_RUN,$(SHIFT_OUT)/xprop,reset_partition_tb,$(SHIFT_PARTITION_NETLIST))

xprop-top: $(SHIFT_MODELS) $(SHIFT_TOP_NETLIST) $(SHIFT_PARTITION_NETLIST)
	$(call XPROP_RUN,$(SHIFT_OUT)/xprop,reset_top_tb,$(SHIFT_TOP_NETLIST) $(SHIFT_PARTITION_NETLIST))

# The partition with its reset pin open must fail
xprop-bad: $(SHIFT_MODELS) $(SHIFT_PARTITION_NETLIST)
	mkdir -p $(SHIFT_OUT)/xprop_bad
	tclsh tests/xprop/drop_reset.tcl $(SHIFT_PARTITION_NETLIST) match_partition rst_n \
	  $(SHIFT_OUT)/xprop_bad/no_reset.v
	$(MAKE) -f tests/shift.mk --no-print-directory \
	  SHIFT_PARTITION_NETLIST=$(SHIFT_OUT)/xprop_bad/no_reset.v SHIFT_OUT=$(SHIFT_OUT)/xprop_bad \
	  SHIFT_MODELS=$(SHIFT_MODELS) xprop-partition > $(SHIFT_OUT)/xprop_bad/run.log 2>&1; \
	  test $$? -ne 0 || { echo "the reset check passed a partition without reset"; exit 1; }
	grep 'XPROP' $(SHIFT_OUT)/xprop_bad/run.log
	grep -q 'XPROP FAIL: partition' $(SHIFT_OUT)/xprop_bad/xprop/reset_partition_tb.log
