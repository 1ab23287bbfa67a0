# ============================================================================
# checks.mk : flat timing, clock tree and shift drop checks
# ============================================================================
#
# Included by the project Makefile after flow/matcher/matcher.mk. Each run
# leaves its log and exit status in build/checks/STAGE/, and a target fails
# on any CHECK FAIL, on a run that ended in error and on a run that gave no
# verdict. CHECK_STAGE=placed runs the checks on the placed levels with
# estimated wires, before the routed views exist.

include tools/checks.mk

CHECKS          = $(BUILD)/checks$(LEVEL_SUFFIX)
CHECK_STAGE    ?= final
CHECK_OUT       = $(CHECKS)/$(CHECK_STAGE)
CHECK_MODES     = func shift capture
CHECK_CORNERS   = SS FF
CHECK_SCOPES    = partition top flat

# Clock budget of the specification, in ps at SS: every flop and SRAM of
# both levels, the spread at the partition clock pins, the top's segment to
# those pins and the partition's own tree. The requirement's insertion at
# every flop is judged beside the budget in both builds.
CLOCK_INSERTION_REQUIREMENT     = 595
CLOCK_INSERTION_LIMIT           = 570
CLOCK_SKEW_LIMIT                = 80
CLOCK_PIN_SPREAD_LIMIT          = 30
CLOCK_SEGMENT_LIMIT             = 385
CLOCK_PARTITION_INSERTION_LIMIT = 185
CLOCK_PARTITION_SKEW_LIMIT      = 50

# The eight-lane derivative's budget: 15 ps under the requirement's 595 ps
# at every flop, split as its trials measured the two levels
ifeq ($(VARIANT),lanes8)
  CLOCK_INSERTION_LIMIT           = 580
  CLOCK_SEGMENT_LIMIT             = 390
  CLOCK_PARTITION_INSERTION_LIMIT = 190
endif

# Shift group of partitions 0 to 7, as in the top's constraints
SHIFT_GROUPS    = 0 2 1 3 2 0 3 1

# Shift drop: typical supply, the window to the next group's edge, and the
# share of the 3% limit at each level
IR_VDD             = 0.7
IR_WINDOW          = 1250
IR_TOP_LIMIT       = 2.4
IR_PARTITION_LIMIT = 0.6
IR_COLUMNS         = 0 1 2 3

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
# One RC set serves every corner, so one extraction a level is read at each
# corner unless a corner's own file is named.
ifeq ($(CHECK_STAGE),placed)
CHECK_PARTITION_NETLIST = $(CHECK_OUT)/match_partition.v
CHECK_TOP_NETLIST       = $(CHECK_OUT)/matcher.v
CHECK_PARTITION_DEF     = $(BUILD)/$(PARTITION_NAME)/3_place.def
CHECK_TOP_DEF           = $(BUILD)/$(TOP_NAME)/3_place.def
CHECK_PARTITION_SPEF    = $(CHECK_OUT)/match_partition.spef
CHECK_TOP_SPEF          = $(CHECK_OUT)/matcher.spef
CHECK_INPUTS            = $(CHECK_PARTITION_SPEF) $(CHECK_TOP_SPEF)
# Ideal clocks before the tree. The estimates leave out the clock nets, so
# drivers without parasitics are only bounded loosely.
CHECK_PROPAGATED        = 0
UNANNOTATED_LIMIT       = 1000
else
CHECK_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION_NAME)/6_final.v
CHECK_TOP_NETLIST       ?= $(BUILD)/$(TOP_NAME)/6_final.v
CHECK_PARTITION_DEF     ?= $(BUILD)/$(PARTITION_NAME)/6_final.def
CHECK_TOP_DEF           ?= $(BUILD)/$(TOP_NAME)/6_final.def
CHECK_PARTITION_SPEF    ?= $(BUILD)/$(PARTITION_NAME)/6_final.spef
CHECK_TOP_SPEF          ?= $(BUILD)/$(TOP_NAME)/6_final.spef
CHECK_INPUTS            =
CHECK_PROPAGATED        = 1
UNANNOTATED_LIMIT       = 0
endif

