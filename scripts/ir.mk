# ============================================================================
# ir.mk : static drop of both levels and their sum
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Typical supply, the shift window to the next group's edge and the margin
# on the workload's power. IR_LIMIT is the requirement at every instance.
# The level budgets below split it where the levels add, at a partition's
# landing, because the top's own cells have no partition drop to add.
IR_VDD             = 0.7
IR_WINDOW          = 1250
IR_WORKLOAD_SCALE  = 1.25
IR_LIMIT           = 3.0
IR_PARTITION_LIMIT = 0.8
IR_TOP_LIMIT       = 2.2
IR_TOP_CELL_LIMIT  = 3.0
IR_COLUMNS         = 0 1 2 3
IR_CASES           = shift workload

# Power of each instance in the sustained-rate workload, from the sign-off
# run of each level
IR_PARTITION_WORKLOAD ?= $(BUILD)/signoff/$(PARTITION_NAME)/power/instances.tsv
IR_TOP_WORKLOAD       ?= $(BUILD)/signoff/$(TOP_NAME)/power/instances.tsv

IR_MODE_shift    = shift
IR_MODE_workload = func

# ----------------------------------------------------------------------------
# Level runs and their sum
# ----------------------------------------------------------------------------
# The top's M7 straps give the partition its sources, and the partition's
# power gives each copy its current at the top, so the runs of one case
# follow one another. The sum reads the voltage files of both levels.
IR_OUT        = $(CHECK_OUT)/ir
IR_LEVEL_RUNS = $(IR_OUT)/landing.log $(foreach case,$(IR_CASES),$(IR_OUT)/partition_$(case).log $(IR_OUT)/top_$(case).log)
IR_RUNS       = $(IR_LEVEL_RUNS) $(IR_OUT)/sum.log

IR_ENV = \
  $(CHECK_ENV) $(call CORNER_ENV,TT) \
  IR_VDD=$(IR_VDD) \
  IR_WINDOW=$(IR_WINDOW) \
  IR_WORKLOAD_SCALE=$(IR_WORKLOAD_SCALE) \
  IR_COLUMNS="$(IR_COLUMNS)" \
  UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
  IR_LANDING=$(IR_OUT)/landing.txt \
  IR_SOURCES=$(CHECK_BUMPS)

# Partition run of one case: $(call IR_PARTITION_RUN,case,results folder,settings)
IR_PARTITION_RUN = \
  $(IR_ENV) SIGNOFF_MODE=$(IR_MODE_$(1)) IR_CASE=$(1) IR_LEVEL=partition IR_RESULTS=$(2) \
  IR_DEF=$(CHECK_PARTITION_DEF) IR_SPEF=$(CHECK_PARTITION_SPEF_TT) IR_LIMIT=$(IR_PARTITION_LIMIT) \
  IR_WORKLOAD_POWER=$(IR_PARTITION_WORKLOAD) $(3) $(CHECK_POWER) scripts/shift_ir.tcl

.PHONY: ir ir-maps ir-bad shift-ir shift-ir-bad

ir: $(IR_RUNS)
	@$(call CHECK_VERDICT,$(IR_RUNS))

$(IR_OUT)/landing.log: scripts/shift_ir.tcl checks-force
	$(call CHECK_RUN,$(IR_ENV) IR_LEVEL=landing IR_RESULTS=$(IR_OUT) IR_DEF=$(CHECK_TOP_DEF) \
	  $(CHECK_POWER) scripts/shift_ir.tcl)

$(IR_OUT)/partition_%.log: $(IR_OUT)/landing.log $(CHECK_INPUTS)
	$(call CHECK_RUN,$(call IR_PARTITION_RUN,$*,$(IR_OUT)))

$(IR_OUT)/top_%.log: $(IR_OUT)/partition_%.log $(CHECK_INPUTS)
	$(call CHECK_RUN,$(IR_ENV) SIGNOFF_MODE=$(IR_MODE_$*) IR_CASE=$* IR_LEVEL=top IR_RESULTS=$(IR_OUT) \
	  IR_DEF=$(CHECK_TOP_DEF) IR_SPEF=$(CHECK_TOP_SPEF_TT) IR_LIMIT=$(IR_TOP_LIMIT) \
	  IR_CELL_LIMIT=$(IR_TOP_CELL_LIMIT) IR_PARTITION_POWER=$(IR_OUT)/partition_power_$*.txt \
	  IR_WORKLOAD_POWER=$(IR_TOP_WORKLOAD) $(CHECK_POWER) scripts/shift_ir.tcl)

