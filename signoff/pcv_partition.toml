include = "signoff/pcv_partition.limits.toml"
design = "designs/pcv_partition.json"

[files]
synth = "build/pcv_partition/1_synth.v"
odb = "build/pcv_partition/final.odb"
gds = "build/pcv_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc", "constraints/partition_corners.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc", "constraints/partition_corners.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# pin budgets, derived from the cluster's port limits
[[timing.port]]
name = "in_*"
input_pct = [0, 45]

[[timing.port]]
name = "out_*"
output_pct = [0, 50]

[[timing.port]]
name = "cfg_req"
input_pct = [0, 50]

[[timing.port]]
name = "cfg_addr*"
input_pct = [0, 50]

[[timing.port]]
name = "cfg_data*"
input_pct = [0, 50]

# from a register of the cluster beside the partition
[[timing.port]]
name = "core_rst_n"
input_pct = [0, 25]

[[timing.port]]
name = "cfg_ack"
output_pct = [0, 50]

[[timing.port]]
name = "cfg_held"
output_pct = [0, 50]

[[timing.port]]
name = "stat_*"
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

# scan enable, changed between shift edges
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [40, 70]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement, and the RTL ties scan_out low"
