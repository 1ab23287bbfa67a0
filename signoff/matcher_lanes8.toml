# ============================================================================
# matcher_lanes8.toml : sign-off configuration of the eight-lane
# derivative's top level (module matcher, built with MATCHER_LANES8)
# ============================================================================

include = "signoff/matcher_lanes8.limits.toml"
design  = "designs/matcher_lanes8.json"
patience = 4

[files]
synth = "build/matcher_lanes8/1_synth.v"
def   = "build/matcher_lanes8/6_final.def"
gds   = "build/matcher_lanes8/6_final.gds"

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
lef  = "build/match_partition_lanes8/views/match_partition.lef"
gds  = "build/match_partition_lanes8/6_final.gds"
report = "build/signoff/match_partition_lanes8/report.json"
lib  = { slow = "build/match_partition_lanes8/views/match_partition_SS.lib", typical = "build/match_partition_lanes8/views/match_partition_TT.lib", fast = "build/match_partition_lanes8/views/match_partition_FF.lib" }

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
# 14 x 7 bumps on a 50 um pitch. The sources below are generated by
# flow/matcher/pdn.tcl (make VARIANT=lanes8 grid-top,
# build/matcher_lanes8/power_sources.toml)
# and copied here; they follow the die outline and the bump pitch.
[power]
sources.VDD = [
  ["M9", 10.000, 12.750],
  ["M9", 10.000, 16.750],
  ["M9", 10.000, 20.750],
  ["M9", 10.000, 24.750],
  ["M9", 18.000, 12.750],
  ["M9", 18.000, 16.750],
  ["M9", 18.000, 20.750],
  ["M9", 18.000, 24.750],
  ["M9", 106.000, 12.750],
  ["M9", 106.000, 16.750],
  ["M9", 106.000, 20.750],
  ["M9", 106.000, 24.750],
  ["M9", 114.000, 12.750],
  ["M9", 114.000, 16.750],
  ["M9", 114.000, 20.750],
  ["M9", 114.000, 24.750],
  ["M9", 210.000, 12.750],
  ["M9", 210.000, 16.750],
  ["M9", 210.000, 20.750],
  ["M9", 210.000, 24.750],
  ["M9", 218.000, 12.750],
  ["M9", 218.000, 16.750],
  ["M9", 218.000, 20.750],
  ["M9", 218.000, 24.750],
  ["M9", 306.000, 12.750],
  ["M9", 306.000, 16.750],
  ["M9", 306.000, 20.750],
  ["M9", 306.000, 24.750],
  ["M9", 314.000, 12.750],
  ["M9", 314.000, 16.750],
  ["M9", 314.000, 20.750],
  ["M9", 314.000, 24.750],
  ["M9", 410.000, 12.750],
  ["M9", 410.000, 16.750],
  ["M9", 410.000, 20.750],
  ["M9", 410.000, 24.750],
  ["M9", 418.000, 12.750],
  ["M9", 418.000, 16.750],
  ["M9", 418.000, 20.750],
  ["M9", 418.000, 24.750],
  ["M9", 506.000, 12.750],
  ["M9", 506.000, 16.750],
  ["M9", 506.000, 20.750],
  ["M9", 506.000, 24.750],
  ["M9", 514.000, 12.750],
  ["M9", 514.000, 16.750],
  ["M9", 514.000, 20.750],
  ["M9", 514.000, 24.750],
  ["M9", 610.000, 12.750],
  ["M9", 610.000, 16.750],
  ["M9", 610.000, 20.750],
  ["M9", 610.000, 24.750],
  ["M9", 618.000, 12.750],
  ["M9", 618.000, 16.750],
  ["M9", 618.000, 20.750],
  ["M9", 618.000, 24.750],
  ["M9", 58.000, 62.750],
  ["M9", 58.000, 66.750],
  ["M9", 58.000, 70.750],
  ["M9", 58.000, 74.750],
  ["M9", 66.000, 62.750],
  ["M9", 66.000, 66.750],
  ["M9", 66.000, 70.750],
  ["M9", 66.000, 74.750],
  ["M9", 162.000, 62.750],
  ["M9", 162.000, 66.750],
  ["M9", 162.000, 70.750],
  ["M9", 162.000, 74.750],
  ["M9", 170.000, 62.750],
  ["M9", 170.000, 66.750],
  ["M9", 170.000, 70.750],
  ["M9", 170.000, 74.750],
  ["M9", 258.000, 62.750],
  ["M9", 258.000, 66.750],
  ["M9", 258.000, 70.750],
  ["M9", 258.000, 74.750],
  ["M9", 266.000, 62.750],
  ["M9", 266.000, 66.750],
  ["M9", 266.000, 70.750],
  ["M9", 266.000, 74.750],
  ["M9", 362.000, 62.750],
  ["M9", 362.000, 66.750],
  ["M9", 362.000, 70.750],
  ["M9", 362.000, 74.750],
  ["M9", 370.000, 62.750],
  ["M9", 370.000, 66.750],
  ["M9", 370.000, 70.750],
  ["M9", 370.000, 74.750],
  ["M9", 458.000, 62.750],
  ["M9", 458.000, 66.750],
  ["M9", 458.000, 70.750],
  ["M9", 458.000, 74.750],
  ["M9", 466.000, 62.750],
  ["M9", 466.000, 66.750],
  ["M9", 466.000, 70.750],
  ["M9", 466.000, 74.750],
  ["M9", 562.000, 62.750],
  ["M9", 562.000, 66.750],
  ["M9", 562.000, 70.750],
  ["M9", 562.000, 74.750],
  ["M9", 570.000, 62.750],
  ["M9", 570.000, 66.750],
  ["M9", 570.000, 70.750],
  ["M9", 570.000, 74.750],
  ["M9", 658.000, 62.750],
  ["M9", 658.000, 66.750],
  ["M9", 658.000, 70.750],
  ["M9", 658.000, 74.750],
  ["M9", 666.000, 62.750],
  ["M9", 666.000, 66.750],
  ["M9", 666.000, 70.750],
  ["M9", 666.000, 74.750],
  ["M9", 10.000, 112.750],
  ["M9", 10.000, 116.750],
  ["M9", 10.000, 120.750],
  ["M9", 10.000, 124.750],
  ["M9", 18.000, 112.750],
  ["M9", 18.000, 116.750],
  ["M9", 18.000, 120.750],
  ["M9", 18.000, 124.750],
  ["M9", 106.000, 112.750],
  ["M9", 106.000, 116.750],
  ["M9", 106.000, 120.750],
  ["M9", 106.000, 124.750],
  ["M9", 114.000, 112.750],
  ["M9", 114.000, 116.750],
  ["M9", 114.000, 120.750],
  ["M9", 114.000, 124.750],
  ["M9", 210.000, 112.750],
  ["M9", 210.000, 116.750],
  ["M9", 210.000, 120.750],
  ["M9", 210.000, 124.750],
  ["M9", 218.000, 112.750],
  ["M9", 218.000, 116.750],
  ["M9", 218.000, 120.750],
  ["M9", 218.000, 124.750],
  ["M9", 306.000, 112.750],
  ["M9", 306.000, 116.750],
  ["M9", 306.000, 120.750],
  ["M9", 306.000, 124.750],
  ["M9", 314.000, 112.750],
  ["M9", 314.000, 116.750],
  ["M9", 314.000, 120.750],
  ["M9", 314.000, 124.750],
  ["M9", 410.000, 112.750],
  ["M9", 410.000, 116.750],
  ["M9", 410.000, 120.750],
  ["M9", 410.000, 124.750],
  ["M9", 418.000, 112.750],
  ["M9", 418.000, 116.750],
  ["M9", 418.000, 120.750],
  ["M9", 418.000, 124.750],
  ["M9", 506.000, 112.750],
  ["M9", 506.000, 116.750],
  ["M9", 506.000, 120.750],
  ["M9", 506.000, 124.750],
  ["M9", 514.000, 112.750],
  ["M9", 514.000, 116.750],
  ["M9", 514.000, 120.750],
  ["M9", 514.000, 124.750],
  ["M9", 610.000, 112.750],
  ["M9", 610.000, 116.750],
  ["M9", 610.000, 120.750],
  ["M9", 610.000, 124.750],
  ["M9", 618.000, 112.750],
  ["M9", 618.000, 116.750],
  ["M9", 618.000, 120.750],
  ["M9", 618.000, 124.750],
  ["M9", 58.000, 162.750],
  ["M9", 58.000, 166.750],
  ["M9", 58.000, 170.750],
  ["M9", 58.000, 174.750],
  ["M9", 66.000, 162.750],
  ["M9", 66.000, 166.750],
  ["M9", 66.000, 170.750],
  ["M9", 66.000, 174.750],
  ["M9", 162.000, 162.750],
  ["M9", 162.000, 166.750],
  ["M9", 162.000, 170.750],
  ["M9", 162.000, 174.750],
  ["M9", 170.000, 162.750],
  ["M9", 170.000, 166.750],
  ["M9", 170.000, 170.750],
  ["M9", 170.000, 174.750],
  ["M9", 258.000, 162.750],
  ["M9", 258.000, 166.750],
  ["M9", 258.000, 170.750],
  ["M9", 258.000, 174.750],
  ["M9", 266.000, 162.750],
  ["M9", 266.000, 166.750],
  ["M9", 266.000, 170.750],
  ["M9", 266.000, 174.750],
  ["M9", 362.000, 162.750],
  ["M9", 362.000, 166.750],
  ["M9", 362.000, 170.750],
  ["M9", 362.000, 174.750],
  ["M9", 370.000, 162.750],
  ["M9", 370.000, 166.750],
  ["M9", 370.000, 170.750],
  ["M9", 370.000, 174.750],
  ["M9", 458.000, 162.750],
  ["M9", 458.000, 166.750],
  ["M9", 458.000, 170.750],
  ["M9", 458.000, 174.750],
  ["M9", 466.000, 162.750],
  ["M9", 466.000, 166.750],
  ["M9", 466.000, 170.750],
  ["M9", 466.000, 174.750],
  ["M9", 562.000, 162.750],
  ["M9", 562.000, 166.750],
  ["M9", 562.000, 170.750],
  ["M9", 562.000, 174.750],
  ["M9", 570.000, 162.750],
  ["M9", 570.000, 166.750],
  ["M9", 570.000, 170.750],
  ["M9", 570.000, 174.750],
  ["M9", 658.000, 162.750],
  ["M9", 658.000, 166.750],
  ["M9", 658.000, 170.750],
  ["M9", 658.000, 174.750],
  ["M9", 666.000, 162.750],
  ["M9", 666.000, 166.750],
  ["M9", 666.000, 170.750],
  ["M9", 666.000, 174.750],
  ["M9", 10.000, 212.750],
  ["M9", 10.000, 216.750],
  ["M9", 10.000, 220.750],
  ["M9", 10.000, 224.750],
  ["M9", 18.000, 212.750],
  ["M9", 18.000, 216.750],
  ["M9", 18.000, 220.750],
  ["M9", 18.000, 224.750],
  ["M9", 106.000, 212.750],
  ["M9", 106.000, 216.750],
  ["M9", 106.000, 220.750],
  ["M9", 106.000, 224.750],
  ["M9", 114.000, 212.750],
  ["M9", 114.000, 216.750],
  ["M9", 114.000, 220.750],
  ["M9", 114.000, 224.750],
  ["M9", 210.000, 212.750],
  ["M9", 210.000, 216.750],
  ["M9", 210.000, 220.750],
  ["M9", 210.000, 224.750],
  ["M9", 218.000, 212.750],
  ["M9", 218.000, 216.750],
  ["M9", 218.000, 220.750],
  ["M9", 218.000, 224.750],
  ["M9", 306.000, 212.750],
  ["M9", 306.000, 216.750],
  ["M9", 306.000, 220.750],
  ["M9", 306.000, 224.750],
  ["M9", 314.000, 212.750],
  ["M9", 314.000, 216.750],
  ["M9", 314.000, 220.750],
  ["M9", 314.000, 224.750],
  ["M9", 410.000, 212.750],
  ["M9", 410.000, 216.750],
  ["M9", 410.000, 220.750],
  ["M9", 410.000, 224.750],
  ["M9", 418.000, 212.750],
  ["M9", 418.000, 216.750],
  ["M9", 418.000, 220.750],
  ["M9", 418.000, 224.750],
  ["M9", 506.000, 212.750],
  ["M9", 506.000, 216.750],
  ["M9", 506.000, 220.750],
  ["M9", 506.000, 224.750],
  ["M9", 514.000, 212.750],
  ["M9", 514.000, 216.750],
  ["M9", 514.000, 220.750],
  ["M9", 514.000, 224.750],
  ["M9", 610.000, 212.750],
  ["M9", 610.000, 216.750],
  ["M9", 610.000, 220.750],
  ["M9", 610.000, 224.750],
  ["M9", 618.000, 212.750],
  ["M9", 618.000, 216.750],
  ["M9", 618.000, 220.750],
  ["M9", 618.000, 224.750],
  ["M9", 58.000, 262.750],
  ["M9", 58.000, 266.750],
  ["M9", 58.000, 270.750],
  ["M9", 58.000, 274.750],
  ["M9", 66.000, 262.750],
  ["M9", 66.000, 266.750],
  ["M9", 66.000, 270.750],
  ["M9", 66.000, 274.750],
  ["M9", 162.000, 262.750],
  ["M9", 162.000, 266.750],
  ["M9", 162.000, 270.750],
  ["M9", 162.000, 274.750],
  ["M9", 170.000, 262.750],
  ["M9", 170.000, 266.750],
  ["M9", 170.000, 270.750],
  ["M9", 170.000, 274.750],
  ["M9", 258.000, 262.750],
  ["M9", 258.000, 266.750],
  ["M9", 258.000, 270.750],
  ["M9", 258.000, 274.750],
  ["M9", 266.000, 262.750],
  ["M9", 266.000, 266.750],
  ["M9", 266.000, 270.750],
  ["M9", 266.000, 274.750],
  ["M9", 362.000, 262.750],
  ["M9", 362.000, 266.750],
  ["M9", 362.000, 270.750],
  ["M9", 362.000, 274.750],
  ["M9", 370.000, 262.750],
  ["M9", 370.000, 266.750],
  ["M9", 370.000, 270.750],
  ["M9", 370.000, 274.750],
  ["M9", 458.000, 262.750],
  ["M9", 458.000, 266.750],
  ["M9", 458.000, 270.750],
  ["M9", 458.000, 274.750],
  ["M9", 466.000, 262.750],
  ["M9", 466.000, 266.750],
  ["M9", 466.000, 270.750],
  ["M9", 466.000, 274.750],
  ["M9", 562.000, 262.750],
  ["M9", 562.000, 266.750],
  ["M9", 562.000, 270.750],
  ["M9", 562.000, 274.750],
  ["M9", 570.000, 262.750],
  ["M9", 570.000, 266.750],
  ["M9", 570.000, 270.750],
  ["M9", 570.000, 274.750],
  ["M9", 658.000, 262.750],
  ["M9", 658.000, 266.750],
  ["M9", 658.000, 270.750],
  ["M9", 658.000, 274.750],
  ["M9", 666.000, 262.750],
  ["M9", 666.000, 266.750],
  ["M9", 666.000, 270.750],
  ["M9", 666.000, 274.750],
  ["M9", 10.000, 312.750],
  ["M9", 10.000, 316.750],
  ["M9", 10.000, 320.750],
  ["M9", 10.000, 324.750],
  ["M9", 18.000, 312.750],
  ["M9", 18.000, 316.750],
  ["M9", 18.000, 320.750],
  ["M9", 18.000, 324.750],
  ["M9", 106.000, 312.750],
  ["M9", 106.000, 316.750],
  ["M9", 106.000, 320.750],
  ["M9", 106.000, 324.750],
  ["M9", 114.000, 312.750],
  ["M9", 114.000, 316.750],
  ["M9", 114.000, 320.750],
  ["M9", 114.000, 324.750],
  ["M9", 210.000, 312.750],
  ["M9", 210.000, 316.750],
  ["M9", 210.000, 320.750],
  ["M9", 210.000, 324.750],
  ["M9", 218.000, 312.750],
  ["M9", 218.000, 316.750],
  ["M9", 218.000, 320.750],
  ["M9", 218.000, 324.750],
  ["M9", 306.000, 312.750],
  ["M9", 306.000, 316.750],
  ["M9", 306.000, 320.750],
  ["M9", 306.000, 324.750],
  ["M9", 314.000, 312.750],
  ["M9", 314.000, 316.750],
  ["M9", 314.000, 320.750],
  ["M9", 314.000, 324.750],
  ["M9", 410.000, 312.750],
  ["M9", 410.000, 316.750],
  ["M9", 410.000, 320.750],
  ["M9", 410.000, 324.750],
  ["M9", 418.000, 312.750],
  ["M9", 418.000, 316.750],
  ["M9", 418.000, 320.750],
  ["M9", 418.000, 324.750],
  ["M9", 506.000, 312.750],
  ["M9", 506.000, 316.750],
  ["M9", 506.000, 320.750],
  ["M9", 506.000, 324.750],
  ["M9", 514.000, 312.750],
  ["M9", 514.000, 316.750],
  ["M9", 514.000, 320.750],
  ["M9", 514.000, 324.750],
  ["M9", 610.000, 312.750],
  ["M9", 610.000, 316.750],
  ["M9", 610.000, 320.750],
  ["M9", 610.000, 324.750],
  ["M9", 618.000, 312.750],
  ["M9", 618.000, 316.750],
  ["M9", 618.000, 320.750],
  ["M9", 618.000, 324.750]
]
sources.VSS = [
  ["M9", 62.000, 12.750],
  ["M9", 62.000, 16.750],
  ["M9", 62.000, 20.750],
  ["M9", 62.000, 24.750],
  ["M9", 70.000, 12.750],
  ["M9", 70.000, 16.750],
  ["M9", 70.000, 20.750],
  ["M9", 70.000, 24.750],
  ["M9", 158.000, 12.750],
  ["M9", 158.000, 16.750],
  ["M9", 158.000, 20.750],
  ["M9", 158.000, 24.750],
  ["M9", 166.000, 12.750],
  ["M9", 166.000, 16.750],
  ["M9", 166.000, 20.750],
  ["M9", 166.000, 24.750],
  ["M9", 262.000, 12.750],
  ["M9", 262.000, 16.750],
  ["M9", 262.000, 20.750],
  ["M9", 262.000, 24.750],
  ["M9", 270.000, 12.750],
  ["M9", 270.000, 16.750],
  ["M9", 270.000, 20.750],
  ["M9", 270.000, 24.750],
  ["M9", 358.000, 12.750],
  ["M9", 358.000, 16.750],
  ["M9", 358.000, 20.750],
  ["M9", 358.000, 24.750],
  ["M9", 366.000, 12.750],
  ["M9", 366.000, 16.750],
  ["M9", 366.000, 20.750],
  ["M9", 366.000, 24.750],
  ["M9", 462.000, 12.750],
  ["M9", 462.000, 16.750],
  ["M9", 462.000, 20.750],
  ["M9", 462.000, 24.750],
  ["M9", 470.000, 12.750],
  ["M9", 470.000, 16.750],
  ["M9", 470.000, 20.750],
  ["M9", 470.000, 24.750],
  ["M9", 558.000, 12.750],
  ["M9", 558.000, 16.750],
  ["M9", 558.000, 20.750],
  ["M9", 558.000, 24.750],
  ["M9", 566.000, 12.750],
  ["M9", 566.000, 16.750],
  ["M9", 566.000, 20.750],
  ["M9", 566.000, 24.750],
  ["M9", 662.000, 12.750],
  ["M9", 662.000, 16.750],
  ["M9", 662.000, 20.750],
  ["M9", 662.000, 24.750],
  ["M9", 670.000, 12.750],
  ["M9", 670.000, 16.750],
  ["M9", 670.000, 20.750],
  ["M9", 670.000, 24.750],
  ["M9", 6.000, 62.750],
  ["M9", 6.000, 66.750],
  ["M9", 6.000, 70.750],
  ["M9", 6.000, 74.750],
  ["M9", 14.000, 62.750],
  ["M9", 14.000, 66.750],
  ["M9", 14.000, 70.750],
  ["M9", 14.000, 74.750],
  ["M9", 110.000, 62.750],
  ["M9", 110.000, 66.750],
  ["M9", 110.000, 70.750],
  ["M9", 110.000, 74.750],
  ["M9", 118.000, 62.750],
  ["M9", 118.000, 66.750],
  ["M9", 118.000, 70.750],
  ["M9", 118.000, 74.750],
  ["M9", 206.000, 62.750],
  ["M9", 206.000, 66.750],
  ["M9", 206.000, 70.750],
  ["M9", 206.000, 74.750],
  ["M9", 214.000, 62.750],
  ["M9", 214.000, 66.750],
  ["M9", 214.000, 70.750],
  ["M9", 214.000, 74.750],
  ["M9", 310.000, 62.750],
  ["M9", 310.000, 66.750],
  ["M9", 310.000, 70.750],
  ["M9", 310.000, 74.750],
  ["M9", 318.000, 62.750],
  ["M9", 318.000, 66.750],
  ["M9", 318.000, 70.750],
  ["M9", 318.000, 74.750],
  ["M9", 406.000, 62.750],
  ["M9", 406.000, 66.750],
  ["M9", 406.000, 70.750],
  ["M9", 406.000, 74.750],
  ["M9", 414.000, 62.750],
  ["M9", 414.000, 66.750],
  ["M9", 414.000, 70.750],
  ["M9", 414.000, 74.750],
  ["M9", 510.000, 62.750],
  ["M9", 510.000, 66.750],
  ["M9", 510.000, 70.750],
  ["M9", 510.000, 74.750],
  ["M9", 518.000, 62.750],
  ["M9", 518.000, 66.750],
  ["M9", 518.000, 70.750],
  ["M9", 518.000, 74.750],
  ["M9", 606.000, 62.750],
  ["M9", 606.000, 66.750],
  ["M9", 606.000, 70.750],
  ["M9", 606.000, 74.750],
  ["M9", 614.000, 62.750],
  ["M9", 614.000, 66.750],
  ["M9", 614.000, 70.750],
  ["M9", 614.000, 74.750],
  ["M9", 62.000, 112.750],
  ["M9", 62.000, 116.750],
  ["M9", 62.000, 120.750],
  ["M9", 62.000, 124.750],
  ["M9", 70.000, 112.750],
  ["M9", 70.000, 116.750],
  ["M9", 70.000, 120.750],
  ["M9", 70.000, 124.750],
  ["M9", 158.000, 112.750],
  ["M9", 158.000, 116.750],
  ["M9", 158.000, 120.750],
  ["M9", 158.000, 124.750],
  ["M9", 166.000, 112.750],
  ["M9", 166.000, 116.750],
  ["M9", 166.000, 120.750],
  ["M9", 166.000, 124.750],
  ["M9", 262.000, 112.750],
  ["M9", 262.000, 116.750],
  ["M9", 262.000, 120.750],
  ["M9", 262.000, 124.750],
  ["M9", 270.000, 112.750],
  ["M9", 270.000, 116.750],
  ["M9", 270.000, 120.750],
  ["M9", 270.000, 124.750],
  ["M9", 358.000, 112.750],
  ["M9", 358.000, 116.750],
  ["M9", 358.000, 120.750],
  ["M9", 358.000, 124.750],
  ["M9", 366.000, 112.750],
  ["M9", 366.000, 116.750],
  ["M9", 366.000, 120.750],
  ["M9", 366.000, 124.750],
  ["M9", 462.000, 112.750],
  ["M9", 462.000, 116.750],
  ["M9", 462.000, 120.750],
  ["M9", 462.000, 124.750],
  ["M9", 470.000, 112.750],
  ["M9", 470.000, 116.750],
  ["M9", 470.000, 120.750],
  ["M9", 470.000, 124.750],
  ["M9", 558.000, 112.750],
  ["M9", 558.000, 116.750],
  ["M9", 558.000, 120.750],
  ["M9", 558.000, 124.750],
  ["M9", 566.000, 112.750],
  ["M9", 566.000, 116.750],
  ["M9", 566.000, 120.750],
  ["M9", 566.000, 124.750],
  ["M9", 662.000, 112.750],
  ["M9", 662.000, 116.750],
  ["M9", 662.000, 120.750],
  ["M9", 662.000, 124.750],
  ["M9", 670.000, 112.750],
  ["M9", 670.000, 116.750],
  ["M9", 670.000, 120.750],
  ["M9", 670.000, 124.750],
  ["M9", 6.000, 162.750],
  ["M9", 6.000, 166.750],
  ["M9", 6.000, 170.750],
  ["M9", 6.000, 174.750],
  ["M9", 14.000, 162.750],
  ["M9", 14.000, 166.750],
  ["M9", 14.000, 170.750],
  ["M9", 14.000, 174.750],
  ["M9", 110.000, 162.750],
  ["M9", 110.000, 166.750],
  ["M9", 110.000, 170.750],
  ["M9", 110.000, 174.750],
  ["M9", 118.000, 162.750],
  ["M9", 118.000, 166.750],
  ["M9", 118.000, 170.750],
  ["M9", 118.000, 174.750],
  ["M9", 206.000, 162.750],
  ["M9", 206.000, 166.750],
  ["M9", 206.000, 170.750],
  ["M9", 206.000, 174.750],
  ["M9", 214.000, 162.750],
  ["M9", 214.000, 166.750],
  ["M9", 214.000, 170.750],
  ["M9", 214.000, 174.750],
  ["M9", 310.000, 162.750],
  ["M9", 310.000, 166.750],
  ["M9", 310.000, 170.750],
  ["M9", 310.000, 174.750],
  ["M9", 318.000, 162.750],
  ["M9", 318.000, 166.750],
  ["M9", 318.000, 170.750],
  ["M9", 318.000, 174.750],
  ["M9", 406.000, 162.750],
  ["M9", 406.000, 166.750],
  ["M9", 406.000, 170.750],
  ["M9", 406.000, 174.750],
  ["M9", 414.000, 162.750],
  ["M9", 414.000, 166.750],
  ["M9", 414.000, 170.750],
  ["M9", 414.000, 174.750],
  ["M9", 510.000, 162.750],
  ["M9", 510.000, 166.750],
  ["M9", 510.000, 170.750],
  ["M9", 510.000, 174.750],
  ["M9", 518.000, 162.750],
  ["M9", 518.000, 166.750],
  ["M9", 518.000, 170.750],
  ["M9", 518.000, 174.750],
  ["M9", 606.000, 162.750],
  ["M9", 606.000, 166.750],
  ["M9", 606.000, 170.750],
  ["M9", 606.000, 174.750],
  ["M9", 614.000, 162.750],
  ["M9", 614.000, 166.750],
  ["M9", 614.000, 170.750],
  ["M9", 614.000, 174.750],
  ["M9", 62.000, 212.750],
  ["M9", 62.000, 216.750],
  ["M9", 62.000, 220.750],
  ["M9", 62.000, 224.750],
  ["M9", 70.000, 212.750],
  ["M9", 70.000, 216.750],
  ["M9", 70.000, 220.750],
  ["M9", 70.000, 224.750],
  ["M9", 158.000, 212.750],
  ["M9", 158.000, 216.750],
  ["M9", 158.000, 220.750],
  ["M9", 158.000, 224.750],
  ["M9", 166.000, 212.750],
  ["M9", 166.000, 216.750],
  ["M9", 166.000, 220.750],
  ["M9", 166.000, 224.750],
  ["M9", 262.000, 212.750],
  ["M9", 262.000, 216.750],
  ["M9", 262.000, 220.750],
  ["M9", 262.000, 224.750],
  ["M9", 270.000, 212.750],
  ["M9", 270.000, 216.750],
  ["M9", 270.000, 220.750],
  ["M9", 270.000, 224.750],
  ["M9", 358.000, 212.750],
  ["M9", 358.000, 216.750],
  ["M9", 358.000, 220.750],
  ["M9", 358.000, 224.750],
  ["M9", 366.000, 212.750],
  ["M9", 366.000, 216.750],
  ["M9", 366.000, 220.750],
  ["M9", 366.000, 224.750],
  ["M9", 462.000, 212.750],
  ["M9", 462.000, 216.750],
  ["M9", 462.000, 220.750],
  ["M9", 462.000, 224.750],
  ["M9", 470.000, 212.750],
  ["M9", 470.000, 216.750],
  ["M9", 470.000, 220.750],
  ["M9", 470.000, 224.750],
  ["M9", 558.000, 212.750],
  ["M9", 558.000, 216.750],
  ["M9", 558.000, 220.750],
  ["M9", 558.000, 224.750],
  ["M9", 566.000, 212.750],
  ["M9", 566.000, 216.750],
  ["M9", 566.000, 220.750],
  ["M9", 566.000, 224.750],
  ["M9", 662.000, 212.750],
  ["M9", 662.000, 216.750],
  ["M9", 662.000, 220.750],
  ["M9", 662.000, 224.750],
  ["M9", 670.000, 212.750],
  ["M9", 670.000, 216.750],
  ["M9", 670.000, 220.750],
  ["M9", 670.000, 224.750],
  ["M9", 6.000, 262.750],
  ["M9", 6.000, 266.750],
  ["M9", 6.000, 270.750],
  ["M9", 6.000, 274.750],
  ["M9", 14.000, 262.750],
  ["M9", 14.000, 266.750],
  ["M9", 14.000, 270.750],
  ["M9", 14.000, 274.750],
  ["M9", 110.000, 262.750],
  ["M9", 110.000, 266.750],
  ["M9", 110.000, 270.750],
  ["M9", 110.000, 274.750],
  ["M9", 118.000, 262.750],
  ["M9", 118.000, 266.750],
  ["M9", 118.000, 270.750],
  ["M9", 118.000, 274.750],
  ["M9", 206.000, 262.750],
  ["M9", 206.000, 266.750],
  ["M9", 206.000, 270.750],
  ["M9", 206.000, 274.750],
  ["M9", 214.000, 262.750],
  ["M9", 214.000, 266.750],
  ["M9", 214.000, 270.750],
  ["M9", 214.000, 274.750],
  ["M9", 310.000, 262.750],
  ["M9", 310.000, 266.750],
  ["M9", 310.000, 270.750],
  ["M9", 310.000, 274.750],
  ["M9", 318.000, 262.750],
  ["M9", 318.000, 266.750],
  ["M9", 318.000, 270.750],
  ["M9", 318.000, 274.750],
  ["M9", 406.000, 262.750],
  ["M9", 406.000, 266.750],
  ["M9", 406.000, 270.750],
  ["M9", 406.000, 274.750],
  ["M9", 414.000, 262.750],
  ["M9", 414.000, 266.750],
  ["M9", 414.000, 270.750],
  ["M9", 414.000, 274.750],
  ["M9", 510.000, 262.750],
  ["M9", 510.000, 266.750],
  ["M9", 510.000, 270.750],
  ["M9", 510.000, 274.750],
  ["M9", 518.000, 262.750],
  ["M9", 518.000, 266.750],
  ["M9", 518.000, 270.750],
  ["M9", 518.000, 274.750],
  ["M9", 606.000, 262.750],
  ["M9", 606.000, 266.750],
  ["M9", 606.000, 270.750],
  ["M9", 606.000, 274.750],
  ["M9", 614.000, 262.750],
  ["M9", 614.000, 266.750],
  ["M9", 614.000, 270.750],
  ["M9", 614.000, 274.750],
  ["M9", 62.000, 312.750],
  ["M9", 62.000, 316.750],
  ["M9", 62.000, 320.750],
  ["M9", 62.000, 324.750],
  ["M9", 70.000, 312.750],
  ["M9", 70.000, 316.750],
  ["M9", 70.000, 320.750],
  ["M9", 70.000, 324.750],
  ["M9", 158.000, 312.750],
  ["M9", 158.000, 316.750],
  ["M9", 158.000, 320.750],
  ["M9", 158.000, 324.750],
  ["M9", 166.000, 312.750],
  ["M9", 166.000, 316.750],
  ["M9", 166.000, 320.750],
  ["M9", 166.000, 324.750],
  ["M9", 262.000, 312.750],
  ["M9", 262.000, 316.750],
  ["M9", 262.000, 320.750],
  ["M9", 262.000, 324.750],
  ["M9", 270.000, 312.750],
  ["M9", 270.000, 316.750],
  ["M9", 270.000, 320.750],
  ["M9", 270.000, 324.750],
  ["M9", 358.000, 312.750],
  ["M9", 358.000, 316.750],
  ["M9", 358.000, 320.750],
  ["M9", 358.000, 324.750],
  ["M9", 366.000, 312.750],
  ["M9", 366.000, 316.750],
  ["M9", 366.000, 320.750],
  ["M9", 366.000, 324.750],
  ["M9", 462.000, 312.750],
  ["M9", 462.000, 316.750],
  ["M9", 462.000, 320.750],
  ["M9", 462.000, 324.750],
  ["M9", 470.000, 312.750],
  ["M9", 470.000, 316.750],
  ["M9", 470.000, 320.750],
  ["M9", 470.000, 324.750],
  ["M9", 558.000, 312.750],
  ["M9", 558.000, 316.750],
  ["M9", 558.000, 320.750],
  ["M9", 558.000, 324.750],
  ["M9", 566.000, 312.750],
  ["M9", 566.000, 316.750],
  ["M9", 566.000, 320.750],
  ["M9", 566.000, 324.750],
  ["M9", 662.000, 312.750],
  ["M9", 662.000, 316.750],
  ["M9", 662.000, 320.750],
  ["M9", 662.000, 324.750],
  ["M9", 670.000, 312.750],
  ["M9", 670.000, 316.750],
  ["M9", 670.000, 320.750],
  ["M9", 670.000, 324.750]
]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# 2:1 outline around two rows of four derivative partitions: 675.0 x 337.5 um
[[goal]]
figure = "die_area_um2"
max    = 228500