CHECK_PARTITION_SPEF_SS ?= $(CHECK_PARTITION_SPEF)
CHECK_PARTITION_SPEF_FF ?= $(CHECK_PARTITION_SPEF)
CHECK_PARTITION_SPEF_TT ?= $(CHECK_PARTITION_SPEF)
CHECK_TOP_SPEF_SS       ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_FF       ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_TT       ?= $(CHECK_TOP_SPEF)
CHECK_VIEWS             ?= $(BUILD)/$(PARTITION_NAME)/views
CHECK_PARTITION_LEF     ?= $(CHECK_VIEWS)/match_partition.lef
CHECK_PARTITION_LIB      = $(CHECK_VIEWS)/match_partition_$(1).lib
CHECK_BUMPS             ?= $(BUILD)/$(TOP_NAME)/power_sources.toml

# Settings of every run, then those of one corner: $(call CORNER_ENV,SS)
CHECK_ENV = \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(THREADS) \
  FLOW_DIR=flow/partition \
  PARTITION_MACROS="$(PARTITION_MACROS)" \
  PARTITION_SDC=$(PARTITION_SDC) \
  TOP_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(CHECK_PARTITION_LEF) \
  SHIFT_GROUPS="$(SHIFT_GROUPS)" \
  FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST)

CORNER_ENV = \
  CORNER=$(1) \
  PARTITION_LIB=$(call CHECK_PARTITION_LIB,$(1)) \
  FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(1)) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(1))

CLOCK_ENV = \
  CLOCK_INSERTION_REQUIREMENT=$(CLOCK_INSERTION_REQUIREMENT) \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_PIN_SPREAD_LIMIT=$(CLOCK_PIN_SPREAD_LIMIT) \
  CLOCK_SEGMENT_LIMIT=$(CLOCK_SEGMENT_LIMIT) \
  CLOCK_PARTITION_INSERTION_LIMIT=$(CLOCK_PARTITION_INSERTION_LIMIT) \
  CLOCK_PARTITION_SKEW_LIMIT=$(CLOCK_PARTITION_SKEW_LIMIT)

# Flat parasitics of one corner and the partition pins behind them
CHECK_FLAT   = $(CHECK_OUT)/flat
FLAT_SPEF    = $(CHECK_FLAT)/matcher_$(1).spef
FLAT_PINS    = $(CHECK_FLAT)/matcher_$(1).pins
FLAT_ENV     = FLAT_SPEF=$(call FLAT_SPEF,$(1)) FLAT_BOUNDARY=$(call FLAT_PINS,$(1))
FLAT_SCRIPTS = scripts/flat_design.tcl scripts/spef_stitch.py
STITCH_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(MACRO_LEFS) $(CHECK_PARTITION_LEF)

# Prints the CHECK lines of the logs given, and fails on a CHECK FAIL, on a
# run whose exit status is not 0 and on a run that printed no CHECK line.
define CHECK_VERDICT
status=0; \
for log in $(1); do \
  run=$$(basename $$log .log); \
  code=$$(cat $${log%.log}.status 2>/dev/null || echo missing); \
  grep -h '^CHECK\|^FIGURE' $$log 2>/dev/null; \
  if ! grep -q '^CHECK' $$log 2>/dev/null; then \
    echo "CHECK FAIL $$run no_verdict exit_$$code"; status=1; \
  elif [ "$$code" != 0 ] && ! grep -q '^CHECK FAIL' $$log; then \
    echo "CHECK FAIL $$run ended_in_error exit_$$code"; status=1; \
  fi; \
  grep -q '^CHECK FAIL' $$log 2>/dev/null && status=1; \
done; \
exit $$status
endef

# Runs a check into a log and keeps its exit status beside it
define CHECK_RUN
mkdir -p $(@D)
$(1) > $@ 2>&1; echo $$? > $(@:.log=.status)
endef

.PHONY: flat-timing clock-check shift-ir flat-timing-bad clock-check-bad shift-ir-bad \
        placed-estimates checks-force

.PHONY: flat-annotation-bad flat-shift-bad clock-spread-bad floorplan-final floorplan-final-bad

checks-force:

# ----------------------------------------------------------------------------
# Placed estimates
# ----------------------------------------------------------------------------
placed-estimates: $(CHECKS)/placed/match_partition.spef $(CHECKS)/placed/matcher.spef

