# ============================================================================
# matcher.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/matcher.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/matcher/1_synth.v"
def   = "build/matcher/6_final.def"
gds   = "build/matcher/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/matcher.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/matcher.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/matcher.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/ram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/ram/fakeram_256x128.sv"]

[[macro]]
name = "match_partition"
lef  = "build/match_partition/views/match_partition.lef"
gds  = "build/match_partition/6_final.gds"
lib  = { slow = "build/match_partition/views/match_partition_SS.lib", typical = "build/match_partition/views/match_partition_TT.lib", fast = "build/match_partition/views/match_partition_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "match_partition/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low and leaves the partitions' scan_in pins tied, which the layout joins to the top's scan_in ports"

# ----------------------------------------------------------------------------
# Port drivers, loads and test-mode budgets
# ----------------------------------------------------------------------------
# the tester window of the interface specification in shift and capture:
# inputs change 1.0 to 2.0 ns after the edge, outputs strobed 1.0 ns before
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [1.0, 2.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = "event_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "match_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name    = "h*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name    = "scan_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite burst, protection and lock signals, which the interface specification (section 2.1) lists as ignored, and htrans[0], which tells SEQ from NONSEQ and BUSY from IDLE: the slave answers SEQ and NONSEQ alike and BUSY like IDLE"

# ----------------------------------------------------------------------------
# Directed tests
# ----------------------------------------------------------------------------
# Core resets against table writes, the latency case with clusters of one to
# four words, and the rate with 32 matched subscribers (make directed)
[[extra_bench]]
top   = "directed_tb"
files = ["tests/directed/directed_tb.sv"]
plusargs = ["+seed=7"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.command_request", "u_ahb_slave.snapshot_request", "u_table_loader.command_sent", "u_table_loader.command_started",
          "u_table_loader.command_taken", "u_table_loader.core_running", "u_table_loader.snapshot_ack"]
reason = "command and snapshot handshakes between the fabric and core clocks, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_clock_reset.u_fabric_reset_sync.first_stage", "u_clock_reset.u_fabric_reset_sync.second_stage"]
reason = "asynchronous fabric reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.first_stage", "u_clock_reset.u_core_reset_sync.second_stage"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
to     = ["u_clock_reset.u_both_reset_sync.first_stage", "u_clock_reset.u_both_reset_sync.second_stage"]
reason = "both reset pins low together, combined before the core-domain synchronizer that releases it"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.stage_words", "u_ahb_slave.command_table", "u_ahb_slave.command_address"]
reason = "staging and command fields held still from command_request until command_taken returns; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_ahb_slave.command_all", "u_ahb_slave.command_target"]
reason = "the partition mask is decoded from the held command fields every cycle, but read only behind the synchronized request, while the fields stay still until command_taken returns"

