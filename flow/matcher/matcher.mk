# ============================================================================
# matcher.mk : top-level stages from floorplan to GDS, and checks
# ============================================================================
#
# Included by the project Makefile after tools/tools.mk.

MATCHER_BUILD   = $(BUILD)/$(TOP_NAME)
MATCHER_NETLIST ?= $(MATCHER_BUILD)/1_synth.v
MATCHER_FLOW    = flow/matcher
MATCHER_SCRIPTS = $(MATCHER_FLOW)/libraries.tcl constraints/matcher.sdc $(MATCHER_FLOW)/matcher.mk tools/tools.mk $(LAYOUT_HOOKS)
MATCHER_SCAN    = $(MATCHER_FLOW)/scan.tcl flow/partition/scan.tcl

PARTITION_LEF_VIEW  = $(BUILD)/$(PARTITION_NAME)/views/match_partition.lef
PARTITION_SLOW_VIEW = $(BUILD)/$(PARTITION_NAME)/views/match_partition_SS.lib

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# floorplan
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS  = M4-M7
TOP_SPINE_ROWS    = 44
TOP_STRIP_LIMIT   = 12.0
# rows between the partitions and the north and south die edges, for the
# buffers of the partitions' scan ports
TOP_EDGE_ROWS     = 8
# grid and bumps
TOP_BUMP_PITCH    = 50.0
TOP_PAD_SIZE      = 16.0
# extra M7 straps in the east strip: net and x in um (pdn.tcl)
TOP_EAST_STRAPS   =
# 1 trims the M6 pads of the rails' via stacks (pdn.tcl), which frees M6
# tracks for the spine trunk
TOP_STACK_NARROW_PADS = 1
# placement and scan: four core chains and the fabric chain
TOP_PLACE_DENSITY = 0.55
TOP_CORNER        = SS
TOP_CORE_CHAINS   = 32 33 34 35
TOP_FABRIC_CHAIN  = 36

