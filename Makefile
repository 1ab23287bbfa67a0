# ============================================================================
# Makefile : matcher builds from RTL to the placed partition
# ============================================================================
#
# Each stage leaves a file in build/, so make restarts from the stage whose
# inputs changed. Tool commands come from tools/tools.mk.

include flow/variant.mk
include tools/tools.mk
include flow/partition/settings.mk
include flow/matcher/matcher.mk
include tests/shift.mk
include tests/coverage.mk
include tests/test_modes.mk
include tests/beats.mk
include tests/directed.mk
include scripts/checks.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR              = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR              = $(PLATFORM_DIR)/lef

PARTITION            = $(BUILD)/$(PARTITION_NAME)
TOP                  = $(BUILD)/$(TOP_NAME)
FLOW                 = flow/partition

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
PARTITION_RTL = \
  rtl/matcher_pkg.sv \
  rtl/sync_cell.sv \
  rtl/directory_ram.sv \
  rtl/leaf_ram.sv \
  rtl/event_buffer.sv \
  rtl/table_writer.sv \
  rtl/descent.sv \
  rtl/cluster_queue.sv \
  rtl/bank_scheduler.sv \
  rtl/predicate_lane.sv \
  rtl/dedup_cam.sv \
  rtl/result_packer.sv \
  rtl/match_stage.sv \
  rtl/match_partition.sv

TOP_RTL = \
  rtl/matcher_pkg.sv \
  rtl/sync_cell.sv \
  rtl/reset_sync.sv \
  rtl/clock_mux.sv \
  rtl/clock_reset.sv \
  rtl/ahb_slave.sv \
  rtl/table_loader.sv \
  rtl/event_ingress.sv \
  rtl/broadcast_pipe.sv \
  rtl/merge_node.sv \
  rtl/match_dedup.sv \
  rtl/match_partition.sv \
  rtl/matcher.sv