[[crossing]]
scheme = "qualified"
from   = ["u_table_loader.snapshot_events", "u_table_loader.snapshot_malformed", "u_table_loader.snapshot_overflow"]
reason = "counter snapshots held from capture until the next request; the fabric copies them only behind the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "beyond the synchronizers a reset pin reaches the flops only through the test-mode bypass mux, whose consensus term passes the pin where it equals the synchronized reset; with test_mode low the mux gives the synchronized reset"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "in test modes the reset pins bypass the synchronizers and the tester drives them in its window against test_clk_0, like every other input"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
reason = "scan inputs are read only while scan_en is high, in shift; in func every scan flop takes its functional input"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bumps of the plan: feed points on the M9 straps under each 16 um pad,
# 13 x 6 bumps on a 50 um pitch. The sources below are generated by
# flow/matcher/pdn.tcl (make grid-top, build/matcher/power_sources.toml)
# and copied here; they follow the die outline and the bump pitch.
[power]
sources.VDD = [
  ["M9", 18.000, 31.000],
  ["M9", 18.000, 35.000],
  ["M9", 18.000, 39.000],
  ["M9", 18.000, 43.000],
  ["M9", 26.000, 31.000],
  ["M9", 26.000, 35.000],
  ["M9", 26.000, 39.000],
  ["M9", 26.000, 43.000],
  ["M9", 122.000, 31.000],
  ["M9", 122.000, 35.000],
  ["M9", 122.000, 39.000],
  ["M9", 122.000, 43.000],
  ["M9", 130.000, 31.000],
  ["M9", 130.000, 35.000],
  ["M9", 130.000, 39.000],
  ["M9", 130.000, 43.000],
  ["M9", 218.000, 31.000],
  ["M9", 218.000, 35.000],
  ["M9", 218.000, 39.000],
  ["M9", 218.000, 43.000],
  ["M9", 226.000, 31.000],
  ["M9", 226.000, 35.000],
  ["M9", 226.000, 39.000],
  ["M9", 226.000, 43.000],
  ["M9", 322.000, 31.000],
  ["M9", 322.000, 35.000],
  ["M9", 322.000, 39.000],
  ["M9", 322.000, 43.000],
  ["M9", 330.000, 31.000],
  ["M9", 330.000, 35.000],
  ["M9", 330.000, 39.000],
  ["M9", 330.000, 43.000],
  ["M9", 418.000, 31.000],
  ["M9", 418.000, 35.000],
  ["M9", 418.000, 39.000],
  ["M9", 418.000, 43.000],
  ["M9", 426.000, 31.000],
  ["M9", 426.000, 35.000],
  ["M9", 426.000, 39.000],
  ["M9", 426.000, 43.000],
  ["M9", 522.000, 31.000],
  ["M9", 522.000, 35.000],
  ["M9", 522.000, 39.000],
  ["M9", 522.000, 43.000],
  ["M9", 530.000, 31.000],
  ["M9", 530.000, 35.000],
  ["M9", 530.000, 39.000],
  ["M9", 530.000, 43.000],
  ["M9", 618.000, 31.000],
  ["M9", 618.000, 35.000],
  ["M9", 618.000, 39.000],
  ["M9", 618.000, 43.000],
  ["M9", 626.000, 31.000],
  ["M9", 626.000, 35.000],
  ["M9", 626.000, 39.000],
  ["M9", 626.000, 43.000],
  ["M9", 66.000, 81.000],
  ["M9", 66.000, 85.000],
  ["M9", 66.000, 89.000],
  ["M9", 66.000, 93.000],
  ["M9", 74.000, 81.000],
  ["M9", 74.000, 85.000],
  ["M9", 74.000, 89.000],
  ["M9", 74.000, 93.000],
  ["M9", 82.000, 81.000],
  ["M9", 82.000, 85.000],
  ["M9", 82.000, 89.000],
  ["M9", 82.000, 93.000],
  ["M9", 170.000, 81.000],
  ["M9", 170.000, 85.000],
  ["M9", 170.000, 89.000],
  ["M9", 170.000, 93.000],
  ["M9", 178.000, 81.000],
  ["M9", 178.000, 85.000],
  ["M9", 178.000, 89.000],
  ["M9", 178.000, 93.000],
  ["M9", 266.000, 81.000],
  ["M9", 266.000, 85.000],
  ["M9", 266.000, 89.000],
  ["M9", 266.000, 93.000],
  ["M9", 274.000, 81.000],
  ["M9", 274.000, 85.000],
  ["M9", 274.000, 89.000],
  ["M9", 274.000, 93.000],
  ["M9", 282.000, 81.000],
  ["M9", 282.000, 85.000],
  ["M9", 282.000, 89.000],
  ["M9", 282.000, 93.000],
  ["M9", 370.000, 81.000],
  ["M9", 370.000, 85.000],
  ["M9", 370.000, 89.000],
  ["M9", 370.000, 93.000],
  ["M9", 378.000, 81.000],
  ["M9", 378.000, 85.000],
  ["M9", 378.000, 89.000],
  ["M9", 378.000, 93.000],
  ["M9", 466.000, 81.000],
  ["M9", 466.000, 85.000],
  ["M9", 466.000, 89.000],
  ["M9", 466.000, 93.000],
  ["M9", 474.000, 81.000],
  ["M9", 474.000, 85.000],
  ["M9", 474.000, 89.000],
  ["M9", 474.000, 93.000],
  ["M9", 482.000, 81.000],
  ["M9", 482.000, 85.000],
  ["M9", 482.000, 89.000],
  ["M9", 482.000, 93.000],
  ["M9", 570.000, 81.000],
  ["M9", 570.000, 85.000],
  ["M9", 570.000, 89.000],
  ["M9", 570.000, 93.000],
  ["M9", 578.000, 81.000],
  ["M9", 578.000, 85.000],
  ["M9", 578.000, 89.000],
  ["M9", 578.000, 93.000],
  ["M9", 18.000, 131.000],
  ["M9", 18.000, 135.000],
  ["M9", 18.000, 139.000],
  ["M9", 18.000, 143.000],
  ["M9", 26.000, 131.000],
  ["M9", 26.000, 135.000],
  ["M9", 26.000, 139.000],
  ["M9", 26.000, 143.000],
  ["M9", 122.000, 131.000],
  ["M9", 122.000, 135.000],
  ["M9", 122.000, 139.000],
  ["M9", 122.000, 143.000],
  ["M9", 130.000, 131.000],
  ["M9", 130.000, 135.000],
  ["M9", 130.000, 139.000],
  ["M9", 130.000, 143.000],
  ["M9", 218.000, 131.000],
  ["M9", 218.000, 135.000],
  ["M9", 218.000, 139.000],
  ["M9", 218.000, 143.000],
  ["M9", 226.000, 131.000],
  ["M9", 226.000, 135.000],
  ["M9", 226.000, 139.000],
  ["M9", 226.000, 143.000],
  ["M9", 322.000, 131.000],
  ["M9", 322.000, 135.000],
  ["M9", 322.000, 139.000],
  ["M9", 322.000, 143.000],
  ["M9", 330.000, 131.000],
  ["M9", 330.000, 135.000],
  ["M9", 330.000, 139.000],
  ["M9", 330.000, 143.000],
  ["M9", 418.000, 131.000],
  ["M9", 418.000, 135.000],
  ["M9", 418.000, 139.000],
  ["M9", 418.000, 143.000],
  ["M9", 426.000, 131.000],
  ["M9", 426.000, 135.000],
  ["M9", 426.000, 139.000],
  ["M9", 426.000, 143.000],
  ["M9", 522.000, 131.000],
  ["M9", 522.000, 135.000],
  ["M9", 522.000, 139.000],
  ["M9", 522.000, 143.000],
  ["M9", 530.000, 131.000],
  ["M9", 530.000, 135.000],
  ["M9", 530.000, 139.000],
  ["M9", 530.000, 143.000],
  ["M9", 618.000, 131.000],
  ["M9", 618.000, 135.000],
  ["M9", 618.000, 139.000],
  ["M9", 618.000, 143.000],
  ["M9", 626.000, 131.000],
  ["M9", 626.000, 135.000],
  ["M9", 626.000, 139.000],
  ["M9", 626.000, 143.000],
  ["M9", 66.000, 181.000],
  ["M9", 66.000, 185.000],
  ["M9", 66.000, 189.000],
  ["M9", 66.000, 193.000],
  ["M9", 74.000, 181.000],
  ["M9", 74.000, 185.000],
  ["M9", 74.000, 189.000],
  ["M9", 74.000, 193.000],
  ["M9", 82.000, 181.000],
  ["M9", 82.000, 185.000],
  ["M9", 82.000, 189.000],
  ["M9", 82.000, 193.000],
  ["M9", 170.000, 181.000],
  ["M9", 170.000, 185.000],
  ["M9", 170.000, 189.000],
  ["M9", 170.000, 193.000],
  ["M9", 178.000, 181.000],
  ["M9", 178.000, 185.000],
  ["M9", 178.000, 189.000],
  ["M9", 178.000, 193.000],
  ["M9", 266.000, 181.000],
  ["M9", 266.000, 185.000],
  ["M9", 266.000, 189.000],
  ["M9", 266.000, 193.000],
  ["M9", 274.000, 181.000],
  ["M9", 274.000, 185.000],
  ["M9", 274.000, 189.000],
  ["M9", 274.000, 193.000],
  ["M9", 282.000, 181.000],
  ["M9", 282.000, 185.000],
  ["M9", 282.000, 189.000],
  ["M9", 282.000, 193.000],
  ["M9", 370.000, 181.000],
  ["M9", 370.000, 185.000],
  ["M9", 370.000, 189.000],
  ["M9", 370.000, 193.000],
  ["M9", 378.000, 181.000],
  ["M9", 378.000, 185.000],
  ["M9", 378.000, 189.000],
  ["M9", 378.000, 193.000],
  ["M9", 466.000, 181.000],
  ["M9", 466.000, 185.000],
  ["M9", 466.000, 189.000],
  ["M9", 466.000, 193.000],
  ["M9", 474.000, 181.000],
  ["M9", 474.000, 185.000],
  ["M9", 474.000, 189.000],
  ["M9", 474.000, 193.000],
  ["M9", 482.000, 181.000],
  ["M9", 482.000, 185.000],
  ["M9", 482.000, 189.000],
  ["M9", 482.000, 193.000],
  ["M9", 570.000, 181.000],
  ["M9", 570.000, 185.000],
  ["M9", 570.000, 189.000],
  ["M9", 570.000, 193.000],
  ["M9", 578.000, 181.000],
  ["M9", 578.000, 185.000],
  ["M9", 578.000, 189.000],
  ["M9", 578.000, 193.000],
  ["M9", 18.000, 231.000],
  ["M9", 18.000, 235.000],
  ["M9", 18.000, 239.000],
  ["M9", 18.000, 243.000],
  ["M9", 26.000, 231.000],
  ["M9", 26.000, 235.000],
  ["M9", 26.000, 239.000],
  ["M9", 26.000, 243.000],
  ["M9", 122.000, 231.000],
  ["M9", 122.000, 235.000],
  ["M9", 122.000, 239.000],
  ["M9", 122.000, 243.000],
  ["M9", 130.000, 231.000],
  ["M9", 130.000, 235.000],
  ["M9", 130.000, 239.000],
  ["M9", 130.000, 243.000],
  ["M9", 218.000, 231.000],
  ["M9", 218.000, 235.000],
  ["M9", 218.000, 239.000],
  ["M9", 218.000, 243.000],
  ["M9", 226.000, 231.000],
  ["M9", 226.000, 235.000],
  ["M9", 226.000, 239.000],
  ["M9", 226.000, 243.000],
  ["M9", 322.000, 231.000],
  ["M9", 322.000, 235.000],
  ["M9", 322.000, 239.000],
  ["M9", 322.000, 243.000],
  ["M9", 330.000, 231.000],
  ["M9", 330.000, 235.000],
  ["M9", 330.000, 239.000],
  ["M9", 330.000, 243.000],
  ["M9", 418.000, 231.000],
  ["M9", 418.000, 235.000],
  ["M9", 418.000, 239.000],
  ["M9", 418.000, 243.000],
  ["M9", 426.000, 231.000],
  ["M9", 426.000, 235.000],
  ["M9", 426.000, 239.000],
  ["M9", 426.000, 243.000],
  ["M9", 522.000, 231.000],
  ["M9", 522.000, 235.000],
  ["M9", 522.000, 239.000],
  ["M9", 522.000, 243.000],
  ["M9", 530.000, 231.000],
  ["M9", 530.000, 235.000],
  ["M9", 530.000, 239.000],
  ["M9", 530.000, 243.000],
  ["M9", 618.000, 231.000],
  ["M9", 618.000, 235.000],
  ["M9", 618.000, 239.000],
  ["M9", 618.000, 243.000],
  ["M9", 626.000, 231.000],
  ["M9", 626.000, 235.000],
  ["M9", 626.000, 239.000],
  ["M9", 626.000, 243.000],
  ["M9", 66.000, 281.000],
  ["M9", 66.000, 285.000],
  ["M9", 66.000, 289.000],
  ["M9", 66.000, 293.000],
  ["M9", 74.000, 281.000],
  ["M9", 74.000, 285.000],
  ["M9", 74.000, 289.000],
  ["M9", 74.000, 293.000],
  ["M9", 82.000, 281.000],
  ["M9", 82.000, 285.000],
  ["M9", 82.000, 289.000],
  ["M9", 82.000, 293.000],
  ["M9", 170.000, 281.000],
  ["M9", 170.000, 285.000],
  ["M9", 170.000, 289.000],
  ["M9", 170.000, 293.000],
  ["M9", 178.000, 281.000],
  ["M9", 178.000, 285.000],
  ["M9", 178.000, 289.000],
  ["M9", 178.000, 293.000],
  ["M9", 266.000, 281.000],
  ["M9", 266.000, 285.000],
  ["M9", 266.000, 289.000],
  ["M9", 266.000, 293.000],
  ["M9", 274.000, 281.000],
  ["M9", 274.000, 285.000],
  ["M9", 274.000, 289.000],
  ["M9", 274.000, 293.000],
  ["M9", 282.000, 281.000],
  ["M9", 282.000, 285.000],
  ["M9", 282.000, 289.000],
  ["M9", 282.000, 293.000],
  ["M9", 370.000, 281.000],
  ["M9", 370.000, 285.000],
  ["M9", 370.000, 289.000],
  ["M9", 370.000, 293.000],
  ["M9", 378.000, 281.000],
  ["M9", 378.000, 285.000],
  ["M9", 378.000, 289.000],
  ["M9", 378.000, 293.000],
  ["M9", 466.000, 281.000],
  ["M9", 466.000, 285.000],
  ["M9", 466.000, 289.000],
  ["M9", 466.000, 293.000],
  ["M9", 474.000, 281.000],
  ["M9", 474.000, 285.000],
  ["M9", 474.000, 289.000],
  ["M9", 474.000, 293.000],
  ["M9", 482.000, 281.000],
  ["M9", 482.000, 285.000],
  ["M9", 482.000, 289.000],
  ["M9", 482.000, 293.000],
  ["M9", 570.000, 281.000],
  ["M9", 570.000, 285.000],
  ["M9", 570.000, 289.000],
  ["M9", 570.000, 293.000],
  ["M9", 578.000, 281.000],
  ["M9", 578.000, 285.000],
  ["M9", 578.000, 289.000],
  ["M9", 578.000, 293.000]
]
sources.VSS = [
  ["M9", 70.000, 31.000],
  ["M9", 70.000, 35.000],
  ["M9", 70.000, 39.000],
  ["M9", 70.000, 43.000],
  ["M9", 78.000, 31.000],
  ["M9", 78.000, 35.000],
  ["M9", 78.000, 39.000],
  ["M9", 78.000, 43.000],
  ["M9", 166.000, 31.000],
  ["M9", 166.000, 35.000],
  ["M9", 166.000, 39.000],
  ["M9", 166.000, 43.000],
  ["M9", 174.000, 31.000],
  ["M9", 174.000, 35.000],
  ["M9", 174.000, 39.000],
  ["M9", 174.000, 43.000],
  ["M9", 182.000, 31.000],
  ["M9", 182.000, 35.000],
  ["M9", 182.000, 39.000],
  ["M9", 182.000, 43.000],
  ["M9", 270.000, 31.000],
  ["M9", 270.000, 35.000],
  ["M9", 270.000, 39.000],
  ["M9", 270.000, 43.000],
  ["M9", 278.000, 31.000],
  ["M9", 278.000, 35.000],
  ["M9", 278.000, 39.000],
  ["M9", 278.000, 43.000],
  ["M9", 366.000, 31.000],
  ["M9", 366.000, 35.000],
  ["M9", 366.000, 39.000],
  ["M9", 366.000, 43.000],
  ["M9", 374.000, 31.000],
  ["M9", 374.000, 35.000],
  ["M9", 374.000, 39.000],
  ["M9", 374.000, 43.000],
  ["M9", 382.000, 31.000],
  ["M9", 382.000, 35.000],
  ["M9", 382.000, 39.000],
  ["M9", 382.000, 43.000],
  ["M9", 470.000, 31.000],
  ["M9", 470.000, 35.000],
  ["M9", 470.000, 39.000],
  ["M9", 470.000, 43.000],
  ["M9", 478.000, 31.000],
  ["M9", 478.000, 35.000],
  ["M9", 478.000, 39.000],
  ["M9", 478.000, 43.000],
  ["M9", 566.000, 31.000],
  ["M9", 566.000, 35.000],
  ["M9", 566.000, 39.000],
  ["M9", 566.000, 43.000],
  ["M9", 574.000, 31.000],
  ["M9", 574.000, 35.000],
  ["M9", 574.000, 39.000],
  ["M9", 574.000, 43.000],
  ["M9", 582.000, 31.000],
  ["M9", 582.000, 35.000],
  ["M9", 582.000, 39.000],
  ["M9", 582.000, 43.000],
  ["M9", 22.000, 81.000],
  ["M9", 22.000, 85.000],
  ["M9", 22.000, 89.000],
  ["M9", 22.000, 93.000],
  ["M9", 30.000, 81.000],
  ["M9", 30.000, 85.000],
  ["M9", 30.000, 89.000],
  ["M9", 30.000, 93.000],
  ["M9", 118.000, 81.000],
  ["M9", 118.000, 85.000],
  ["M9", 118.000, 89.000],
  ["M9", 118.000, 93.000],
  ["M9", 126.000, 81.000],
  ["M9", 126.000, 85.000],
  ["M9", 126.000, 89.000],
  ["M9", 126.000, 93.000],
  ["M9", 222.000, 81.000],
  ["M9", 222.000, 85.000],
  ["M9", 222.000, 89.000],
  ["M9", 222.000, 93.000],
  ["M9", 230.000, 81.000],
  ["M9", 230.000, 85.000],
  ["M9", 230.000, 89.000],
  ["M9", 230.000, 93.000],
  ["M9", 318.000, 81.000],
  ["M9", 318.000, 85.000],
  ["M9", 318.000, 89.000],
  ["M9", 318.000, 93.000],
  ["M9", 326.000, 81.000],
  ["M9", 326.000, 85.000],
  ["M9", 326.000, 89.000],
  ["M9", 326.000, 93.000],
  ["M9", 422.000, 81.000],
  ["M9", 422.000, 85.000],
  ["M9", 422.000, 89.000],
  ["M9", 422.000, 93.000],
  ["M9", 430.000, 81.000],
  ["M9", 430.000, 85.000],
  ["M9", 430.000, 89.000],
  ["M9", 430.000, 93.000],
  ["M9", 518.000, 81.000],
  ["M9", 518.000, 85.000],
  ["M9", 518.000, 89.000],
  ["M9", 518.000, 93.000],
  ["M9", 526.000, 81.000],
  ["M9", 526.000, 85.000],
  ["M9", 526.000, 89.000],
  ["M9", 526.000, 93.000],
  ["M9", 622.000, 81.000],
  ["M9", 622.000, 85.000],
  ["M9", 622.000, 89.000],
  ["M9", 622.000, 93.000],
  ["M9", 630.000, 81.000],
  ["M9", 630.000, 85.000],
  ["M9", 630.000, 89.000],
  ["M9", 630.000, 93.000],
  ["M9", 70.000, 131.000],
  ["M9", 70.000, 135.000],
  ["M9", 70.000, 139.000],
  ["M9", 70.000, 143.000],
  ["M9", 78.000, 131.000],
  ["M9", 78.000, 135.000],
  ["M9", 78.000, 139.000],
  ["M9", 78.000, 143.000],
  ["M9", 166.000, 131.000],
  ["M9", 166.000, 135.000],
  ["M9", 166.000, 139.000],
  ["M9", 166.000, 143.000],
  ["M9", 174.000, 131.000],
  ["M9", 174.000, 135.000],
  ["M9", 174.000, 139.000],
  ["M9", 174.000, 143.000],
  ["M9", 182.000, 131.000],
  ["M9", 182.000, 135.000],
  ["M9", 182.000, 139.000],
  ["M9", 182.000, 143.000],
  ["M9", 270.000, 131.000],
  ["M9", 270.000, 135.000],
  ["M9", 270.000, 139.000],
  ["M9", 270.000, 143.000],
  ["M9", 278.000, 131.000],
  ["M9", 278.000, 135.000],
  ["M9", 278.000, 139.000],
  ["M9", 278.000, 143.000],
  ["M9", 366.000, 131.000],
  ["M9", 366.000, 135.000],
  ["M9", 366.000, 139.000],
  ["M9", 366.000, 143.000],
  ["M9", 374.000, 131.000],
  ["M9", 374.000, 135.000],
  ["M9", 374.000, 139.000],
  ["M9", 374.000, 143.000],
  ["M9", 382.000, 131.000],
  ["M9", 382.000, 135.000],
  ["M9", 382.000, 139.000],
  ["M9", 382.000, 143.000],
  ["M9", 470.000, 131.000],
  ["M9", 470.000, 135.000],
  ["M9", 470.000, 139.000],
  ["M9", 470.000, 143.000],
  ["M9", 478.000, 131.000],
  ["M9", 478.000, 135.000],
  ["M9", 478.000, 139.000],
  ["M9", 478.000, 143.000],
  ["M9", 566.000, 131.000],
  ["M9", 566.000, 135.000],
  ["M9", 566.000, 139.000],
  ["M9", 566.000, 143.000],
  ["M9", 574.000, 131.000],
  ["M9", 574.000, 135.000],
  ["M9", 574.000, 139.000],
  ["M9", 574.000, 143.000],
  ["M9", 582.000, 131.000],
  ["M9", 582.000, 135.000],
  ["M9", 582.000, 139.000],
  ["M9", 582.000, 143.000],
  ["M9", 22.000, 181.000],
  ["M9", 22.000, 185.000],
  ["M9", 22.000, 189.000],
  ["M9", 22.000, 193.000],
  ["M9", 30.000, 181.000],
  ["M9", 30.000, 185.000],
  ["M9", 30.000, 189.000],
  ["M9", 30.000, 193.000],
  ["M9", 118.000, 181.000],
  ["M9", 118.000, 185.000],
  ["M9", 118.000, 189.000],
  ["M9", 118.000, 193.000],
  ["M9", 126.000, 181.000],
  ["M9", 126.000, 185.000],
  ["M9", 126.000, 189.000],
  ["M9", 126.000, 193.000],
  ["M9", 222.000, 181.000],
  ["M9", 222.000, 185.000],
  ["M9", 222.000, 189.000],
  ["M9", 222.000, 193.000],
  ["M9", 230.000, 181.000],
  ["M9", 230.000, 185.000],
  ["M9", 230.000, 189.000],
  ["M9", 230.000, 193.000],
  ["M9", 318.000, 181.000],
  ["M9", 318.000, 185.000],
  ["M9", 318.000, 189.000],
  ["M9", 318.000, 193.000],
  ["M9", 326.000, 181.000],
  ["M9", 326.000, 185.000],
  ["M9", 326.000, 189.000],
  ["M9", 326.000, 193.000],
  ["M9", 422.000, 181.000],
  ["M9", 422.000, 185.000],
  ["M9", 422.000, 189.000],
  ["M9", 422.000, 193.000],
  ["M9", 430.000, 181.000],
  ["M9", 430.000, 185.000],
  ["M9", 430.000, 189.000],
  ["M9", 430.000, 193.000],
  ["M9", 518.000, 181.000],
  ["M9", 518.000, 185.000],
  ["M9", 518.000, 189.000],
  ["M9", 518.000, 193.000],
  ["M9", 526.000, 181.000],
  ["M9", 526.000, 185.000],
  ["M9", 526.000, 189.000],
  ["M9", 526.000, 193.000],
  ["M9", 622.000, 181.000],
  ["M9", 622.000, 185.000],
  ["M9", 622.000, 189.000],
  ["M9", 622.000, 193.000],
  ["M9", 630.000, 181.000],
  ["M9", 630.000, 185.000],
  ["M9", 630.000, 189.000],
  ["M9", 630.000, 193.000],
  ["M9", 70.000, 231.000],
  ["M9", 70.000, 235.000],
  ["M9", 70.000, 239.000],
  ["M9", 70.000, 243.000],
  ["M9", 78.000, 231.000],
  ["M9", 78.000, 235.000],
  ["M9", 78.000, 239.000],
  ["M9", 78.000, 243.000],
  ["M9", 166.000, 231.000],
  ["M9", 166.000, 235.000],
  ["M9", 166.000, 239.000],
  ["M9", 166.000, 243.000],
  ["M9", 174.000, 231.000],
  ["M9", 174.000, 235.000],
  ["M9", 174.000, 239.000],
  ["M9", 174.000, 243.000],
  ["M9", 182.000, 231.000],
  ["M9", 182.000, 235.000],
  ["M9", 182.000, 239.000],
  ["M9", 182.000, 243.000],
  ["M9", 270.000, 231.000],
  ["M9", 270.000, 235.000],
  ["M9", 270.000, 239.000],
  ["M9", 270.000, 243.000],
  ["M9", 278.000, 231.000],
  ["M9", 278.000, 235.000],
  ["M9", 278.000, 239.000],
  ["M9", 278.000, 243.000],
  ["M9", 366.000, 231.000],
  ["M9", 366.000, 235.000],
  ["M9", 366.000, 239.000],
  ["M9", 366.000, 243.000],
  ["M9", 374.000, 231.000],
  ["M9", 374.000, 235.000],
  ["M9", 374.000, 239.000],
  ["M9", 374.000, 243.000],
  ["M9", 382.000, 231.000],
  ["M9", 382.000, 235.000],
  ["M9", 382.000, 239.000],
  ["M9", 382.000, 243.000],
  ["M9", 470.000, 231.000],
  ["M9", 470.000, 235.000],
  ["M9", 470.000, 239.000],
  ["M9", 470.000, 243.000],
  ["M9", 478.000, 231.000],
  ["M9", 478.000, 235.000],
  ["M9", 478.000, 239.000],
  ["M9", 478.000, 243.000],
  ["M9", 566.000, 231.000],
  ["M9", 566.000, 235.000],
  ["M9", 566.000, 239.000],
  ["M9", 566.000, 243.000],
  ["M9", 574.000, 231.000],
  ["M9", 574.000, 235.000],
  ["M9", 574.000, 239.000],
  ["M9", 574.000, 243.000],
  ["M9", 582.000, 231.000],
  ["M9", 582.000, 235.000],
  ["M9", 582.000, 239.000],
  ["M9", 582.000, 243.000],
  ["M9", 22.000, 281.000],
  ["M9", 22.000, 285.000],
  ["M9", 22.000, 289.000],
  ["M9", 22.000, 293.000],
  ["M9", 30.000, 281.000],
  ["M9", 30.000, 285.000],
  ["M9", 30.000, 289.000],
  ["M9", 30.000, 293.000],
  ["M9", 118.000, 281.000],
  ["M9", 118.000, 285.000],
  ["M9", 118.000, 289.000],
  ["M9", 118.000, 293.000],
  ["M9", 126.000, 281.000],
  ["M9", 126.000, 285.000],
  ["M9", 126.000, 289.000],
  ["M9", 126.000, 293.000],
  ["M9", 222.000, 281.000],
  ["M9", 222.000, 285.000],
  ["M9", 222.000, 289.000],
  ["M9", 222.000, 293.000],
  ["M9", 230.000, 281.000],
  ["M9", 230.000, 285.000],
  ["M9", 230.000, 289.000],
  ["M9", 230.000, 293.000],
  ["M9", 318.000, 281.000],
  ["M9", 318.000, 285.000],
  ["M9", 318.000, 289.000],
  ["M9", 318.000, 293.000],
  ["M9", 326.000, 281.000],
  ["M9", 326.000, 285.000],
  ["M9", 326.000, 289.000],
  ["M9", 326.000, 293.000],
  ["M9", 422.000, 281.000],
  ["M9", 422.000, 285.000],
  ["M9", 422.000, 289.000],
  ["M9", 422.000, 293.000],
  ["M9", 430.000, 281.000],
  ["M9", 430.000, 285.000],
  ["M9", 430.000, 289.000],
  ["M9", 430.000, 293.000],
  ["M9", 518.000, 281.000],
  ["M9", 518.000, 285.000],
  ["M9", 518.000, 289.000],
  ["M9", 518.000, 293.000],
  ["M9", 526.000, 281.000],
  ["M9", 526.000, 285.000],
  ["M9", 526.000, 289.000],
  ["M9", 526.000, 293.000],
  ["M9", 622.000, 281.000],
  ["M9", 622.000, 285.000],
  ["M9", 622.000, 289.000],
  ["M9", 622.000, 293.000],
  ["M9", 630.000, 281.000],
  ["M9", 630.000, 285.000],
  ["M9", 630.000, 289.000],
  ["M9", 630.000, 293.000]
]