# clock trunks, SLVT throughout: buffer spacing, and x in the west strip in
# um, inside its rows, which end half a vertical channel short of column 0
TOP_TRUNK_BUFFER         = INVx8_ASAP7_75t_SL
TOP_TRUNK_SPACING        = 100
TOP_TRUNK_FIRST          = BUFx16f_ASAP7_75t_SL
TOP_TRUNK_FORK           = INVx6_ASAP7_75t_SL
# Rows from the spine's centre row to the trunk's. In the centre rows the
# east legs jogged around signal wires on M6 (13 um of M7 detour on one leg,
# partitions 4 to 7 some 16 ps behind 0 to 3, flat insertion 596.4 ps in
# shift at SS). Two rows inside the spine's south edge, where M6 is least
# used, as in the eight-lane build since run 016 (run 021: 560.7 ps).
TOP_TRUNK_ROWS           = -19
TOP_TRUNK_X              = 3.0
TOP_TRUNK_LAYERS         = M6-M7
TOP_TRUNK_WIDTH          =
TOP_THIN_BUFFER          = INVx8_ASAP7_75t_SL
TOP_THIN_SPACING         = 100
TOP_THIN_X               = 1.0 4.4 5.2 6.0
TOP_THIN_LAYERS          = M6-M7
TOP_PIN_BUFFER           = BUFx6f_ASAP7_75t_SL
TOP_TAP_BUFFER           = BUFx12f_ASAP7_75t_SL
TOP_SELECT_BUFFER        = BUFx8_ASAP7_75t_R
# scan_en: 1 rebuilds its buffer tree by place before the clock trunks
# (flow/partition/enable_tree.tcl); 0 leaves the design repair's buffering
TOP_SCAN_EN_TREE         = 0
TOP_SCAN_EN_LEAF_BUFFER  = BUFx4_ASAP7_75t_R
TOP_SCAN_EN_LEAF_FANOUT  = 20
TOP_SCAN_EN_NODE_BUFFER  = BUFx8_ASAP7_75t_R
TOP_SCAN_EN_NODE_FANOUT  = 6
# clock branches: delay chains, their stage delay and aims in ps
TOP_DELAY_BUFFER         = BUFx4_ASAP7_75t_SL
TOP_DELAY_STAGE          = 22
TOP_CHAIN_START          = 6
TOP_FABRIC_CHAIN_START   = 10
TOP_FABRIC_X             = 6.8
TOP_FABRIC_LAG           = 30
TOP_BRANCH_SHARE         = 0.2
# the test trunks aim this far ahead of the core trunk on the global
# routes; at 20 ps group 1's later pin came 8 ps behind the core trunk's
# pins after routing, and its flops 1.2 ps over 595 ps at SS
TOP_TRUNK_ROUTE_LEAD     = 30
# 1 pads the test trunks again on the routed top (trunk_eco.tcl)
TOP_TRUNK_ECO            = 0
TOP_PIN_SLEW             = 25
# aim of the register branches while the partition's view has no tree: a
# tap mux and the partition's planned insertion, in ps
TOP_PLANNED_MUX_DELAY    = 25
TOP_PLANNED_INSERTION    = 260
# leaf trees, in ps and um
TOP_CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_SL
TOP_CTS_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
TOP_CTS_MAX_SKEW         = 20
TOP_CTS_MAX_SLEW         = 50
TOP_CTS_CLUSTER_SIZE     = 20
TOP_CTS_CLUSTER_DIAMETER = 30
# repair after the tree: corners, and setup and hold margins in ps; sign-off
# reads the top's port paths up to about 10 ps slower than the flow
TOP_REPAIR_CORNERS       = SS FF
TOP_SETUP_MARGIN         = 10
TOP_FINAL_SETUP_MARGIN   = 25
TOP_HOLD_MARGIN          = 5
TOP_TEST_HOLD_MARGIN     = 15
TOP_ROUTE_HOLD_MARGIN    = -0.1
# The ECO's margin is the flow's largest hold optimism against sign-off in
# shift at FF, and 5 ps more (make hold-kinds and scripts/hold_compare.py
# on two routed tops): 14.7 ps on all paths but those between the fabric
# branch and the core trunk, which read up to 24.6 ps and take 10 ps more
# hold uncertainty than the constraints' 8 ps
TOP_ECO_HOLD_MARGIN          = 20
TOP_ECO_CROSSING_UNCERTAINTY = 18
# routing: layer and share of its tracks kept back from global routing, and
# the tracks over that capacity that detailed routing may start with. The
# overflow is counted against the capacity left after the share kept back,
# in single tracks on M2 edges that still have free tracks: release 1.1's
# top started with 4 (14 after the repair on global routes) and run 013's
# with 18 (30 after), in the pin column of spine column 3, and both
# routed with no marker. 20 lets such a start through; a crowded spine
# reads hundreds (689 tracks with a quarter kept back on every layer).
TOP_LAYER_ADJUSTMENTS    = M2 0.3 M3 0 M4 0 M5 0.1 M6 0 M7 0.1
TOP_ROUTE_ITERATIONS     = 50
TOP_OVERFLOW_LIMIT       = 20
TOP_FILL_CELLS           = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                           FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
# reports
TOP_REPORT_CORNERS       = SS FF

# The eight-lane derivative's own settings
ifeq ($(VARIANT),lanes8)
  include flow/matcher/lanes8.mk
  MATCHER_SCRIPTS += flow/matcher/lanes8.mk
endif

STAGE_SETTINGS = \
  TOP_EAST_STRAPS TOP_STACK_NARROW_PADS \
  TOP_TRUNK_BUFFER TOP_TRUNK_SPACING TOP_TRUNK_FIRST TOP_TRUNK_FORK TOP_TRUNK_ROWS TOP_TRUNK_X TOP_TRUNK_LAYERS TOP_TRUNK_WIDTH \
  TOP_THIN_BUFFER TOP_THIN_SPACING TOP_THIN_X TOP_THIN_LAYERS TOP_PIN_BUFFER TOP_TAP_BUFFER TOP_SELECT_BUFFER \
  TOP_SCAN_EN_TREE TOP_SCAN_EN_LEAF_BUFFER TOP_SCAN_EN_LEAF_FANOUT TOP_SCAN_EN_NODE_BUFFER TOP_SCAN_EN_NODE_FANOUT \
  TOP_DELAY_BUFFER TOP_DELAY_STAGE TOP_CHAIN_START TOP_FABRIC_CHAIN_START TOP_FABRIC_X TOP_FABRIC_LAG TOP_BRANCH_SHARE \
  TOP_TRUNK_ROUTE_LEAD TOP_PIN_SLEW TOP_PLANNED_MUX_DELAY TOP_PLANNED_INSERTION \
  TOP_CTS_ROOT_BUFFER TOP_CTS_BUFFERS TOP_CTS_MAX_SKEW TOP_CTS_MAX_SLEW TOP_CTS_CLUSTER_SIZE \
  TOP_CTS_CLUSTER_DIAMETER TOP_SETUP_MARGIN TOP_FINAL_SETUP_MARGIN TOP_HOLD_MARGIN TOP_TEST_HOLD_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_CROSSING_UNCERTAINTY \
  TOP_LAYER_ADJUSTMENTS TOP_ROUTE_ITERATIONS TOP_OVERFLOW_LIMIT TOP_FILL_CELLS