PARTITION_SDC  = constraints/match_partition.sdc
TOP_SDC        = constraints/matcher.sdc
MACRO_MODELS   = $(foreach macro,$(PARTITION_MACROS),rtl/ram/$(macro).sv)
MACRO_LIBS     = $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS     = $(foreach macro,$(PARTITION_MACROS),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# Stage environments
# ----------------------------------------------------------------------------
PARTITION_SYNTH_ENV = \
  SIGNOFF_MODE=func \
  SYNTH_TOP=match_partition \
  SYNTH_RTL="$(PARTITION_RTL)" \
  SYNTH_SDC=$(PARTITION_SDC) \
  SYNTH_RESET=rst_n \
  SYNTH_DEFINES="$(RTL_DEFINES)" \
  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
  SYNTH_THREADS=$(THREADS)

PARTITION_ENV = \
  $(foreach name,$(PARTITION_SETTINGS),$(name)="$($(name))") \
  FLOW_DIR=$(FLOW) \
  BUILD_DIR=$(PARTITION) \
  PARTITION_SDC=$(PARTITION_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)

PARTITION_FLOW = $(FLOW)/setup.tcl $(FLOW)/settings.mk $(PARTITION_VARIANT_SETTINGS) $(PARTITION_SDC) tools/tools.mk \
                 $(LAYOUT_HOOKS)

# Partition views for the top, once they exist
VIEWS          = $(PARTITION)/views
VIEW_STAGE    ?= 6_final
PARTITION_VIEW = $(wildcard $(VIEWS)/match_partition_SS.lib)

.PHONY: lint-partition synth synth-units floorplan place cts route final gds picture-partition views check-partition \
        equiv-partition ci-partition synth-top synth-top-units clean-partition

synth:             $(PARTITION)/1_synth.v
floorplan:         $(PARTITION)/2_floorplan.odb
place:             $(PARTITION)/3_place.odb
cts:               $(PARTITION)/4_cts.odb
route:             $(PARTITION)/5_route.odb
final:             $(PARTITION)/6_final.odb
gds:               $(PARTITION)/6_final.gds
picture-partition: $(PARTITION)/reports/3_place.png $(PARTITION)/reports/6_final.png
views:             $(VIEWS)/match_partition.lef $(VIEWS)/match_partition_SS.lib $(VIEWS)/match_partition_TT.lib \
                   $(VIEWS)/match_partition_FF.lib
synth-top:         $(TOP)/1_synth.v

ci-partition: synth floorplan place check-partition equiv-partition

# ----------------------------------------------------------------------------
# Partition: lint and synthesis
# ----------------------------------------------------------------------------
lint-partition:
	$(SYNTH_LINT) --top match_partition $(MACRO_MODELS) $(PARTITION_RTL)

$(PARTITION)/1_synth.v: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(PARTITION)/logs $(PARTITION)/reports
	$(PARTITION_SYNTH_ENV) SYNTH_OUT=$(PARTITION)/synth \
	$(SYNTHESIZE) > $(PARTITION)/logs/1_synth.log 2>&1
	cp $(PARTITION)/synth/1_synth.v $@
	cp $(PARTITION)/synth/synth_*.rpt $(PARTITION)/reports/

# Cells by unit, from a build that keeps every module (reports only)
synth-units: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl
	mkdir -p $(PARTITION)/logs $(PARTITION)/reports
	$(PARTITION_SYNTH_ENV) SYNTH_OUT=$(PARTITION)/synth_units SYNTH_KEEP_HIERARCHY=1 \
	$(SYNTHESIZE) > $(PARTITION)/logs/synth_units.log 2>&1
	cp $(PARTITION)/synth_units/synth_units.rpt $(PARTITION)/reports/synth_units_kept.rpt

# ----------------------------------------------------------------------------
# Partition: floorplan, grid and placement
# ----------------------------------------------------------------------------
$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/grid.tcl \
                              $(FLOW)/scan.tcl $(PARTITION_FLOW)
	$(PARTITION_ENV) NETLIST=$(PARTITION)/1_synth.v SIGNOFF_MODE=func \
	$(PNR) $(FLOW)/floorplan.tcl > $(PARTITION)/logs/2_floorplan.log 2>&1

$(PARTITION)/3_place.odb: $(PARTITION)/2_floorplan.odb $(FLOW)/place.tcl $(FLOW)/scan.tcl $(PARTITION_FLOW)
	mkdir -p $(PARTITION)/reports
	$(PARTITION_ENV) SIGNOFF_MODE=func \
	$(PNR) $(FLOW)/place.tcl > $(PARTITION)/logs/3_place.log 2>&1
	cat $(PARTITION)/reports/3_place_summary.rpt

$(PARTITION)/4_cts.odb: $(PARTITION)/3_place.odb $(FLOW)/cts.tcl $(FLOW)/enable_tree.tcl $(PARTITION_FLOW)
	$(PARTITION_ENV) CORNERS="$(REPAIR_CORNERS)" SIGNOFF_MODE=func \
	$(PNR) $(FLOW)/cts.tcl > $(PARTITION)/logs/4_cts.log 2>&1
	cat $(PARTITION)/reports/4_cts_summary.rpt

$(PARTITION)/5_route.odb: $(PARTITION)/4_cts.odb $(FLOW)/route.tcl $(PARTITION_FLOW)
	$(PARTITION_ENV) CORNERS="$(REPAIR_CORNERS)" SIGNOFF_MODE=func \
	$(PNR) $(FLOW)/route.tcl > $(PARTITION)/logs/5_route.log 2>&1
	cat $(PARTITION)/reports/5_route_summary.rpt

# the detailed route before its repair, written by the same stage
$(PARTITION)/5_2_detail.odb: $(PARTITION)/5_route.odb ;

# hold repair of the routed partition with FF alone loaded
$(PARTITION)/5_3_hold.odb: $(PARTITION)/5_route.odb $(FLOW)/hold_eco.tcl $(PARTITION_FLOW)
	$(PARTITION_ENV) CORNER=FF CORNERS= SIGNOFF_MODE=func \
	$(PNR) $(FLOW)/hold_eco.tcl > $(PARTITION)/logs/5_3_hold.log 2>&1
	cat $(PARTITION)/reports/5_3_hold_summary.rpt

$(PARTITION)/6_final.odb: $(PARTITION)/5_3_hold.odb $(FLOW)/final.tcl $(PARTITION_FLOW)
	$(PARTITION_ENV) CORNER=SS SIGNOFF_MODE=func \
	$(PNR) $(FLOW)/final.tcl > $(PARTITION)/logs/6_final.log 2>&1
	$(PARTITION_ENV) CORNER=FF SIGNOFF_MODE=func FINAL_REPORT_ONLY=1 \
	$(PNR) $(FLOW)/final.tcl > $(PARTITION)/logs/6_final_FF.log 2>&1
	cat $(PARTITION)/reports/6_final_summary_SS.rpt $(PARTITION)/reports/6_final_summary_FF.rpt

# GDS of the routed partition, streamed by KLayout with the cells' layouts;
# the kit's SRAMs have none and stay empty cells
GDS_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CELL_LEFS       = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS        = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE       = $(GDS_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb scripts/gds_merge.py
	$(GDS_MERGE) --def $(PARTITION)/6_final.def \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty 'fakeram*' --out $@ > $(PARTITION)/logs/6_gds.log 2>&1 || { cat $(PARTITION)/logs/6_gds.log; exit 1; }
	tail -1 $(PARTITION)/logs/6_gds.log

# Pictures of the placed and routed partition
$(PARTITION)/reports/%.png: $(PARTITION)/%.odb $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PARTITION_ENV) \
	PICTURE_LEFS="$(MACRO_LEFS)" \
	PICTURE_DEF=$(PARTITION)/$*.def PICTURE_PNG=$(realpath $(PARTITION))/reports/$*.png \
	$(OPENROAD) $(FLOW)/picture.tcl > $(PARTITION)/logs/picture_$*.log 2>&1

# ----------------------------------------------------------------------------
# Partition: views for the top
# ----------------------------------------------------------------------------
# One session per corner, from the constraints without port drivers
$(VIEWS)/match_partition.lef: $(PARTITION)/$(VIEW_STAGE).odb $(FLOW)/views.tcl scripts/lef_pin_notch.py $(PARTITION_FLOW)
	mkdir -p $(VIEWS)
	$(PARTITION_ENV) VIEW_STAGE=$(VIEW_STAGE) CORNER=SS PARTITION_VIEWS=1 SIGNOFF_MODE=func WRITE_LEF=1 \
	$(PNR) $(FLOW)/views.tcl > $(PARTITION)/logs/views_lef.log 2>&1
	python3 scripts/lef_pin_notch.py --clearance M4=0.072 --clearance M5=0.072 \
	  --def $(PARTITION)/$(VIEW_STAGE).def --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef \
	  --cut-layer V4 --cut-reach 0.1 \
	  $(VIEWS)/match_partition_abstract.lef $@

$(VIEWS)/match_partition_%.lib: $(PARTITION)/$(VIEW_STAGE).odb $(FLOW)/views.tcl $(PARTITION_FLOW)
	mkdir -p $(VIEWS)
	$(PARTITION_ENV) VIEW_STAGE=$(VIEW_STAGE) CORNER=$* PARTITION_VIEWS=1 SIGNOFF_MODE=func WRITE_LEF=0 \
	$(PNR) $(FLOW)/views.tcl > $(PARTITION)/logs/views_$*.log 2>&1

# ----------------------------------------------------------------------------
# Partition: hold by kind
# ----------------------------------------------------------------------------
# Func hold at FF on the flow's extraction, before and after the routed
# repair, with the repair's new cells traced to the endpoints that they
# delay, and the routed stage in the test modes beside sign-off's
HOLD_KINDS_PARTITION_ENV = $(PARTITION_ENV) HOLD_LEVEL=match_partition CORNER=FF HOLD_LIMIT=25 \
                           HOLD_REPORTS=$(PARTITION)/reports

.PHONY: hold-kinds-partition
hold-kinds-partition: scripts/hold_kinds.tcl | $(PARTITION)/5_2_detail.odb $(PARTITION)/5_3_hold.odb
	$(HOLD_KINDS_PARTITION_ENV) SIGNOFF_MODE=func HOLD_STAGE=5_2_detail \
	  $(PNR) scripts/hold_kinds.tcl > $(PARTITION)/logs/hold_kinds_5_2_detail.log 2>&1
	for mode in func shift capture; do \
	  $(HOLD_KINDS_PARTITION_ENV) SIGNOFF_MODE=$$mode HOLD_STAGE=5_3_hold \
	    HOLD_NAMES_IN=$(PARTITION)/reports/instances.5_2_detail.txt \
	    $(PNR) scripts/hold_kinds.tcl > $(PARTITION)/logs/hold_kinds_5_3_hold_$$mode.log 2>&1 || exit 1; \
	done
	grep -A10 '^hold ' $(PARTITION)/logs/hold_kinds_5_2_detail.log $(PARTITION)/logs/hold_kinds_5_3_hold_*.log
	grep '^new cells' $(PARTITION)/logs/hold_kinds_5_3_hold_func.log

# ----------------------------------------------------------------------------
# Partition: checks
# ----------------------------------------------------------------------------
# Constraints in every mode, macros and supplies on the placed database
check-partition: $(PARTITION)/3_place.odb $(FLOW)/check.tcl
	for mode in func shift capture; do \
	  $(PARTITION_ENV) SIGNOFF_MODE=$$mode CHECK_STAGE=3_place \
	  $(PNR) $(FLOW)/check.tcl > $(PARTITION)/logs/check_$$mode.log 2>&1; \
	  status=$$?; \
	  grep '^CHECK' $(PARTITION)/logs/check_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The placed netlist against the RTL, with scan_en held low. The proof runs
# in the resolved build folder, with its inputs one level down.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
               $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIBS)
