# The bump pads' feed points come from scripts/bump_pads.py, which reads the bumps of the power grid stage
include = ["signoff/angolar_isu.limits.toml", "build/power/bump_pads.toml"]
# The timing audit of a routed level reads about 300 MB of parasitics, which outlasts the default time-out.
# At the top it had not finished after 120 minutes at patience 2 (run 011), and was done 145 minutes into the run at patience 4 (run 013a).
patience = 4
design = "design.json"

[files]
synth = "build/angolar_isu/1_synth.v"
def = "build/angolar_isu/final/angolar_isu.def"
gds = "build/angolar_isu/final/angolar_isu.gds"

# Power over the workload's steady window, after reset
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[macro]]
name = "issue_partition"
lef = "build/issue_partition/views/issue_partition.lef"
gds = "build/issue_partition/final/issue_partition.gds"
lib = { slow = "build/issue_partition/views/issue_partition_slow.lib", typical = "build/issue_partition/views/issue_partition_typical.lib", fast = "build/issue_partition/views/issue_partition_fast.lib" }
report = "build/signoff-runs/issue_partition/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = { slow = "build/power/liberty/fakeram7_64x256.lib", typical = "build/power/liberty/fakeram7_64x256.lib", fast = "build/power/liberty/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/power/liberty/fakeregfile_64x64.lib", typical = "build/power/liberty/fakeregfile_64x64.lib", fast = "build/power/liberty/fakeregfile_64x64.lib" }

# The probes reach the clock gates and SRAMs inside the partitions, which the
# bench of design.json may not, so they form a bench of their own on the RTL
[[extra_bench]]
top = "angolar_isu_tb"
files = [
  "tb/isu_model.sv",
  "tb/isu_axi_master.sv",
  "tb/isu_l1_model.sv",
  "tb/isu_lanes_model.sv",
  "tb/isu_tap_driver.sv",
  "tb/angolar_isu_tb.sv",
  "tb/isu_probes.sv"
]
plusargs = ["+test=idle", "+test=hazards", "+test=bist_upset"]

[[mode]]
name = "func"
sdc = ["constraints/angolar_isu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/angolar_isu.sdc"]

# The registers are one byte wide in whole aligned words
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register holds its writable bits in byte 0 of an aligned word, so the byte address bits, data bits 31 to 8 and their strobes are not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only, whose codes both have bit 0 low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the spine's flops stitched into the chains behind the partitions after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the cluster reset is asynchronous at the pin and is synchronized by u_reset.u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist_handshake.acknowledge", "u_control.u_tap.request"]
reason = "the BIST start request and its acknowledge cross between clk and tck through two-flop synchronizers in a four-phase handshake, and each level is held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist_handshake.dropped", "u_control.u_bist_sequencer.done", "u_control.u_bist_sequencer.fail", "u_control.u_bist_sequencer.refused", "u_control.u_bist_sequencer.running", "u_control.u_bist_sequencer.source"]
reason = "each BIST status bit crosses into tck through its own two-flop synchronizer, so bits that change on one clk edge can reach the TAP a tck period apart, and the TAP reports done only while its synchronized fail bit equals the OR of the held fail bits, which keeps done and fail of one run together in every capture"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bist_sequencer.fail_result"]
to = ["u_control.u_tap.data_shift"]
reason = "the 150 fail bits change only when done rises, and the TAP captures them, and compares their OR with its synchronized fail bit, only through an AND with its synchronized copy of done"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition0.scan_in"]
reason = "the chain inputs carry data only in shift, where the tester times them against clk; in func scan_en is low and no flip-flop captures them"

# trst_n is released with tms high, in Test-Logic-Reset, where every TAP flip-flop's next state is
# its reset value, so a release near a tck edge leaves the same state whichever edge sees it
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP resets asynchronously on its own pin as IEEE 1149.1 asks, and trst_n is released with tms high, where each TAP flip-flop's next state equals its reset value"

# Port drivers and loads, and the loosest budgets of each mode. The named budgets of the
# specification tighten these. The chip drives every input from a BUFx4 in the channel beside the
# cluster, and each output sees about 50 um of channel wire and one register input.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.52]
output_ns = [0.0, 3.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_phase"
modes = ["func"]
input_ns = [0.0, 0.36]