TOP_SETTINGS = \
  TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  TOP_SPINE_ROWS=$(TOP_SPINE_ROWS) TOP_STRIP_LIMIT=$(TOP_STRIP_LIMIT) TOP_EDGE_ROWS=$(TOP_EDGE_ROWS) \
  TOP_BUMP_PITCH=$(TOP_BUMP_PITCH) TOP_PAD_SIZE=$(TOP_PAD_SIZE) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  TOP_CORE_CHAINS="$(TOP_CORE_CHAINS)" TOP_FABRIC_CHAIN=$(TOP_FABRIC_CHAIN) \
  $(foreach name,$(STAGE_SETTINGS),$(name)="$($(name))")

MATCHER_ENV = \
  $(TOP_SETTINGS) \
  PARTITION_LEF=$(PARTITION_LEF_VIEW) \
  PARTITION_LIB=$(PARTITION_SLOW_VIEW) \
  CORNER=$(TOP_CORNER) \
  THREADS=$(THREADS) \
  SIGNOFF_MODE=func \
  MATCHER_FLOW=$(MATCHER_FLOW) \
  MATCHER_NETLIST=$(MATCHER_NETLIST) \
  MATCHER_SDC=constraints/matcher.sdc \
  MATCHER_RESULTS=$(MATCHER_BUILD) \
  MATCHER_REPORTS=$(MATCHER_BUILD)/reports \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: floorplan-top grid-top place-top cts-top route-top final-top report-top gds-top picture-top picture-doc \
        congestion-top check-floorplan check-floorplan-bad early-top

floorplan-top: $(MATCHER_BUILD)/2_floorplan.odb
grid-top:      $(MATCHER_BUILD)/2_power.odb
place-top:     $(MATCHER_BUILD)/3_place.odb
cts-top:       $(MATCHER_BUILD)/4_cts.odb
route-top:     $(MATCHER_BUILD)/5_route.odb
final-top:     $(MATCHER_BUILD)/6_final.odb
gds-top:       $(MATCHER_BUILD)/6_final.gds
picture-top:   $(MATCHER_BUILD)/reports/3_place.png $(MATCHER_BUILD)/reports/6_final.png

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(MATCHER_BUILD)/2_floorplan.odb: $(MATCHER_NETLIST) $(PARTITION_LEF_VIEW) $(PARTITION_SLOW_VIEW) \
                                  $(MATCHER_FLOW)/floorplan.tcl $(MATCHER_SCAN) $(MATCHER_SCRIPTS)
	mkdir -p $(MATCHER_BUILD)/logs $(MATCHER_BUILD)/reports
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/floorplan.tcl > $(MATCHER_BUILD)/logs/2_floorplan.log 2>&1

$(MATCHER_BUILD)/2_power.odb: $(MATCHER_BUILD)/2_floorplan.odb $(MATCHER_FLOW)/pdn.tcl $(MATCHER_SCRIPTS)
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/pdn.tcl > $(MATCHER_BUILD)/logs/2_power.log 2>&1
	grep '^bumps' $(MATCHER_BUILD)/logs/2_power.log

$(MATCHER_BUILD)/3_place.odb: $(MATCHER_BUILD)/2_power.odb $(MATCHER_FLOW)/place.tcl $(MATCHER_SCAN) $(MATCHER_SCRIPTS)
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/place.tcl > $(MATCHER_BUILD)/logs/3_place.log 2>&1
	cat $(MATCHER_BUILD)/reports/3_place_summary.rpt

$(MATCHER_BUILD)/4_1_cts.odb: $(MATCHER_BUILD)/3_place.odb $(MATCHER_FLOW)/cts.tcl $(MATCHER_FLOW)/clock_balance.tcl flow/partition/enable_tree.tcl \
                              $(MATCHER_SCRIPTS) $(BUILD)/$(PARTITION_NAME)/views/match_partition_FF.lib
	$(MATCHER_ENV) CORNERS="$(TOP_REPAIR_CORNERS)" $(PNR) $(MATCHER_FLOW)/cts.tcl > $(MATCHER_BUILD)/logs/4_1_cts.log 2>&1
	grep -E '^(balance|test trunk|partition clock|SS|FF)' $(MATCHER_BUILD)/logs/4_1_cts.log