comma     := ,
space     := $(subst x,,x x)

equiv-partition: $(PARTITION)/6_final.odb $(EQUIV_JOB)
	set -e; \
	folder=$$(realpath $(PARTITION)); \
	rm -rf $$folder/equiv; \
	mkdir -p $$folder/equiv/in; \
	$(call EQUIV_REFERENCE,$$folder/equiv/in/reference.v,match_partition,$(MACRO_LIBS)) \
	  $(PARTITION_RTL) > $(PARTITION)/logs/equiv_reference.log 2>&1; \
	cp $(PARTITION)/6_final_equiv.v $$folder/equiv/in/netlist.v; \
	cp -r $(PARTITION)/synth/hints $$folder/equiv/in/hints; \
	sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]|" $(EQUIV_JOB) \
	  > $$folder/equiv/job.yaml; \
	cd $$folder/equiv; \
	status=0; \
	$(EQUIV) job.yaml > $$folder/logs/equiv.log 2>&1 || status=$$?; \
	tail -1 $$folder/logs/equiv.log; \
	exit $$status

clean-partition:
	rm -rf $(PARTITION)

# ----------------------------------------------------------------------------
# Top: synthesis with the partition as a black box
# ----------------------------------------------------------------------------
# The partition comes in by its slow view once that exists.
TOP_SYNTH_ENV = \
  SIGNOFF_MODE=func \
  SYNTH_TOP=matcher \
  SYNTH_RTL="$(TOP_RTL)" \
  SYNTH_SDC=$(TOP_SDC) \
  SYNTH_RESET="core_rst_n fabric_rst_n" \
  SYNTH_BLACKBOX=match_partition \
  SYNTH_DEFINES="$(RTL_DEFINES)" \
  SYNTH_ASYNC_CLEAR=1 \
  SYNTH_MACRO_LIBS="$(PARTITION_VIEW)" \
  SYNTH_THREADS=$(THREADS)