$(CHECKS)/placed/match_partition.spef: $(BUILD)/$(PARTITION_NAME)/3_place.def scripts/placed_parasitics.tcl
	mkdir -p $(@D)
	$(CHECK_ENV) $(call CORNER_ENV,SS) CHECK_LEVEL=partition CHECK_PLACED=$(@D) \
	  CHECK_DEF=$(BUILD)/$(PARTITION_NAME)/3_place.def \
	  $(CHECK_ESTIMATE) scripts/placed_parasitics.tcl > $(@D)/match_partition_estimate.log 2>&1

$(CHECKS)/placed/matcher.spef: $(BUILD)/$(TOP_NAME)/3_place.def scripts/placed_parasitics.tcl
	mkdir -p $(@D)
	$(CHECK_ENV) $(call CORNER_ENV,SS) CHECK_LEVEL=top CHECK_PLACED=$(@D) \
	  CHECK_DEF=$(BUILD)/$(TOP_NAME)/3_place.def \
	  $(CHECK_ESTIMATE) scripts/placed_parasitics.tcl > $(@D)/matcher_estimate.log 2>&1

# ----------------------------------------------------------------------------
# Flat parasitics
# ----------------------------------------------------------------------------
# Each net through a partition pin takes in the partition's port net behind
# it, so that one SPEF covers the flat design. The layouts are not made
# prerequisites, which would start their flow, so the recipe compares their
# dates itself. MACRO_LEFS and PLATFORM_DIR are set after this file is read,
# hence the doubled dollars.
define FLAT_CORNER_RULES
$(call FLAT_SPEF,$(1)): $(CHECK_INPUTS) scripts/spef_stitch.py checks-force
	@mkdir -p $$(@D)
	@if [ -s $$@ ] && [ $$@ -nt scripts/spef_stitch.py ] && ! find $(CHECK_TOP_SPEF_$(1)) $(CHECK_PARTITION_SPEF_$(1)) \
	    $(CHECK_TOP_DEF) $(CHECK_PARTITION_DEF) $(CHECK_PARTITION_LEF) -newer $$@ | grep -q .; then \
	  echo "$$@ is up to date"; \
	else \
	  echo "stitching $$@"; \
	  python3 scripts/spef_stitch.py --top-spef $(CHECK_TOP_SPEF_$(1)) --partition-spef $(CHECK_PARTITION_SPEF_$(1)) \
	    --top-def $(CHECK_TOP_DEF) --partition-def $(CHECK_PARTITION_DEF) $$(addprefix --lef ,$$(STITCH_LEFS)) \
	    --out $$@ --boundary $(call FLAT_PINS,$(1)) > $$(@:.spef=.log) 2>&1 || { cat $$(@:.spef=.log); rm -f $$@; exit 1; }; \
	fi

# The port budgets' reference registers, as the top's own session finds
# them, so that the flat checks count from the same clock arrival
$(CHECK_OUT)/references/%_$(1).txt: $(CHECK_INPUTS) scripts/port_references.tcl $(TOP_SDC) checks-force
	@mkdir -p $$(@D)
	$$(CHECK_ENV) $$(call CORNER_ENV,$(1)) SIGNOFF_MODE=$$* CHECK_PROPAGATED=$$(CHECK_PROPAGATED) \
	  PORT_REFERENCES_OUT=$$@ $$(CHECK_TIMER) scripts/port_references.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -20 $$(@:.txt=.log); rm -f $$@; exit 1; }
	@sed 's/^/$$*_$(1) reference: /' $$@

$(CHECK_OUT)/flat_timing/%_$(1).log: $(call FLAT_SPEF,$(1)) $(CHECK_OUT)/references/%_$(1).txt $(FLAT_SCRIPTS) \
                                     scripts/flat_timing.tcl checks-force
	$$(call CHECK_RUN,$$(CHECK_ENV) $$(call CORNER_ENV,$(1)) $$(call FLAT_ENV,$(1)) \
	  SIGNOFF_MODE=$$* CHECK_REPORTS=$$(@D) PORT_REFERENCES=$(CHECK_OUT)/references/$$*_$(1).txt \
	  CHECK_PROPAGATED=$$(CHECK_PROPAGATED) UNANNOTATED_LIMIT=$$(UNANNOTATED_LIMIT) \
	  $$(CHECK_TIMER) scripts/flat_timing.tcl)