# Hold in shift, then in capture, each in a session of its own
$(MATCHER_BUILD)/4_2_shift_hold.odb: $(MATCHER_BUILD)/4_1_cts.odb $(MATCHER_FLOW)/test_hold.tcl
	$(MATCHER_ENV) CORNERS="$(TOP_REPAIR_CORNERS)" SIGNOFF_MODE=shift HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_shift_hold \
	  $(PNR) $(MATCHER_FLOW)/test_hold.tcl > $(MATCHER_BUILD)/logs/4_2_shift_hold.log 2>&1
	grep -E '^shift' $(MATCHER_BUILD)/logs/4_2_shift_hold.log

$(MATCHER_BUILD)/4_cts.odb: $(MATCHER_BUILD)/4_2_shift_hold.odb $(MATCHER_FLOW)/test_hold.tcl
	$(MATCHER_ENV) CORNERS="$(TOP_REPAIR_CORNERS)" SIGNOFF_MODE=capture HOLD_INPUT=4_2_shift_hold HOLD_OUTPUT=4_cts \
	  $(PNR) $(MATCHER_FLOW)/test_hold.tcl > $(MATCHER_BUILD)/logs/4_3_capture_hold.log 2>&1
	grep -E '^capture' $(MATCHER_BUILD)/logs/4_3_capture_hold.log

$(MATCHER_BUILD)/5_route.odb: $(MATCHER_BUILD)/4_cts.odb $(MATCHER_FLOW)/route.tcl $(MATCHER_FLOW)/spine_congestion.tcl \
                              $(MATCHER_SCRIPTS)
	$(MATCHER_ENV) CORNERS="$(TOP_REPAIR_CORNERS)" $(PNR) $(MATCHER_FLOW)/route.tcl > $(MATCHER_BUILD)/logs/5_route.log 2>&1
	grep '^global route' $(MATCHER_BUILD)/logs/5_route.log
	cat $(MATCHER_BUILD)/reports/5_global_route_spine.rpt $(MATCHER_BUILD)/reports/5_global_route_spine_repaired.rpt

# With TOP_TRUNK_ECO, the test trunks are padded again on the routed top at
# SS (trunk_eco.tcl) ahead of the hold ECO
ifeq ($(TOP_TRUNK_ECO),1)
  TOP_HOLD_ECO_INPUT = 5_1_trunk
else
  TOP_HOLD_ECO_INPUT = 5_route
endif

$(MATCHER_BUILD)/5_1_trunk.odb: $(MATCHER_BUILD)/5_route.odb $(MATCHER_FLOW)/trunk_eco.tcl $(MATCHER_FLOW)/clock_balance.tcl
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/trunk_eco.tcl > $(MATCHER_BUILD)/logs/5_1_trunk.log 2>&1
	grep -E '^(trunk eco|test trunk)' $(MATCHER_BUILD)/logs/5_1_trunk.log

# Hold of the routed top in shift, then in capture, at FF
$(MATCHER_BUILD)/5_2_eco.odb: $(MATCHER_BUILD)/$(TOP_HOLD_ECO_INPUT).odb $(MATCHER_FLOW)/eco.tcl
	$(MATCHER_ENV) CORNER=FF PARTITION_LIB=$(BUILD)/$(PARTITION_NAME)/views/match_partition_FF.lib \
	  SIGNOFF_MODE=shift ECO_INPUT=$(TOP_HOLD_ECO_INPUT) ECO_OUTPUT=5_2_eco \
	  $(PNR) $(MATCHER_FLOW)/eco.tcl > $(MATCHER_BUILD)/logs/5_2_eco.log 2>&1
	grep '^eco' $(MATCHER_BUILD)/logs/5_2_eco.log

$(MATCHER_BUILD)/5_3_eco.odb: $(MATCHER_BUILD)/5_2_eco.odb $(MATCHER_FLOW)/eco.tcl
	$(MATCHER_ENV) CORNER=FF PARTITION_LIB=$(BUILD)/$(PARTITION_NAME)/views/match_partition_FF.lib \
	  SIGNOFF_MODE=capture ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_eco \
	  $(PNR) $(MATCHER_FLOW)/eco.tcl > $(MATCHER_BUILD)/logs/5_3_eco.log 2>&1
	grep '^eco' $(MATCHER_BUILD)/logs/5_3_eco.log