$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(PARTITION_VIEW)
	mkdir -p $(TOP)/logs
	$(TOP_SYNTH_ENV) SYNTH_OUT=$(TOP)/synth \
	$(SYNTHESIZE) > $(TOP)/logs/1_synth.log 2>&1
	cp $(TOP)/synth/1_synth.v $@

# Cells by unit of the top, as for the partition
synth-top-units: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(TOP)/logs
	$(TOP_SYNTH_ENV) SYNTH_OUT=$(TOP)/synth_units SYNTH_KEEP_HIERARCHY=1 \
	$(SYNTHESIZE) > $(TOP)/logs/synth_units.log 2>&1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function checks of both levels with the lock check and mutants on the top,
# both levels from RTL to GDS with the partition's equivalence proof, the
# floorplan check, the early sign-off of both placed levels, the shift and
# four-state runs on the final netlists, coverage, the directed tests, and
# the failing case of each own check that has one here. The eight-lane
# derivative gets the same function, early and directed runs. Flat timing,
# the clock check and shift IR run in make signoff, since their runs are
# long and some items are listed misses.
SIGNOFF_OUT       = $(BUILD)/signoff
FUNCTION_CHECKS  ?= lock,design,bench,mutants
PARTITION_FUNCTION_CHECKS ?= lock,design,bench
CONSTRAINT_CHECKS ?= placement,exceptions,constrained,sdc

.PHONY: ci function-top function-partition function-lanes8 lock-check early-partition signoff \
        constraints-partition constraints-top

ci: function-top function-partition ci-partition gds views early-partition \
    gds-top check-floorplan check-floorplan-bad early-top \
    shift-partition shift-top xprop shift-bad xprop-bad test-modes-bad \
    coverage-check coverage-check-bad clock-check-bad release-verdict-bad \
    directed function-lanes8