$(CHECK_OUT)/clock_check/flat_%_$(1).log: $(call FLAT_SPEF,$(1)) $(CHECK_OUT)/references/%_$(1).txt $(FLAT_SCRIPTS) \
                                           scripts/clock_check.tcl checks-force
	$$(call CHECK_RUN,$$(CHECK_ENV) $$(call CORNER_ENV,$(1)) $$(call FLAT_ENV,$(1)) $$(CLOCK_ENV) \
	  CLOCK_SCOPE=flat SIGNOFF_MODE=$$* CHECK_REPORTS=$$(@D) PORT_REFERENCES=$(CHECK_OUT)/references/$$*_$(1).txt \
	  $$(CHECK_TIMER) scripts/clock_check.tcl)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call FLAT_CORNER_RULES,$(corner))))

# ----------------------------------------------------------------------------
# Flat timing, every mode at SS and FF
# ----------------------------------------------------------------------------
FLAT_RUNS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
              $(CHECK_OUT)/flat_timing/$(mode)_$(corner).log))

flat-timing: $(FLAT_RUNS)
	@$(call CHECK_VERDICT,$(FLAT_RUNS))

# The functional clock at 100 ps, which no path can meet
flat-timing-bad: $(CHECK_OUT)/bad/flat_timing.log
	@$(call EXPECT_FAIL,$<,flat_timing:func:SS:setup)

$(CHECK_OUT)/bad/flat_timing.log: $(call FLAT_SPEF,SS) $(FLAT_SCRIPTS) scripts/flat_timing.tcl \
                                  tests/cases/flat_timing_bad.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) $(call FLAT_ENV,SS) SIGNOFF_MODE=func CHECK_REPORTS=$(@D) \
	  CHECK_PROPAGATED=$(CHECK_PROPAGATED) UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	  CHECK_EDIT=tests/cases/flat_timing_bad.tcl $(CHECK_TIMER) scripts/flat_timing.tcl)

# scan_en held at 1 on the partitions' clock gates, which must leave
# scan flops without a shift hold check and the gates without a scan_en
# path, then scan_en slowed by 5 ns, which must break its bound at the gates
flat-shift-bad: $(CHECK_OUT)/bad/flat_shift.log $(CHECK_OUT)/bad/flat_scan_enable.log
	@$(call EXPECT_FAIL,$<,flat_timing:shift:SS:scan_hold_timed)
	@$(call EXPECT_FAIL,$<,flat_timing:shift:SS:scan_en_gates_timed)
	@$(call EXPECT_FAIL,$(CHECK_OUT)/bad/flat_scan_enable.log,flat_timing:shift:SS:scan_en_gates)
	@grep -q '^CHECK PASS flat_timing:shift:SS:scan_en_gates_timed ' $(CHECK_OUT)/bad/flat_scan_enable.log || \
	  { echo "the slowed scan_en left gates untimed ($(CHECK_OUT)/bad/flat_scan_enable.log)"; exit 1; }

$(CHECK_OUT)/bad/flat_shift.log: $(call FLAT_SPEF,SS) $(CHECK_OUT)/references/shift_SS.txt $(FLAT_SCRIPTS) \
                                 scripts/flat_timing.tcl tests/cases/flat_shift_untimed_bad.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) $(call FLAT_ENV,SS) SIGNOFF_MODE=shift CHECK_REPORTS=$(@D) \
	  PORT_REFERENCES=$(CHECK_OUT)/references/shift_SS.txt \
	  CHECK_PROPAGATED=$(CHECK_PROPAGATED) UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	  CHECK_EDIT=tests/cases/flat_shift_untimed_bad.tcl $(CHECK_TIMER) scripts/flat_timing.tcl)

$(CHECK_OUT)/bad/flat_scan_enable.log: $(call FLAT_SPEF,SS) $(CHECK_OUT)/references/shift_SS.txt $(FLAT_SCRIPTS) \
                                       scripts/flat_timing.tcl tests/cases/flat_scan_enable_bad.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) $(call FLAT_ENV,SS) SIGNOFF_MODE=shift \
	  CHECK_REPORTS=$(@D)/scan_enable PORT_REFERENCES=$(CHECK_OUT)/references/shift_SS.txt \
	  CHECK_PROPAGATED=$(CHECK_PROPAGATED) UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	  CHECK_EDIT=tests/cases/flat_scan_enable_bad.tcl $(CHECK_TIMER) scripts/flat_timing.tcl)