$(MATCHER_BUILD)/6_final.odb: $(MATCHER_BUILD)/5_3_eco.odb $(MATCHER_FLOW)/final.tcl $(MATCHER_SCRIPTS)
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/final.tcl > $(MATCHER_BUILD)/logs/6_final.log 2>&1
	grep '^final' $(MATCHER_BUILD)/logs/6_final.log

$(MATCHER_BUILD)/6_final.def $(MATCHER_BUILD)/6_final.v $(MATCHER_BUILD)/6_final.spef: $(MATCHER_BUILD)/6_final.odb

# GDS of the routed top with the cells' layouts and the routed partition's;
# the kit's SRAMs inside the partition have none and stay empty cells
$(MATCHER_BUILD)/6_final.gds: $(MATCHER_BUILD)/6_final.odb $(BUILD)/$(PARTITION_NAME)/6_final.gds scripts/gds_merge.py
	$(GDS_MERGE) --def $(MATCHER_BUILD)/6_final.def \
	  $(foreach lef,$(CELL_LEFS) $(PARTITION_LEF_VIEW),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(BUILD)/$(PARTITION_NAME)/6_final.gds,--gds $(gds)) \
	  --allow-empty 'fakeram*' --out $@ > $(MATCHER_BUILD)/logs/6_gds.log 2>&1 \
	  || { cat $(MATCHER_BUILD)/logs/6_gds.log; exit 1; }
	tail -1 $(MATCHER_BUILD)/logs/6_gds.log

# Insertion, skew and slack of a stage, one session a corner (REPORT_STAGE
# 4_cts or 6_final, REPORT_MODE func, shift or capture)
REPORT_STAGE ?= 6_final
REPORT_MODE  ?= func
report-top: $(MATCHER_BUILD)/$(REPORT_STAGE).odb $(MATCHER_FLOW)/report.tcl
	for corner in $(TOP_REPORT_CORNERS); do \
	  $(MATCHER_ENV) CORNER=$$corner SIGNOFF_MODE=$(REPORT_MODE) REPORT_STAGE=$(REPORT_STAGE) \
	  PARTITION_LIB=$(subst _$(TOP_CORNER).lib,_$$corner.lib,$(PARTITION_SLOW_VIEW)) \
	  $(PNR) $(MATCHER_FLOW)/report.tcl > $(MATCHER_BUILD)/logs/report_$(REPORT_STAGE)_$(REPORT_MODE)_$$corner.log 2>&1 \
	  || exit 1; \
	  cat $(MATCHER_BUILD)/reports/$(REPORT_STAGE)_$(REPORT_MODE)_$$corner.rpt; \
	done

# Pictures of the placed and routed top
$(MATCHER_BUILD)/reports/%.png: $(MATCHER_BUILD)/%.odb flow/partition/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_LEFS="$(PARTITION_LEF_VIEW)" \
	PICTURE_DEF=$(MATCHER_BUILD)/$*.def PICTURE_PNG=$(realpath $(MATCHER_BUILD))/reports/$*.png \
	$(OPENROAD) flow/partition/picture.tcl > $(MATCHER_BUILD)/logs/picture_$*.log 2>&1

# Small picture of the routed partition for the README. Its palette is cut
# to 64 colours, because the routes make a full-colour image of this size
# about 330 kB.
# The routed top's picture for the README is cut the same way.
PICTURE_DOC     = doc/images/$(PARTITION_NAME)_routed.png
PICTURE_DOC_TOP = doc/images/$(TOP_NAME)_routed.png

picture-doc: $(PICTURE_DOC) $(PICTURE_DOC_TOP)

$(PICTURE_DOC_TOP): $(MATCHER_BUILD)/6_final.odb flow/partition/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_WIDTH=900 \
	PICTURE_LEFS="$(PARTITION_LEF_VIEW)" PICTURE_DEF=$(MATCHER_BUILD)/6_final.def \
	PICTURE_PNG=$(realpath $(MATCHER_BUILD))/reports/6_final_doc.png \
	$(OPENROAD) flow/partition/picture.tcl > $(MATCHER_BUILD)/logs/picture_doc.log 2>&1
	$(SHRINK_PICTURE) $(MATCHER_BUILD)/reports/6_final_doc.png -colors 64 -strip $@
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; \
	  test $$size -lt 153600 || { echo "$@ is 150 kB or more"; exit 1; }