$(IR_OUT)/sum.log: $(IR_LEVEL_RUNS) scripts/ir_sum.py
	$(call CHECK_RUN,python3 scripts/ir_sum.py --partition $(IR_OUT) --top $(IR_OUT) --cases "$(IR_CASES)" \
	  --groups "$(SHIFT_GROUPS)" --vdd $(IR_VDD) --limit $(IR_LIMIT) --table $(IR_OUT)/sum.tsv)

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------
IR_MAPS = doc/images/ir_partition.png doc/images/ir_top.png

ir-maps: scripts/ir_maps.py
	python3 scripts/ir_maps.py --results $(IR_OUT) --vdd $(IR_VDD) --landing $(IR_OUT)/landing.txt \
	  --partition-def $(CHECK_PARTITION_DEF) --top-def $(CHECK_TOP_DEF) --macro-lefs $(PLATFORM_DIR)/lef \
	  --partition-map $(word 1,$(IR_MAPS)) --top-map $(word 2,$(IR_MAPS))

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# The partition's M5 straps of VDD over its east half taken off M6, on the
# first column's landing: the partition's budget fails. Then a partition
# whose grid misses the M5 to M6 vias over its busiest corner, with every
# level's drop under 3% on its own: the sum fails where group 0 shifts.
# The sum reads the top's voltage files of the last make ir, and must fail
# on a figure, not on a missing file. Last, the top's run on its SPEF with
# one net left out.
IR_BAD = $(CHECK_OUT)/bad

ir-bad: $(IR_BAD)/ir_partition.log $(IR_BAD)/ir_sum.log $(IR_BAD)/ir_top_spef.log
	@$(call EXPECT_FAIL,$(IR_BAD)/ir_partition.log,ir:partition:shift:column_0:VDD)
	@$(call EXPECT_FAIL,$(IR_BAD)/ir_top_spef.log,ir:top:parasitics)
	@$(call EXPECT_FAIL,$(IR_BAD)/ir_sum.log,ir:sum:shift:group_0:VDD)
	@grep -q '^CHECK FAIL ir:sum:shift:group_0:VDD [0-9.]*% ' $(IR_BAD)/ir_sum.log \
	  || { echo "the sum failed without a figure ($(IR_BAD)/ir_sum.log)"; exit 1; }

$(IR_BAD)/ir_partition.log: $(IR_OUT)/landing.log $(CHECK_INPUTS) tests/cases/shift_ir_bad.tcl checks-force
	$(call CHECK_RUN,$(call IR_PARTITION_RUN,shift,$(IR_BAD)/ir_partition,\
	  CHECK_EDIT=tests/cases/shift_ir_bad.tcl IR_COLUMNS=0))

$(IR_BAD)/ir_sum_partition.log: $(IR_OUT)/landing.log $(CHECK_INPUTS) tests/cases/ir_sum_bad.tcl checks-force
	$(call CHECK_RUN,$(call IR_PARTITION_RUN,shift,$(IR_BAD)/ir_sum,CHECK_EDIT=tests/cases/ir_sum_bad.tcl))

$(IR_BAD)/ir_sum.log: $(IR_BAD)/ir_sum_partition.log scripts/ir_sum.py
	$(call CHECK_RUN,python3 scripts/ir_sum.py --partition $(IR_BAD)/ir_sum --top $(IR_OUT) --cases shift \
	  --groups "$(SHIFT_GROUPS)" --vdd $(IR_VDD) --limit $(IR_LIMIT))

# The top's parasitics with one net left out, which must leave a driver
# unannotated
$(IR_BAD)/ir_top.spef: $(CHECK_TOP_SPEF_TT) tests/cases/spef_drop_net.tcl
	mkdir -p $(@D)
	tclsh tests/cases/spef_drop_net.tcl $< $@

$(IR_BAD)/ir_top_spef.log: $(IR_BAD)/ir_top.spef $(IR_OUT)/partition_shift.log checks-force
	$(call CHECK_RUN,$(IR_ENV) SIGNOFF_MODE=shift IR_CASE=shift IR_LEVEL=top IR_RESULTS=$(IR_BAD)/ir_top_spef \
	  IR_DEF=$(CHECK_TOP_DEF) IR_SPEF=$< IR_LIMIT=$(IR_TOP_LIMIT) \
	  IR_CELL_LIMIT=$(IR_TOP_CELL_LIMIT) IR_PARTITION_POWER=$(IR_OUT)/partition_power_shift.txt \
	  IR_WORKLOAD_POWER=$(IR_TOP_WORKLOAD) $(CHECK_POWER) scripts/shift_ir.tcl)

# Former names of the targets
shift-ir: ir
shift-ir-bad: ir-bad