# One boundary net left out of the flat parasitics, which must leave
# exactly one driver unannotated
flat-annotation-bad: $(CHECK_OUT)/bad/flat_annotation.log
	@$(call EXPECT_FAIL,$<,flat_timing:func:SS:parasitics)
	@grep -q '^CHECK FAIL flat_timing:func:SS:parasitics 1_unannotated ' $< || \
	  { echo "not exactly one unannotated driver ($<)"; exit 1; }

$(CHECK_OUT)/bad/flat_annotation.spef: $(call FLAT_SPEF,SS) tests/cases/flat_annotation_bad.tcl
	mkdir -p $(@D)
	tclsh tests/cases/flat_annotation_bad.tcl $< $@

$(CHECK_OUT)/bad/flat_annotation.log: $(CHECK_OUT)/bad/flat_annotation.spef $(FLAT_SCRIPTS) \
                                      scripts/flat_timing.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) SIGNOFF_MODE=func CHECK_REPORTS=$(@D) \
	  FLAT_SPEF=$< FLAT_BOUNDARY=$(call FLAT_PINS,SS) \
	  CHECK_PROPAGATED=$(CHECK_PROPAGATED) UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	  $(CHECK_TIMER) scripts/flat_timing.tcl)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
# The partition's tree is the same in every mode. The top's segment and the
# flat design are judged clock by clock in each mode.
CLOCK_RUNS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/clock_check/partition_func_$(corner).log \
               $(foreach scope,top flat,$(foreach mode,$(CHECK_MODES),\
                 $(CHECK_OUT)/clock_check/$(scope)_$(mode)_$(corner).log)))

clock-check: $(CLOCK_RUNS)
	@$(call CHECK_VERDICT,$(CLOCK_RUNS))

$(CHECK_OUT)/clock_check/partition_%.log: $(CHECK_INPUTS) scripts/clock_check.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,$(lastword $(subst _, ,$*))) $(CLOCK_ENV) \
	  CLOCK_SCOPE=partition SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CHECK_REPORTS=$(@D) \
	  $(CHECK_TIMER) scripts/clock_check.tcl)

$(CHECK_OUT)/clock_check/top_%.log: $(CHECK_INPUTS) scripts/clock_check.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,$(lastword $(subst _, ,$*))) $(CLOCK_ENV) \
	  CLOCK_SCOPE=top SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CHECK_REPORTS=$(@D) \
	  $(CHECK_TIMER) scripts/clock_check.tcl)

# Delay cells before the clock pin of the latest flop, in the partition on
# clk and in the flat design on core_clk, which must stay the latest
CLOCK_BAD_FLAT_ITEM = clock_check:flat:func:SS:core_clk:insertion_$(CLOCK_INSERTION_REQUIREMENT)ps

define DELAYED_IS_LATEST
edited=$$(sed -n 's/^delayed clock pin: //p' $(1)); \
latest=$$(awk '/ $(2) at [0-9]+ sinks/ { found = 1; next } found && /^  latest/ { print $$4; exit }' $(1)); \
echo "delayed $$edited, latest $$latest"; \
test -n "$$edited" && test "$$edited" = "$$latest"
endef

clock-check-bad: $(CHECK_OUT)/bad/clock_check.log $(CHECK_OUT)/bad/clock_check_flat.log
	@$(call EXPECT_FAIL,$<,clock_check:partition:func:SS:clk:skew)
	@$(call DELAYED_IS_LATEST,$<,clk)
	@$(call EXPECT_FAIL,$(CHECK_OUT)/bad/clock_check_flat.log,$(CLOCK_BAD_FLAT_ITEM))
	@$(call DELAYED_IS_LATEST,$(CHECK_OUT)/bad/clock_check_flat.log,core_clk)