$(PICTURE_DOC): $(BUILD)/$(PARTITION_NAME)/6_final.odb flow/partition/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_WIDTH=500 \
	PICTURE_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$(BUILD)/$(PARTITION_NAME)/6_final.def \
	PICTURE_PNG=$(realpath $(BUILD)/$(PARTITION_NAME))/reports/6_final_doc.png \
	$(OPENROAD) flow/partition/picture.tcl > $(BUILD)/$(PARTITION_NAME)/logs/picture_doc.log 2>&1
	$(SHRINK_PICTURE) $(BUILD)/$(PARTITION_NAME)/reports/6_final_doc.png -colors 64 -strip $@
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; \
	  test $$size -lt 153600 || { echo "$@ is 150 kB or more"; exit 1; }

# A trial global route of the placed top, for congestion along the spine
congestion-top: $(MATCHER_BUILD)/3_place.odb $(MATCHER_FLOW)/congestion.tcl
	$(MATCHER_ENV) $(PNR) $(MATCHER_FLOW)/congestion.tcl > $(MATCHER_BUILD)/logs/congestion.log 2>&1
	grep 'Total ' -B10 $(MATCHER_BUILD)/logs/congestion.log | grep -v '^\[' || true
	cat $(MATCHER_BUILD)/reports/congestion_summary.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The top's abstract and one timing view a corner, each in a session of its
# own from the constraints without port drivers.
TOP_VIEWS = $(MATCHER_BUILD)/views
HANDOFF   = $(BUILD)/handoff$(LEVEL_SUFFIX)

.PHONY: views-top handoff handoff-files handoff-sdc handoff-sdc-bad

views-top: $(TOP_VIEWS)/matcher.lef $(TOP_VIEWS)/matcher_SS.lib $(TOP_VIEWS)/matcher_TT.lib \
           $(TOP_VIEWS)/matcher_FF.lib

$(TOP_VIEWS)/matcher.lef: $(MATCHER_BUILD)/6_final.odb $(MATCHER_FLOW)/views.tcl
	$(MATCHER_ENV) MATCHER_VIEWS=1 WRITE_LEF=1 $(PNR) $(MATCHER_FLOW)/views.tcl > $(MATCHER_BUILD)/logs/views_lef.log 2>&1

$(TOP_VIEWS)/matcher_%.lib: $(MATCHER_BUILD)/6_final.odb $(MATCHER_FLOW)/views.tcl
	$(MATCHER_ENV) CORNER=$* PARTITION_LIB=$(BUILD)/$(PARTITION_NAME)/views/match_partition_$*.lib \
	  MATCHER_VIEWS=1 WRITE_LEF=0 $(PNR) $(MATCHER_FLOW)/views.tcl > $(MATCHER_BUILD)/logs/views_$*.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# handoff brings the layouts and views of both levels up to date, then
# handoff-files fills build/handoff from them without looking at their
# dates: the SDC of each mode, the copies and the manifest.
HANDOFF_MODES   = func shift capture
HANDOFF_CORNERS = SS TT FF
HANDOFF_JOBS   ?= 2
HANDOFF_LEVELS  = match_partition matcher
HANDOFF_SDCS    = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                    $(HANDOFF)/$(level)/$(level)_$(mode).sdc))

