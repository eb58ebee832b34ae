include = "signoff/issue_partition.limits.toml"
design = "designs/issue_partition.json"

[files]
synth = "build/issue_partition/1_synth.v"
def = "build/issue_partition/final/issue_partition.def"
gds = "build/issue_partition/final/issue_partition.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
