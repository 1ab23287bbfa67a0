# ============================================================================
# match_partition_lanes8.toml : sign-off configuration of the eight-lane
# derivative's partition (module match_partition, built with MATCHER_LANES8)
# ============================================================================

include = "signoff/match_partition_lanes8.limits.toml"
design  = "designs/match_partition_lanes8.json"

[files]
synth = "build/match_partition_lanes8/1_synth.v"
def   = "build/match_partition_lanes8/6_final.def"
gds   = "build/match_partition_lanes8/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/match_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/match_partition.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/match_partition.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/ram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/ram/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["partition_id"]
reason = "tied to the partition's number in the top and never switches; bounded at two periods"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# 250 ps at the functional ports: 60 ps clock to output at the top's
# register, 110 ps for up to 80 um of wire with a repeater, 80 ps of skew
[[timing.port]]
name      = "bcast_*"
input_ns  = [0.02, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "result_*"
input_ns  = [0.02, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "rst_n"
input_ns  = [0.02, 0.25]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "partition_id*"
input_ns  = [0.02, 0.25]
driver    = "BUFx4_ASAP7_75t_R"

# a fifth of the period on the scan ports
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.02, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# near-square outline at 53% of the placed area: die 157.626 x 160.650 um
[[goal]]
figure = "die_area_um2"
max    = 25800