# Hand-off file, the build file that it copies, and the make target and log
# of the run that wrote that file
HANDOFF_COPIES = \
  match_partition/match_partition.gds      $(BUILD)/$(PARTITION_NAME)/6_final.gds                gds         $(BUILD)/$(PARTITION_NAME)/logs/6_gds.log \
  match_partition/match_partition_synth.v  $(BUILD)/$(PARTITION_NAME)/1_synth.v                  synth       $(BUILD)/$(PARTITION_NAME)/logs/1_synth.log \
  match_partition/match_partition.v        $(BUILD)/$(PARTITION_NAME)/6_final.v                  final       $(BUILD)/$(PARTITION_NAME)/logs/6_final.log \
  match_partition/match_partition.spef     $(BUILD)/$(PARTITION_NAME)/6_final.spef               final       $(BUILD)/$(PARTITION_NAME)/logs/6_final.log \
  match_partition/match_partition.lef      $(BUILD)/$(PARTITION_NAME)/views/match_partition.lef  views       $(BUILD)/$(PARTITION_NAME)/logs/views_lef.log \
  $(foreach corner,$(HANDOFF_CORNERS),match_partition/match_partition_$(corner).lib \
    $(BUILD)/$(PARTITION_NAME)/views/match_partition_$(corner).lib views $(BUILD)/$(PARTITION_NAME)/logs/views_$(corner).log) \
  matcher/matcher.gds                      $(MATCHER_BUILD)/6_final.gds                     gds-top     $(MATCHER_BUILD)/logs/6_gds.log \
  matcher/matcher_synth.v                  $(MATCHER_BUILD)/1_synth.v                       synth-top   $(MATCHER_BUILD)/logs/1_synth.log \
  matcher/matcher.v                        $(MATCHER_BUILD)/6_final.v                       final-top   $(MATCHER_BUILD)/logs/6_final.log \
  matcher/matcher.spef                     $(MATCHER_BUILD)/6_final.spef                    final-top   $(MATCHER_BUILD)/logs/6_final.log \
  matcher/matcher.lef                      $(TOP_VIEWS)/matcher.lef                         views-top   $(MATCHER_BUILD)/logs/views_lef.log \
  $(foreach corner,$(HANDOFF_CORNERS),matcher/matcher_$(corner).lib \
    $(TOP_VIEWS)/matcher_$(corner).lib views-top $(MATCHER_BUILD)/logs/views_$(corner).log)

HANDOFF_SDC_ENTRIES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  --entry $(level)/$(level)_$(mode).sdc constraints/$(level).sdc handoff-files $(HANDOFF)/logs/$(level)_$(mode)_load.log))

# The platform has one set of extraction rules, so each level has one SPEF,
# which sign-off and the views read at every corner.
HANDOFF_SPEF_NOTE = one extraction, read at SS, TT and FF alike