# The eight-lane derivative's function checks: the bench at both levels,
# mutants at the top, the early runs of both placed levels, and the
# directed tests
function-lanes8:
	$(MAKE) --no-print-directory VARIANT=lanes8 function-top function-partition return-beats \
	  early-partition early-top directed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, a whole sign-off run of each,
# then the project's own checks on the routed design and the hand-off
# files. Three streams run side by side: the sign-off runs, then the drop
# check, which reads their power, and the hand-off, whose manifest names
# the runs that read each file; the timing checks, one OpenROAD session at
# a time (up to 9 GB each); and the simulations and the floorplan check.
# Every step runs and leaves its log and exit status in RELEASE_CHECKS; the
# run ends with one verdict over both levels and every own check (PASS,
# OPEN where all that failed is a row of signoff/pending, FAIL otherwise).
# Sign-off compares each run with the committed runs/signoff.csv; make
# signoff-record renews that file, after a change that moves the figures.
# For the eight-lane derivative (VARIANT = lanes8) the project's coverage
# script, which reads the four-lane design files, is left out, and
# sign-off's own coverage check judges the derivative's RTL.
SIGNOFF_JOBS     ?= 6
RELEASE_CHECKS    = $(SIGNOFF_OUT)/release_checks
TIMING_CHECKS     = flat-timing clock-check
FUNCTION_STREAM   = shift-partition shift-top xprop $(if $(VARIANT),,coverage-check) floorplan-final
RELEASE_EXPECT    = ir handoff-files $(TIMING_CHECKS) $(FUNCTION_STREAM)

# Runs a make target into the release folder and keeps its exit status
define RELEASE_STEP
{ $(MAKE) --no-print-directory -j 1 $(1) > $(RELEASE_CHECKS)/$(1).log 2>&1; \
  echo $$? > $(RELEASE_CHECKS)/$(1).status; }; \
grep -h '^CHECK FAIL' $(RELEASE_CHECKS)/$(1).log || true; \
echo "$(1): exit $$(cat $(RELEASE_CHECKS)/$(1).status)"
endef

.PHONY: signoff signoff-streams signoff-levels timing-stream function-stream release-verdict \
        signoff-record release-lanes8 release-verdict-bad

signoff: gds views gds-top views-top
	rm -rf $(RELEASE_CHECKS)
	mkdir -p $(RELEASE_CHECKS)
	-$(MAKE) --no-print-directory -k -j 3 signoff-streams
	$(MAKE) --no-print-directory release-verdict

signoff-streams: signoff-levels timing-stream function-stream

signoff-levels:
	-signoff run signoff/$(PARTITION_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(PARTITION_NAME)
	-signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_NAME)
	$(call RELEASE_STEP,ir)
	$(call RELEASE_STEP,handoff-files)

timing-stream:
	for check in $(TIMING_CHECKS); do \
	  $(call RELEASE_STEP,$$check); \
	done

function-stream:
	for check in $(FUNCTION_STREAM); do \
	  $(call RELEASE_STEP,$$check); \
	done

release-verdict:
	python3 scripts/release_verdict.py --pending signoff/pending \
	  --report $(SIGNOFF_OUT)/$(PARTITION_NAME)/report.json --report $(SIGNOFF_OUT)/$(TOP_NAME)/report.json \
	  --checks $(RELEASE_CHECKS) --expect $(RELEASE_EXPECT)

# Renews runs/signoff.csv from runs of the levels in RECORD_LEVELS: whole
# runs, or with RECORD_CHECKS only those checks, whose figures alone are
# then renewed. The checks that give the recorded figures are the default.
# The top's power counts each partition with the power of the partition's
# whole run that passed; beside an --only run of the partition it counts
# the top's own cells alone (8.70 mW against 181.79 mW), so with
# RECORD_CHECKS the top's power is left out and keeps its recorded figure,
# which only whole runs renew.
RECORD_LEVELS     ?= $(PARTITION_NAME) $(TOP_NAME)
RECORD_CHECKS     ?= bench,size,placement,routing,power,slack,constrained,exceptions
RECORD_ONLY_PARTITION = $(if $(RECORD_CHECKS),--only $(RECORD_CHECKS))
RECORD_ONLY_TOP       = $(if $(RECORD_CHECKS),--only $(subst power$(comma),,$(RECORD_CHECKS)))
comma := ,
signoff-record: gds views gds-top views-top
	for level in $(RECORD_LEVELS); do \
	  case $$level in \
	    match_partition*) only="$(RECORD_ONLY_PARTITION)" ;; \
	    matcher*) only="$(RECORD_ONLY_TOP)" ;; \
	  esac; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record $$only --out $(SIGNOFF_OUT)/$$level || exit 1; \
	done