$(CHECK_OUT)/bad/clock_check.log: $(CHECK_INPUTS) scripts/clock_check.tcl tests/cases/clock_check_bad.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) $(CLOCK_ENV) CLOCK_SCOPE=partition SIGNOFF_MODE=func \
	  CHECK_REPORTS=$(@D) CHECK_EDIT=tests/cases/clock_check_bad.tcl $(CHECK_TIMER) scripts/clock_check.tcl)

$(CHECK_OUT)/bad/clock_check_flat.log: $(call FLAT_SPEF,SS) $(CHECK_OUT)/references/func_SS.txt $(FLAT_SCRIPTS) \
                                       scripts/clock_check.tcl tests/cases/clock_check_bad.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) $(call FLAT_ENV,SS) $(CLOCK_ENV) \
	  CLOCK_SCOPE=flat SIGNOFF_MODE=func CHECK_REPORTS=$(@D) \
	  PORT_REFERENCES=$(CHECK_OUT)/references/func_SS.txt \
	  CHECK_EDIT=tests/cases/clock_check_bad.tcl $(CHECK_TIMER) scripts/clock_check.tcl)

# In shift, delay cells before partition 1's clock pin at the top, which
# must spread group 2's two pins beyond the limit
clock-spread-bad: $(CHECK_OUT)/bad/clock_spread.log
	@$(call EXPECT_FAIL,$<,clock_check:top:shift:SS:test_clk_2:spread)

$(CHECK_OUT)/bad/clock_spread.log: $(CHECK_INPUTS) scripts/clock_check.tcl tests/cases/clock_spread_bad.tcl checks-force
	$(call CHECK_RUN,$(CHECK_ENV) $(call CORNER_ENV,SS) $(CLOCK_ENV) CLOCK_SCOPE=top SIGNOFF_MODE=shift \
	  CHECK_REPORTS=$(@D) CHECK_EDIT=tests/cases/clock_spread_bad.tcl $(CHECK_TIMER) scripts/clock_check.tcl)

# ----------------------------------------------------------------------------
# Floorplan figures of the routed levels
# ----------------------------------------------------------------------------
# The floorplan check on the final DEFs, with fill cells left out of the
# utilization and the cell counts
FLOORPLAN_OUT  = $(CHECK_OUT)/floorplan
FLOORPLAN_RUNS = $(FLOORPLAN_OUT)/partition.log $(FLOORPLAN_OUT)/top.log

floorplan-final: $(FLOORPLAN_RUNS)
	@$(call CHECK_VERDICT,$(FLOORPLAN_RUNS))

$(FLOORPLAN_OUT)/partition.log: $(CHECK_INPUTS) scripts/check_floorplan.tcl checks-force
	$(call CHECK_RUN,CHECK_LEVEL=partition CHECK_DEF=$(CHECK_PARTITION_DEF) $(FLOORPLAN_CHECK))

$(FLOORPLAN_OUT)/top.log: $(CHECK_INPUTS) scripts/check_floorplan.tcl checks-force
	$(call CHECK_RUN,CHECK_LEVEL=top CHECK_DEF=$(CHECK_TOP_DEF) $(FLOORPLAN_CHECK))

# The final top with an unmirrored partition and a wide channel
floorplan-final-bad: $(CHECK_OUT)/bad/floorplan_top.log
	@$(call EXPECT_FAIL,$<,top:orientation)
	@$(call EXPECT_FAIL,$<,top:channels)

$(CHECK_OUT)/bad/floorplan_top.log: $(CHECK_INPUTS) scripts/check_floorplan.tcl tests/cases/floorplan_bad.tcl checks-force
	$(call CHECK_RUN,CHECK_LEVEL=top CHECK_DEF=$(CHECK_TOP_DEF) CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	  $(FLOORPLAN_CHECK))

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
include scripts/ir.mk

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# A broken input passes only if the run ended in error with the item named
# among its failures: $(call EXPECT_FAIL,log,item)
define EXPECT_FAIL
grep '^CHECK FAIL' $(1) || true; \
code=$$(cat $(basename $(1)).status); \
if [ "$$code" = 0 ]; then echo "the check passed a broken input ($(1))"; exit 1; fi; \
grep -q '^CHECK FAIL $(2) ' $(1) || { echo "$(2) did not fail ($(1))"; exit 1; }
endef
