# ============================================================================
# settings.mk : partition floorplan, grid and placement settings
# ============================================================================

PARTITION_MACROS      = fakeram7_64x256 fakeram_256x128
DIRECTORY_MACRO       = fakeram7_64x256
LEAF_MACRO            = fakeram_256x128

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core in um, on the 0.27 um row and 0.054 um site grids, and the margin
# to the die edge. The core is 3 um narrower than tall, so that 4 um
# channels between the columns give the top its 2:1 outline.
PARTITION_CORE_WIDTH  = 146.556
PARTITION_CORE_HEIGHT = 149.58
PARTITION_NARROWING   = 3.0
PARTITION_CORE_MARGIN = 2.16
# Channel between the two banks of a facing pair
LEAF_CHANNEL          = 20.0
MACRO_HALO            = 2.0
TAP_CELL              = TAPCELL_ASAP7_75t_R
TAP_DISTANCE          = 25
PIN_HOR_LAYER         = M4
PIN_VER_LAYER         = M5
PIN_TRACKS            = 4
PIN_LENGTH            = 0.3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 straps at half the M6 pitch, so that no rail runs more than 2.7 um
# to a strap at a channel's end (6.0 mV at 5.4 um, against 3.4 allowed)
GRID_PITCH            = 5.4
GRID_M5_PITCH         = 2.7
GRID_M5_WIDTH         = 0.12
GRID_M6_WIDTH         = 0.288
GRID_M6_OFFSET        = 0.513

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TARGET_UTILIZATION    = 0.53
PLACE_DENSITY         = 0.45
# Flops only where a scan twin exists, as in synthesis
DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDFL*
SIGNAL_LAYERS         = M2-M6
CLOCK_LAYERS          = M4-M6
SCAN_CHAINS           = 4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers for the 270 ps insertion budget; skew aimed below the 50 ps
# budget to leave room for routing
CTS_ROOT_BUFFER       = BUFx12f_ASAP7_75t_SL
CTS_BUFFERS           = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW          = 20
CTS_MAX_SLEW          = 60
CTS_CLUSTER_SIZE      = 20
CTS_CLUSTER_DIAMETER  = 30
# Clock gates whose registers span more than this, in um, are split before
# the tree is built; 0 is off
CTS_GATE_SPAN         = 0
HOLD_MARGIN           = 10
# routed repair: only endpoints under this margin are buffered. The flow's
# hold at FF read at most 2.4 ps above sign-off's on the same routed layout
# (make hold-kinds-partition, 2,254 endpoints under 25 ps), and 5 ps more
# covers a layout other than the one measured. The route stage's session,
# with both corners loaded, reads the scan_in port paths about 4 ps better
# than a session of FF alone, so it left 22 of them between 5.8 and 8 ps;
# the next stage repairs hold again at this margin with FF alone.
ROUTED_HOLD_MARGIN    = 8
CTS_SRAM_DETACH       = 0
# scan_en: 1 rebuilds its buffer tree by place before the clock tree
# (flow/partition/enable_tree.tcl), leaf buffers to this many loads, node
# buffers to this many buffers; 0 leaves the design repair's buffering
SCAN_EN_TREE          = 0
SCAN_EN_LEAF_BUFFER   = BUFx4_ASAP7_75t_R
SCAN_EN_LEAF_FANOUT   = 20
SCAN_EN_NODE_BUFFER   = BUFx8_ASAP7_75t_R
SCAN_EN_NODE_FANOUT   = 6
REPAIR_CORNERS        = SS FF

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
FILL_CELLS            = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Passed to every partition stage as its environment
PARTITION_SETTINGS = \
  PARTITION_MACROS DIRECTORY_MACRO LEAF_MACRO \
  PARTITION_CORE_WIDTH PARTITION_CORE_HEIGHT PARTITION_NARROWING PARTITION_CORE_MARGIN LEAF_CHANNEL MACRO_HALO \
  TAP_CELL TAP_DISTANCE PIN_HOR_LAYER PIN_VER_LAYER PIN_TRACKS PIN_LENGTH \
  GRID_PITCH GRID_M5_PITCH GRID_M5_WIDTH GRID_M6_WIDTH GRID_M6_OFFSET \
  TARGET_UTILIZATION PLACE_DENSITY DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_SPAN CTS_SRAM_DETACH \
  SCAN_EN_TREE SCAN_EN_LEAF_BUFFER SCAN_EN_LEAF_FANOUT SCAN_EN_NODE_BUFFER SCAN_EN_NODE_FANOUT HOLD_MARGIN ROUTED_HOLD_MARGIN FILL_CELLS

# The eight-lane derivative's own floorplan and settings
ifeq ($(VARIANT),lanes8)
  include flow/partition/lanes8.mk
  PARTITION_VARIANT_SETTINGS = flow/partition/lanes8.mk
endif