handoff: gds views gds-top views-top
	$(MAKE) --no-print-directory handoff-files

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/match_partition $(HANDOFF)/matcher $(HANDOFF)/logs
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc
	set -e; entries=; set -- $(HANDOFF_COPIES); \
	while [ $$# -gt 0 ]; do \
	  cp $$2 $(HANDOFF)/$$1; \
	  entries="$$entries --entry $$1 $$2 $$3 $$4"; \
	  shift 4; \
	done; \
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	  --note match_partition/match_partition.spef "$(HANDOFF_SPEF_NOTE)" \
	  --note matcher/matcher.spef "$(HANDOFF_SPEF_NOTE)" \
	  $$entries $(HANDOFF_SDC_ENTRIES)
	ls -l $(HANDOFF)/match_partition $(HANDOFF)/matcher

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# One SDC a level and mode, written from the project's constraints on the
# routed netlist and then read back alone, in sessions of their own. Each
# session holds the three corners, about 2.2 GB.
handoff-sdc: $(HANDOFF_SDCS)

HANDOFF_SDC_ENV = THREADS=$(THREADS) CORNER=SS CORNERS="$(HANDOFF_CORNERS)"

HANDOFF_PARTITION_ENV = \
  $(HANDOFF_SDC_ENV) \
  FLOW_DIR=flow/partition \
  PARTITION_MACROS="$(PARTITION_MACROS)" \
  HANDOFF_NETLIST=$(BUILD)/$(PARTITION_NAME)/6_final.v \
  HANDOFF_SPEF=$(BUILD)/$(PARTITION_NAME)/6_final.spef

HANDOFF_TOP_ENV = \
  $(HANDOFF_SDC_ENV) \
  PARTITION_LEF=$(PARTITION_LEF_VIEW) \
  PARTITION_LIB=$(PARTITION_SLOW_VIEW) \
  HANDOFF_NETLIST=$(MATCHER_BUILD)/6_final.v \
  HANDOFF_SPEF=$(MATCHER_BUILD)/6_final.spef

# Writes the SDC, then reads it back: $(call HANDOFF_SDC_RUN,environment,level,mode)
define HANDOFF_SDC_RUN
mkdir -p $(@D) $(HANDOFF)/logs
for step in write load; do \
  log=$(HANDOFF)/logs/$(2)_$(3)_$$step.log; \
  $(1) HANDOFF_LEVEL=$(2) SIGNOFF_MODE=$(3) HANDOFF_STEP=$$step HANDOFF_SDC=$@ \
    HANDOFF_SOURCE_SDC=constraints/$(2).sdc HANDOFF_FIGURES=$(HANDOFF)/logs/$(2)_$(3).figures \
    $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$log 2>&1; \
  status=$$?; \
  grep '^CHECK FAIL' $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $$log || grep -q '^CHECK FAIL' $$log; then \
    echo "$(2) $(3): SDC $$step failed, exit $$status ($$log)"; rm -f $@; exit 1; \
  fi; \
done
echo "$(2) $(3): SDC read back, $$(grep -c '^CHECK PASS' $(HANDOFF)/logs/$(2)_$(3)_load.log) figures equal"
endef

$(HANDOFF)/match_partition/match_partition_%.sdc: scripts/handoff_sdc.tcl constraints/match_partition.sdc
	@$(call HANDOFF_SDC_RUN,$(HANDOFF_PARTITION_ENV),match_partition,$*)

$(HANDOFF)/matcher/matcher_%.sdc: scripts/handoff_sdc.tcl constraints/matcher.sdc
	@$(call HANDOFF_SDC_RUN,$(HANDOFF_TOP_ENV),matcher,$*)

# The partition's capture SDC read against the figures of its shift SDC,
# which must fail
handoff-sdc-bad: $(HANDOFF)/match_partition/match_partition_capture.sdc \
                 $(HANDOFF)/match_partition/match_partition_shift.sdc
	$(HANDOFF_PARTITION_ENV) HANDOFF_LEVEL=match_partition SIGNOFF_MODE=capture HANDOFF_STEP=load \
	  HANDOFF_SDC=$(HANDOFF)/match_partition/match_partition_capture.sdc \
	  HANDOFF_FIGURES=$(HANDOFF)/logs/match_partition_shift.figures \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF)/logs/bad.log 2>&1; \
	  status=$$?; grep '^CHECK FAIL' $(HANDOFF)/logs/bad.log; \
	  test $$status -ne 0 && grep -q '^CHECK FAIL' $(HANDOFF)/logs/bad.log \
	  || { echo "the read-back check passed a capture SDC against shift figures"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Floorplan and scan targets of both placed levels; the second target feeds
# the check a top whose north row is not mirrored and whose first channel
# is too wide, and passes only if the check fails.
FLOORPLAN_CHECK = $(TOP_SETTINGS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) PARTITION_LEF=$(PARTITION_LEF_VIEW) \
                  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(MATCHER_BUILD)/3_place.odb $(BUILD)/$(PARTITION_NAME)/3_place.def
	CHECK_LEVEL=partition CHECK_DEF=$(BUILD)/$(PARTITION_NAME)/3_place.def \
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
early-top: $(MATCHER_BUILD)/3_place.odb $(BUILD)/$(PARTITION_NAME)/views/match_partition_TT.lib \
           $(BUILD)/$(PARTITION_NAME)/views/match_partition_FF.lib
	signoff run signoff/$(TOP_NAME).toml --early $(MATCHER_BUILD)/3_place.def

# ----------------------------------------------------------------------------
# Hold by kind
# ----------------------------------------------------------------------------
# Shift hold at FF on the flow's extraction, before and after the ECO stage,
# with the ECO's new cells traced to the endpoints that they delay
HOLD_KINDS_ENV = $(MATCHER_ENV) HOLD_LEVEL=matcher CORNER=FF PARTITION_LIB=$(BUILD)/$(PARTITION_NAME)/views/match_partition_FF.lib \
                 SIGNOFF_MODE=shift HOLD_LIMIT=25 HOLD_REPORTS=$(MATCHER_BUILD)/reports

.PHONY: hold-kinds
hold-kinds: $(MATCHER_BUILD)/5_2_eco.odb scripts/hold_kinds.tcl
	$(HOLD_KINDS_ENV) HOLD_STAGE=5_route $(PNR) scripts/hold_kinds.tcl > $(MATCHER_BUILD)/logs/hold_kinds_5_route.log 2>&1
	$(HOLD_KINDS_ENV) HOLD_STAGE=5_2_eco HOLD_NAMES_IN=$(MATCHER_BUILD)/reports/instances.5_route.txt \
	  $(PNR) scripts/hold_kinds.tcl > $(MATCHER_BUILD)/logs/hold_kinds_5_2_eco.log 2>&1
	grep -A7 '^hold ' $(MATCHER_BUILD)/logs/hold_kinds_5_route.log $(MATCHER_BUILD)/logs/hold_kinds_5_2_eco.log
	grep '^new cells' $(MATCHER_BUILD)/logs/hold_kinds_5_2_eco.log