# The derivative's release run: a clean clone of RELEASE_COMMIT beside this
# checkout, so that the lock check compares it with the same locked files,
# built from an empty folder by make signoff, which ends in the verdict line
RELEASE_COMMIT ?= HEAD
RELEASE_CLONE  ?= $(abspath $(CURDIR)/..)/matcher-release-lanes8
release-lanes8:
	test ! -e $(RELEASE_CLONE) || rm -rf $(RELEASE_CLONE)
	git clone -q --no-local $(CURDIR) $(RELEASE_CLONE)
	git -C $(RELEASE_CLONE) checkout -q --detach $$(git rev-parse $(RELEASE_COMMIT))
	git -C $(RELEASE_CLONE) log -1 --format='release run of %h: %s'
	$(MAKE) -C $(RELEASE_CLONE) --no-print-directory VARIANT=lanes8 THREADS=$(THREADS) signoff

# The verdict on made-up inputs: a listed miss gives OPEN, and an own
# check that fails on an item that no pending row names gives FAIL
VERDICT_BAD = $(BUILD)/checks/verdict_bad
release-verdict-bad:
	rm -rf $(VERDICT_BAD)
	mkdir -p $(VERDICT_BAD)/level $(VERDICT_BAD)/checks
	printf '{"verdict": "PASS"}\n' > $(VERDICT_BAD)/level/report.json
	printf 'CHECK FAIL clock_check:partition:func:SS:clk:insertion_185ps 193.7ps <=185ps\n' > $(VERDICT_BAD)/checks/clock-check.log
	echo 2 > $(VERDICT_BAD)/checks/clock-check.status
	python3 scripts/release_verdict.py --pending signoff/pending --report $(VERDICT_BAD)/level/report.json \
	  --checks $(VERDICT_BAD)/checks | tee $(VERDICT_BAD)/listed.txt
	grep -q '^RELEASE OPEN' $(VERDICT_BAD)/listed.txt
	printf 'CHECK PASS flat_timing:func:SS:hold 13.0ps >=0ps\nCHECK FAIL flat_timing:func:SS:setup -3.0ps >=0ps\n' \
	  > $(VERDICT_BAD)/checks/flat-timing.log
	echo 2 > $(VERDICT_BAD)/checks/flat-timing.status
	status=0; python3 scripts/release_verdict.py --pending signoff/pending --report $(VERDICT_BAD)/level/report.json \
	  --checks $(VERDICT_BAD)/checks > $(VERDICT_BAD)/unlisted.txt || status=$$?; \
	cat $(VERDICT_BAD)/unlisted.txt; \
	if [ $$status -eq 0 ]; then echo "release verdict passed an unlisted failure"; exit 1; fi
	grep -q '^RELEASE FAIL' $(VERDICT_BAD)/unlisted.txt
	echo "release-verdict-bad: FAIL as expected"

function-top:
	signoff run signoff/$(TOP_NAME).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_$(TOP_NAME)

function-partition:
	signoff run signoff/$(PARTITION_NAME).toml --only $(PARTITION_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_$(PARTITION_NAME)

# The lock check of both levels alone
lock-check:
	signoff run signoff/$(TOP_NAME).toml --only lock --out $(SIGNOFF_OUT)/lock_$(TOP_NAME)
	signoff run signoff/$(PARTITION_NAME).toml --only lock --out $(SIGNOFF_OUT)/lock_$(PARTITION_NAME)

# The checks of an early run, on the routed levels
constraints-partition: gds views
	signoff run signoff/$(PARTITION_NAME).toml --only $(CONSTRAINT_CHECKS) --out $(SIGNOFF_OUT)/constraints_$(PARTITION_NAME)

constraints-top: gds-top views
	signoff run signoff/$(TOP_NAME).toml --only $(CONSTRAINT_CHECKS) --out $(SIGNOFF_OUT)/constraints_$(TOP_NAME)

early-partition: $(PARTITION)/3_place.odb
	signoff run signoff/$(PARTITION_NAME).toml --early $(PARTITION)/3_place.def
