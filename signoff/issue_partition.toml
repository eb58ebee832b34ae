include = "signoff/issue_partition.limits.toml"
# The timing audit of a routed level reads about 300 MB of parasitics, which outlasts the default time-out
patience = 2
design = "designs/issue_partition.json"

[files]
synth = "build/issue_partition/1_synth.v"
def = "build/issue_partition/final/issue_partition.def"
gds = "build/issue_partition/final/issue_partition.gds"

# Power over the workload's steady window, after reset
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The SRAMs' power is the limits' macro_mw alone. These copies of the kit's views, written by
# scripts/sram_power_liberty.sh, keep its timing and drop its placeholder energy and leakage.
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
  "rtl/isu_sync2.sv",
  "rtl/isu_reset.sv",
  "rtl/isu_op_slice.sv",
  "rtl/isu_op_distributor.sv",
  "rtl/isu_req_merge2.sv",
  "rtl/isu_req_relay.sv",
  "rtl/isu_req_merge3.sv",
  "rtl/isu_return_stage.sv",
  "rtl/isu_return_router.sv",
  "rtl/isu_credit_slice.sv",
  "rtl/isu_row_slice.sv",
  "rtl/isu_axi_regs.sv",
  "rtl/isu_issue_counters.sv",
  "rtl/isu_bist_sequencer.sv",
  "rtl/isu_bist_handshake.sv",
  "rtl/isu_tap.sv",
  "rtl/isu_control.sv",
  "rtl/angolar_isu.sv",
  "tb/isu_model.sv",
  "tb/isu_axi_master.sv",
  "tb/isu_l1_model.sv",
  "tb/isu_lanes_model.sv",
  "tb/isu_tap_driver.sv",
  "tb/angolar_isu_tb.sv",
  "tb/isu_probes.sv"
]
plusargs = ["+test=idle", "+test=hazards", "+test=bist_upset"]

# The scan ports stand at every level alike, and only the top has a reset bypass for test_mode to steer
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no asynchronous reset or clock mux for test mode to select, and the port stands so that both levels carry the same scan ports"

[[mode]]
name = "func"
sdc = ["constraints/issue_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_partition.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# Port budgets of the partition. The outer edge carries the cluster's
# 320 ps lane budget, and on the inner edge the spine takes 60% of the period.
[[timing.port]]
name = "opnd_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [0.0, 0.5454]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# The same shares of the 10 ns shift period
[[timing.port]]
name = "opnd_*"
modes = ["shift"]
input_ns = [0.0, 3.52]
output_ns = [0.0, 3.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 3.52]
output_ns = [0.0, 3.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
