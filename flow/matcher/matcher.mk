# ============================================================================
# matcher.mk : top-level floorplan, grid, placement and checks
# ============================================================================
#
# Included by the project Makefile after tools/tools.mk.

MATCHER_BUILD   = build/matcher
MATCHER_NETLIST ?= $(MATCHER_BUILD)/1_synth.v
MATCHER_FLOW    = flow/matcher
MATCHER_SCRIPTS = $(MATCHER_FLOW)/libraries.tcl constraints/matcher.sdc $(MATCHER_FLOW)/matcher.mk tools/tools.mk

PARTITION_LEF_VIEW  = build/match_partition/views/match_partition.lef
PARTITION_SLOW_VIEW = build/match_partition/views/match_partition_SS.lib

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# floorplan
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS  = M4-M7
TOP_SPINE_ROWS    = 44
TOP_STRIP_LIMIT   = 12.0
# grid and bumps
TOP_BUMP_PITCH    = 50.0
TOP_PAD_SIZE      = 16.0
# placement
TOP_PLACE_DENSITY = 0.60
TOP_CORNER        = SS

TOP_SETTINGS = \
  TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  TOP_SPINE_ROWS=$(TOP_SPINE_ROWS) TOP_STRIP_LIMIT=$(TOP_STRIP_LIMIT) \
  TOP_BUMP_PITCH=$(TOP_BUMP_PITCH) TOP_PAD_SIZE=$(TOP_PAD_SIZE) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY)

MATCHER_ENV = \
  $(TOP_SETTINGS) \
  PARTITION_LEF=$(PARTITION_LEF_VIEW) \
  PARTITION_LIB=$(PARTITION_SLOW_VIEW) \
  CORNER=$(TOP_CORNER) \
  THREADS=$(THREADS) \
  SIGNOFF_MODE=func \
  MATCHER_NETLIST=$(MATCHER_NETLIST) \
  MATCHER_SDC=constraints/matcher.sdc \
  MATCHER_RESULTS=$(MATCHER_BUILD) \
  MATCHER_REPORTS=$(MATCHER_BUILD)/reports

.PHONY: floorplan-top grid-top place-top picture-top congestion-top check-floorplan check-floorplan-bad early-top

floorplan-top: $(MATCHER_BUILD)/2_floorplan.odb
grid-top:      $(MATCHER_BUILD)/2_power.odb
place-top:     $(MATCHER_BUILD)/3_place.odb
picture-top:   $(MATCHER_BUILD)/reports/3_place.png

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(MATCHER_BUILD)/2_floorplan.odb: $(MATCHER_NETLIST) $(PARTITION_LEF_VIEW) $(PARTITION_SLOW_VIEW) \
                                  $(MATCHER_FLOW)/floorplan.tcl $(MATCHER_SCRIPTS)
	mkdir -p $(MATCHER_BUILD)/logs $(MATCHER_BUILD)/reports
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/floorplan.tcl > $(MATCHER_BUILD)/logs/2_floorplan.log 2>&1

$(MATCHER_BUILD)/2_power.odb: $(MATCHER_BUILD)/2_floorplan.odb $(MATCHER_FLOW)/pdn.tcl $(MATCHER_SCRIPTS)
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/pdn.tcl > $(MATCHER_BUILD)/logs/2_power.log 2>&1
	grep '^bumps' $(MATCHER_BUILD)/logs/2_power.log

$(MATCHER_BUILD)/3_place.odb: $(MATCHER_BUILD)/2_power.odb $(MATCHER_FLOW)/place.tcl $(MATCHER_SCRIPTS)
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/place.tcl > $(MATCHER_BUILD)/logs/3_place.log 2>&1
	cat $(MATCHER_BUILD)/reports/3_place_summary.rpt

# Picture of the placed top
$(MATCHER_BUILD)/reports/3_place.png: $(MATCHER_BUILD)/3_place.odb flow/partition/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_LEFS="$(PARTITION_LEF_VIEW)" \
	PICTURE_DEF=$(MATCHER_BUILD)/3_place.def PICTURE_PNG=$(realpath $(MATCHER_BUILD))/reports/3_place.png \
	$(OPENROAD) flow/partition/picture.tcl > $(MATCHER_BUILD)/logs/picture.log 2>&1

# A trial global route of the placed top, for congestion along the spine
congestion-top: $(MATCHER_BUILD)/3_place.odb $(MATCHER_FLOW)/congestion.tcl
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/congestion.tcl > $(MATCHER_BUILD)/logs/congestion.log 2>&1
	grep 'Total ' -B10 $(MATCHER_BUILD)/logs/congestion.log | grep -v '^\[' || true
	cat $(MATCHER_BUILD)/reports/congestion_summary.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Floorplan and scan targets of both placed levels; the second target feeds
# the check a top whose north row is not mirrored and whose first channel
# is too wide, and passes only if the check fails.
FLOORPLAN_CHECK = $(TOP_SETTINGS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) PARTITION_LEF=$(PARTITION_LEF_VIEW) \
                  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(MATCHER_BUILD)/3_place.odb build/match_partition/3_place.def
	CHECK_LEVEL=partition CHECK_DEF=build/match_partition/3_place.def \
	  $(FLOORPLAN_CHECK) > $(MATCHER_BUILD)/logs/check_floorplan_partition.log 2>&1; \
	  status=$$?; grep '^CHECK' $(MATCHER_BUILD)/logs/check_floorplan_partition.log; test $$status -eq 0
	CHECK_LEVEL=top CHECK_DEF=$(MATCHER_BUILD)/3_place.def \
	  $(FLOORPLAN_CHECK) > $(MATCHER_BUILD)/logs/check_floorplan_top.log 2>&1; \
	  status=$$?; grep '^CHECK' $(MATCHER_BUILD)/logs/check_floorplan_top.log; test $$status -eq 0

check-floorplan-bad: $(MATCHER_BUILD)/3_place.odb
	CHECK_LEVEL=top CHECK_DEF=$(MATCHER_BUILD)/3_place.def CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	  $(FLOORPLAN_CHECK) > $(MATCHER_BUILD)/logs/check_floorplan_bad.log 2>&1; \
	  test $$? -ne 0 || { echo "the floorplan check passed a broken top"; exit 1; }
	grep '^CHECK FAIL' $(MATCHER_BUILD)/logs/check_floorplan_bad.log
	grep -q '^CHECK FAIL top:orientation' $(MATCHER_BUILD)/logs/check_floorplan_bad.log
	grep -q '^CHECK FAIL top:channels' $(MATCHER_BUILD)/logs/check_floorplan_bad.log

# Constraints and taps of the placed top, as CI runs them
early-top: $(MATCHER_BUILD)/3_place.odb build/match_partition/views/match_partition_TT.lib \
           build/match_partition/views/match_partition_FF.lib
	signoff run signoff/matcher.toml --early $(MATCHER_BUILD)/3_place.def
