include = "signoff/pcv_cluster.limits.toml"
design = "designs/pcv_cluster.json"

[vars]
partition = "build/pcv_partition"

[files]
synth = "build/pcv_cluster/1_synth.v"
odb = "build/pcv_cluster/final.odb"
gds = "build/pcv_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the specification's port limits again in shift mode, where the SDC keeps the same shares of the period
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "fabric_rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

# scan enable, changed between shift edges
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [40, 60]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[macro]]
name = "pcv_partition"
lef = "$partition/pcv_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/pcv_partition_SS.lib", typical = "$partition/pcv_partition_TT.lib", fast = "$partition/pcv_partition_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement, and the RTL ties scan_out low"

# unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, so only ahb_htrans[1] tells whether a transfer is requested"

# core reset
# In shift mode scan_mode is 1, and the raw reset reaches the distribution registers past the synchronizer.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the tester drives the reset of every register through the distribution registers u_reset_sync.rst_n_out, past u_reset_sync.u_sync, and holds it constant while the chains shift and capture (the scan-shift bench holds it at 0), so no value of it crosses into a register while that register samples it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous at the port, and with scan_mode at 0 its raw value reaches only the synchronizer u_reset_sync.u_sync"

# partition scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_partition[*].u_partition.scan_in"]
modes = ["func"]
reason = "the functional constraints cut every path from the core scan inputs, so they count as asynchronous here. With scan_en at 0 a scan input selects nothing, which the rtl checks of both levels prove, so no data crosses; shift mode times these paths"

# command and counter read handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cmd_req", "u_ahb_slave.count_req"]
reason = "four-phase requests of the slave into u_bcast.u_req_sync and u_count_read.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bcast.cmd_ack", "u_count_read.count_ack"]
reason = "four-phase acknowledges of the core into u_ahb_slave.u_cmd_ack_sync and u_ahb_slave.u_count_ack_sync"

[[crossing]]
scheme = "qualified"
# The laid-out netlist names the staged row and the counter select by the slave's outputs
# (desc drives cmd_data, phase_part and phase_word drive count_part and count_index).
from = ["u_ahb_slave.cmd_data", "u_ahb_slave.cmd_row", "u_ahb_slave.count_part", "u_ahb_slave.count_index"]
reason = "the staged row, its table row and the counter select stay stable while the request is high, and the core copies them through a clock gate that the synchronized request enables. The counter select is loaded one fabric cycle before count_req rises and stays stable for at least two core cycles before count_value is loaded, so the SDC bounds it by two core periods"

[[crossing]]
scheme = "qualified"
from = ["u_count_read.count_value"]
reason = "the holding register is loaded before count_ack rises, and the slave takes it only after the synchronized acknowledge"

# status
[[crossing]]
scheme = "synchroniser"
# top_rst_n is the distribution register u_reset_sync.rst_n_out[8] in the laid-out netlist
from = ["u_bcast.busy", "u_cfg_chain.held", "u_reset_sync.rst_n_out[8]"]
reason = "STATUS bits bcast_busy, held and core_reset, each bit through its own pcv_sync in the slave, which may lag the core by up to three fabric cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_bcast.interrupted"]
reason = "the flag of a core reset that met a command, a broadcast or a held write: a level, set at the core edge that enters reset and held until the core leaves it, through its own pcv_sync u_ahb_slave.u_interrupted_sync, whose rising edge sets STATUS.error"

# bumps
# 16 um pads on M9, VDD and VSS alternating on a 25 um grid from the south-west corner of the die,
# each fed at three points on every M9 strap of its own net under the pad. The cluster's pdn stage
# writes these lines again and fails while they differ.
[power]
sources.VDD = [
  ["M9", 8.160, 6.500], ["M9", 8.160, 12.500], ["M9", 8.160, 18.500], ["M9", 16.160, 6.500], ["M9", 16.160, 12.500], ["M9", 16.160, 18.500],
  ["M9", 56.160, 6.500], ["M9", 56.160, 12.500], ["M9", 56.160, 18.500], ["M9", 64.160, 6.500], ["M9", 64.160, 12.500], ["M9", 64.160, 18.500],
  ["M9", 112.160, 6.500], ["M9", 112.160, 12.500], ["M9", 112.160, 18.500],
  ["M9", 160.160, 6.500], ["M9", 160.160, 12.500], ["M9", 160.160, 18.500], ["M9", 168.160, 6.500], ["M9", 168.160, 12.500], ["M9", 168.160, 18.500],
  ["M9", 32.160, 31.500], ["M9", 32.160, 37.500], ["M9", 32.160, 43.500], ["M9", 40.160, 31.500], ["M9", 40.160, 37.500], ["M9", 40.160, 43.500],
  ["M9", 88.160, 31.500], ["M9", 88.160, 37.500], ["M9", 88.160, 43.500],
  ["M9", 136.160, 31.500], ["M9", 136.160, 37.500], ["M9", 136.160, 43.500], ["M9", 144.160, 31.500], ["M9", 144.160, 37.500], ["M9", 144.160, 43.500],
  ["M9", 8.160, 56.500], ["M9", 8.160, 62.500], ["M9", 8.160, 68.500], ["M9", 16.160, 56.500], ["M9", 16.160, 62.500], ["M9", 16.160, 68.500],
  ["M9", 56.160, 56.500], ["M9", 56.160, 62.500], ["M9", 56.160, 68.500], ["M9", 64.160, 56.500], ["M9", 64.160, 62.500], ["M9", 64.160, 68.500],
  ["M9", 112.160, 56.500], ["M9", 112.160, 62.500], ["M9", 112.160, 68.500],
  ["M9", 160.160, 56.500], ["M9", 160.160, 62.500], ["M9", 160.160, 68.500], ["M9", 168.160, 56.500], ["M9", 168.160, 62.500], ["M9", 168.160, 68.500],
  ["M9", 32.160, 81.500], ["M9", 32.160, 87.500], ["M9", 32.160, 93.500], ["M9", 40.160, 81.500], ["M9", 40.160, 87.500], ["M9", 40.160, 93.500],
  ["M9", 88.160, 81.500], ["M9", 88.160, 87.500], ["M9", 88.160, 93.500],
  ["M9", 136.160, 81.500], ["M9", 136.160, 87.500], ["M9", 136.160, 93.500], ["M9", 144.160, 81.500], ["M9", 144.160, 87.500], ["M9", 144.160, 93.500],
  ["M9", 8.160, 106.500], ["M9", 8.160, 112.500], ["M9", 8.160, 118.500], ["M9", 16.160, 106.500], ["M9", 16.160, 112.500], ["M9", 16.160, 118.500],
  ["M9", 56.160, 106.500], ["M9", 56.160, 112.500], ["M9", 56.160, 118.500], ["M9", 64.160, 106.500], ["M9", 64.160, 112.500], ["M9", 64.160, 118.500],
  ["M9", 112.160, 106.500], ["M9", 112.160, 112.500], ["M9", 112.160, 118.500],
  ["M9", 160.160, 106.500], ["M9", 160.160, 112.500], ["M9", 160.160, 118.500], ["M9", 168.160, 106.500], ["M9", 168.160, 112.500], ["M9", 168.160, 118.500],
  ["M9", 32.160, 131.500], ["M9", 32.160, 137.500], ["M9", 32.160, 143.500], ["M9", 40.160, 131.500], ["M9", 40.160, 137.500], ["M9", 40.160, 143.500],
  ["M9", 88.160, 131.500], ["M9", 88.160, 137.500], ["M9", 88.160, 143.500],
  ["M9", 136.160, 131.500], ["M9", 136.160, 137.500], ["M9", 136.160, 143.500], ["M9", 144.160, 131.500], ["M9", 144.160, 137.500], ["M9", 144.160, 143.500],
  ["M9", 8.160, 156.500], ["M9", 8.160, 162.500], ["M9", 8.160, 168.500], ["M9", 16.160, 156.500], ["M9", 16.160, 162.500], ["M9", 16.160, 168.500],
  ["M9", 56.160, 156.500], ["M9", 56.160, 162.500], ["M9", 56.160, 168.500], ["M9", 64.160, 156.500], ["M9", 64.160, 162.500], ["M9", 64.160, 168.500],
  ["M9", 112.160, 156.500], ["M9", 112.160, 162.500], ["M9", 112.160, 168.500],
  ["M9", 160.160, 156.500], ["M9", 160.160, 162.500], ["M9", 160.160, 168.500], ["M9", 168.160, 156.500], ["M9", 168.160, 162.500], ["M9", 168.160, 168.500],
  ["M9", 32.160, 181.500], ["M9", 32.160, 187.500], ["M9", 32.160, 193.500], ["M9", 40.160, 181.500], ["M9", 40.160, 187.500], ["M9", 40.160, 193.500],
  ["M9", 88.160, 181.500], ["M9", 88.160, 187.500], ["M9", 88.160, 193.500],
  ["M9", 136.160, 181.500], ["M9", 136.160, 187.500], ["M9", 136.160, 193.500], ["M9", 144.160, 181.500], ["M9", 144.160, 187.500], ["M9", 144.160, 193.500],
  ["M9", 8.160, 206.500], ["M9", 8.160, 212.500], ["M9", 8.160, 218.500], ["M9", 16.160, 206.500], ["M9", 16.160, 212.500], ["M9", 16.160, 218.500],
  ["M9", 56.160, 206.500], ["M9", 56.160, 212.500], ["M9", 56.160, 218.500], ["M9", 64.160, 206.500], ["M9", 64.160, 212.500], ["M9", 64.160, 218.500],
  ["M9", 112.160, 206.500], ["M9", 112.160, 212.500], ["M9", 112.160, 218.500],
  ["M9", 160.160, 206.500], ["M9", 160.160, 212.500], ["M9", 160.160, 218.500], ["M9", 168.160, 206.500], ["M9", 168.160, 212.500], ["M9", 168.160, 218.500],
  ["M9", 32.160, 231.500], ["M9", 32.160, 237.500], ["M9", 32.160, 243.500], ["M9", 40.160, 231.500], ["M9", 40.160, 237.500], ["M9", 40.160, 243.500],
  ["M9", 88.160, 231.500], ["M9", 88.160, 237.500], ["M9", 88.160, 243.500],
  ["M9", 136.160, 231.500], ["M9", 136.160, 237.500], ["M9", 136.160, 243.500], ["M9", 144.160, 231.500], ["M9", 144.160, 237.500], ["M9", 144.160, 243.500],
  ["M9", 8.160, 256.500], ["M9", 8.160, 262.500], ["M9", 8.160, 268.500], ["M9", 16.160, 256.500], ["M9", 16.160, 262.500], ["M9", 16.160, 268.500],
  ["M9", 56.160, 256.500], ["M9", 56.160, 262.500], ["M9", 56.160, 268.500], ["M9", 64.160, 256.500], ["M9", 64.160, 262.500], ["M9", 64.160, 268.500],
  ["M9", 112.160, 256.500], ["M9", 112.160, 262.500], ["M9", 112.160, 268.500],
  ["M9", 160.160, 256.500], ["M9", 160.160, 262.500], ["M9", 160.160, 268.500], ["M9", 168.160, 256.500], ["M9", 168.160, 262.500], ["M9", 168.160, 268.500],
  ["M9", 32.160, 281.500], ["M9", 32.160, 287.500], ["M9", 32.160, 293.500], ["M9", 40.160, 281.500], ["M9", 40.160, 287.500], ["M9", 40.160, 293.500],
  ["M9", 88.160, 281.500], ["M9", 88.160, 287.500], ["M9", 88.160, 293.500],
  ["M9", 136.160, 281.500], ["M9", 136.160, 287.500], ["M9", 136.160, 293.500], ["M9", 144.160, 281.500], ["M9", 144.160, 287.500], ["M9", 144.160, 293.500],
  ["M9", 8.160, 306.500], ["M9", 8.160, 312.500], ["M9", 8.160, 318.500], ["M9", 16.160, 306.500], ["M9", 16.160, 312.500], ["M9", 16.160, 318.500],
  ["M9", 56.160, 306.500], ["M9", 56.160, 312.500], ["M9", 56.160, 318.500], ["M9", 64.160, 306.500], ["M9", 64.160, 312.500], ["M9", 64.160, 318.500],
  ["M9", 112.160, 306.500], ["M9", 112.160, 312.500], ["M9", 112.160, 318.500],
  ["M9", 160.160, 306.500], ["M9", 160.160, 312.500], ["M9", 160.160, 318.500], ["M9", 168.160, 306.500], ["M9", 168.160, 312.500], ["M9", 168.160, 318.500],
  ["M9", 32.160, 331.500], ["M9", 32.160, 337.500], ["M9", 32.160, 343.500], ["M9", 40.160, 331.500], ["M9", 40.160, 337.500], ["M9", 40.160, 343.500],
  ["M9", 88.160, 331.500], ["M9", 88.160, 337.500], ["M9", 88.160, 343.500],
  ["M9", 136.160, 331.500], ["M9", 136.160, 337.500], ["M9", 136.160, 343.500], ["M9", 144.160, 331.500], ["M9", 144.160, 337.500], ["M9", 144.160, 343.500],
  ["M9", 8.160, 356.500], ["M9", 8.160, 362.500], ["M9", 8.160, 368.500], ["M9", 16.160, 356.500], ["M9", 16.160, 362.500], ["M9", 16.160, 368.500],
  ["M9", 56.160, 356.500], ["M9", 56.160, 362.500], ["M9", 56.160, 368.500], ["M9", 64.160, 356.500], ["M9", 64.160, 362.500], ["M9", 64.160, 368.500],
  ["M9", 112.160, 356.500], ["M9", 112.160, 362.500], ["M9", 112.160, 368.500],
  ["M9", 160.160, 356.500], ["M9", 160.160, 362.500], ["M9", 160.160, 368.500], ["M9", 168.160, 356.500], ["M9", 168.160, 362.500], ["M9", 168.160, 368.500],
  ["M9", 32.160, 381.500], ["M9", 32.160, 387.500], ["M9", 32.160, 393.500], ["M9", 40.160, 381.500], ["M9", 40.160, 387.500], ["M9", 40.160, 393.500],
  ["M9", 88.160, 381.500], ["M9", 88.160, 387.500], ["M9", 88.160, 393.500],
  ["M9", 136.160, 381.500], ["M9", 136.160, 387.500], ["M9", 136.160, 393.500], ["M9", 144.160, 381.500], ["M9", 144.160, 387.500], ["M9", 144.160, 393.500],
  ["M9", 8.160, 406.500], ["M9", 8.160, 412.500], ["M9", 8.160, 418.500], ["M9", 16.160, 406.500], ["M9", 16.160, 412.500], ["M9", 16.160, 418.500],
  ["M9", 56.160, 406.500], ["M9", 56.160, 412.500], ["M9", 56.160, 418.500], ["M9", 64.160, 406.500], ["M9", 64.160, 412.500], ["M9", 64.160, 418.500],
  ["M9", 112.160, 406.500], ["M9", 112.160, 412.500], ["M9", 112.160, 418.500],
  ["M9", 160.160, 406.500], ["M9", 160.160, 412.500], ["M9", 160.160, 418.500], ["M9", 168.160, 406.500], ["M9", 168.160, 412.500], ["M9", 168.160, 418.500],
  ["M9", 32.160, 431.500], ["M9", 32.160, 437.500], ["M9", 32.160, 443.500], ["M9", 40.160, 431.500], ["M9", 40.160, 437.500], ["M9", 40.160, 443.500],
  ["M9", 88.160, 431.500], ["M9", 88.160, 437.500], ["M9", 88.160, 443.500],
  ["M9", 136.160, 431.500], ["M9", 136.160, 437.500], ["M9", 136.160, 443.500], ["M9", 144.160, 431.500], ["M9", 144.160, 437.500], ["M9", 144.160, 443.500],
  ["M9", 8.160, 456.500], ["M9", 8.160, 462.500], ["M9", 8.160, 468.500], ["M9", 16.160, 456.500], ["M9", 16.160, 462.500], ["M9", 16.160, 468.500],
  ["M9", 56.160, 456.500], ["M9", 56.160, 462.500], ["M9", 56.160, 468.500], ["M9", 64.160, 456.500], ["M9", 64.160, 462.500], ["M9", 64.160, 468.500],
  ["M9", 112.160, 456.500], ["M9", 112.160, 462.500], ["M9", 112.160, 468.500],
  ["M9", 160.160, 456.500], ["M9", 160.160, 462.500], ["M9", 160.160, 468.500], ["M9", 168.160, 456.500], ["M9", 168.160, 462.500], ["M9", 168.160, 468.500],
  ["M9", 32.160, 481.500], ["M9", 32.160, 487.500], ["M9", 32.160, 493.500], ["M9", 40.160, 481.500], ["M9", 40.160, 487.500], ["M9", 40.160, 493.500],
  ["M9", 88.160, 481.500], ["M9", 88.160, 487.500], ["M9", 88.160, 493.500],
  ["M9", 136.160, 481.500], ["M9", 136.160, 487.500], ["M9", 136.160, 493.500], ["M9", 144.160, 481.500], ["M9", 144.160, 487.500], ["M9", 144.160, 493.500],
  ["M9", 8.160, 506.500], ["M9", 8.160, 512.500], ["M9", 8.160, 518.500], ["M9", 16.160, 506.500], ["M9", 16.160, 512.500], ["M9", 16.160, 518.500],
  ["M9", 56.160, 506.500], ["M9", 56.160, 512.500], ["M9", 56.160, 518.500], ["M9", 64.160, 506.500], ["M9", 64.160, 512.500], ["M9", 64.160, 518.500],
  ["M9", 112.160, 506.500], ["M9", 112.160, 512.500], ["M9", 112.160, 518.500],
  ["M9", 160.160, 506.500], ["M9", 160.160, 512.500], ["M9", 160.160, 518.500], ["M9", 168.160, 506.500], ["M9", 168.160, 512.500], ["M9", 168.160, 518.500],
  ["M9", 32.160, 531.500], ["M9", 32.160, 537.500], ["M9", 32.160, 543.500], ["M9", 40.160, 531.500], ["M9", 40.160, 537.500], ["M9", 40.160, 543.500],
  ["M9", 88.160, 531.500], ["M9", 88.160, 537.500], ["M9", 88.160, 543.500],
  ["M9", 136.160, 531.500], ["M9", 136.160, 537.500], ["M9", 136.160, 543.500], ["M9", 144.160, 531.500], ["M9", 144.160, 537.500], ["M9", 144.160, 543.500],
  ["M9", 8.160, 556.500], ["M9", 8.160, 562.500], ["M9", 8.160, 568.500], ["M9", 16.160, 556.500], ["M9", 16.160, 562.500], ["M9", 16.160, 568.500],
  ["M9", 56.160, 556.500], ["M9", 56.160, 562.500], ["M9", 56.160, 568.500], ["M9", 64.160, 556.500], ["M9", 64.160, 562.500], ["M9", 64.160, 568.500],
  ["M9", 112.160, 556.500], ["M9", 112.160, 562.500], ["M9", 112.160, 568.500],
  ["M9", 160.160, 556.500], ["M9", 160.160, 562.500], ["M9", 160.160, 568.500], ["M9", 168.160, 556.500], ["M9", 168.160, 562.500], ["M9", 168.160, 568.500],
  ["M9", 32.160, 581.500], ["M9", 32.160, 587.500], ["M9", 32.160, 593.500], ["M9", 40.160, 581.500], ["M9", 40.160, 587.500], ["M9", 40.160, 593.500],
  ["M9", 88.160, 581.500], ["M9", 88.160, 587.500], ["M9", 88.160, 593.500],
  ["M9", 136.160, 581.500], ["M9", 136.160, 587.500], ["M9", 136.160, 593.500], ["M9", 144.160, 581.500], ["M9", 144.160, 587.500], ["M9", 144.160, 593.500],
  ["M9", 8.160, 606.500], ["M9", 8.160, 612.500], ["M9", 8.160, 618.500], ["M9", 16.160, 606.500], ["M9", 16.160, 612.500], ["M9", 16.160, 618.500],
  ["M9", 56.160, 606.500], ["M9", 56.160, 612.500], ["M9", 56.160, 618.500], ["M9", 64.160, 606.500], ["M9", 64.160, 612.500], ["M9", 64.160, 618.500],
  ["M9", 112.160, 606.500], ["M9", 112.160, 612.500], ["M9", 112.160, 618.500],
  ["M9", 160.160, 606.500], ["M9", 160.160, 612.500], ["M9", 160.160, 618.500], ["M9", 168.160, 606.500], ["M9", 168.160, 612.500], ["M9", 168.160, 618.500],
  ["M9", 32.160, 631.500], ["M9", 32.160, 637.500], ["M9", 32.160, 643.500], ["M9", 40.160, 631.500], ["M9", 40.160, 637.500], ["M9", 40.160, 643.500],
  ["M9", 88.160, 631.500], ["M9", 88.160, 637.500], ["M9", 88.160, 643.500],
  ["M9", 136.160, 631.500], ["M9", 136.160, 637.500], ["M9", 136.160, 643.500], ["M9", 144.160, 631.500], ["M9", 144.160, 637.500], ["M9", 144.160, 643.500],
  ["M9", 8.160, 656.500], ["M9", 8.160, 662.500], ["M9", 8.160, 668.500], ["M9", 16.160, 656.500], ["M9", 16.160, 662.500], ["M9", 16.160, 668.500],
  ["M9", 56.160, 656.500], ["M9", 56.160, 662.500], ["M9", 56.160, 668.500], ["M9", 64.160, 656.500], ["M9", 64.160, 662.500], ["M9", 64.160, 668.500],
  ["M9", 112.160, 656.500], ["M9", 112.160, 662.500], ["M9", 112.160, 668.500],
  ["M9", 160.160, 656.500], ["M9", 160.160, 662.500], ["M9", 160.160, 668.500], ["M9", 168.160, 656.500], ["M9", 168.160, 662.500], ["M9", 168.160, 668.500],
  ["M9", 32.160, 681.500], ["M9", 32.160, 687.500], ["M9", 32.160, 693.500], ["M9", 40.160, 681.500], ["M9", 40.160, 687.500], ["M9", 40.160, 693.500],
  ["M9", 88.160, 681.500], ["M9", 88.160, 687.500], ["M9", 88.160, 693.500],
  ["M9", 136.160, 681.500], ["M9", 136.160, 687.500], ["M9", 136.160, 693.500], ["M9", 144.160, 681.500], ["M9", 144.160, 687.500], ["M9", 144.160, 693.500],
  ["M9", 8.160, 706.500], ["M9", 8.160, 712.500], ["M9", 8.160, 718.500], ["M9", 16.160, 706.500], ["M9", 16.160, 712.500], ["M9", 16.160, 718.500],
  ["M9", 56.160, 706.500], ["M9", 56.160, 712.500], ["M9", 56.160, 718.500], ["M9", 64.160, 706.500], ["M9", 64.160, 712.500], ["M9", 64.160, 718.500],
  ["M9", 112.160, 706.500], ["M9", 112.160, 712.500], ["M9", 112.160, 718.500],
  ["M9", 160.160, 706.500], ["M9", 160.160, 712.500], ["M9", 160.160, 718.500], ["M9", 168.160, 706.500], ["M9", 168.160, 712.500], ["M9", 168.160, 718.500],
  ["M9", 32.160, 731.500], ["M9", 32.160, 737.500], ["M9", 32.160, 743.500], ["M9", 40.160, 731.500], ["M9", 40.160, 737.500], ["M9", 40.160, 743.500],
  ["M9", 88.160, 731.500], ["M9", 88.160, 737.500], ["M9", 88.160, 743.500],
  ["M9", 136.160, 731.500], ["M9", 136.160, 737.500], ["M9", 136.160, 743.500], ["M9", 144.160, 731.500], ["M9", 144.160, 737.500], ["M9", 144.160, 743.500],
  ["M9", 8.160, 756.500], ["M9", 8.160, 762.500], ["M9", 8.160, 768.500], ["M9", 16.160, 756.500], ["M9", 16.160, 762.500], ["M9", 16.160, 768.500],
  ["M9", 56.160, 756.500], ["M9", 56.160, 762.500], ["M9", 56.160, 768.500], ["M9", 64.160, 756.500], ["M9", 64.160, 762.500], ["M9", 64.160, 768.500],
  ["M9", 112.160, 756.500], ["M9", 112.160, 762.500], ["M9", 112.160, 768.500],
  ["M9", 160.160, 756.500], ["M9", 160.160, 762.500], ["M9", 160.160, 768.500], ["M9", 168.160, 756.500], ["M9", 168.160, 762.500], ["M9", 168.160, 768.500],
  ["M9", 32.160, 781.500], ["M9", 32.160, 787.500], ["M9", 32.160, 793.500], ["M9", 40.160, 781.500], ["M9", 40.160, 787.500], ["M9", 40.160, 793.500],
  ["M9", 88.160, 781.500], ["M9", 88.160, 787.500], ["M9", 88.160, 793.500],
  ["M9", 136.160, 781.500], ["M9", 136.160, 787.500], ["M9", 136.160, 793.500], ["M9", 144.160, 781.500], ["M9", 144.160, 787.500], ["M9", 144.160, 793.500],
  ["M9", 8.160, 806.500], ["M9", 8.160, 812.500], ["M9", 8.160, 818.500], ["M9", 16.160, 806.500], ["M9", 16.160, 812.500], ["M9", 16.160, 818.500],
  ["M9", 56.160, 806.500], ["M9", 56.160, 812.500], ["M9", 56.160, 818.500], ["M9", 64.160, 806.500], ["M9", 64.160, 812.500], ["M9", 64.160, 818.500],
  ["M9", 112.160, 806.500], ["M9", 112.160, 812.500], ["M9", 112.160, 818.500],
  ["M9", 160.160, 806.500], ["M9", 160.160, 812.500], ["M9", 160.160, 818.500], ["M9", 168.160, 806.500], ["M9", 168.160, 812.500], ["M9", 168.160, 818.500],
  ["M9", 32.160, 831.500], ["M9", 32.160, 837.500], ["M9", 32.160, 843.500], ["M9", 40.160, 831.500], ["M9", 40.160, 837.500], ["M9", 40.160, 843.500],
  ["M9", 88.160, 831.500], ["M9", 88.160, 837.500], ["M9", 88.160, 843.500],
  ["M9", 136.160, 831.500], ["M9", 136.160, 837.500], ["M9", 136.160, 843.500], ["M9", 144.160, 831.500], ["M9", 144.160, 837.500], ["M9", 144.160, 843.500],
  ["M9", 8.160, 856.500], ["M9", 8.160, 862.500], ["M9", 8.160, 868.500], ["M9", 16.160, 856.500], ["M9", 16.160, 862.500], ["M9", 16.160, 868.500],
  ["M9", 56.160, 856.500], ["M9", 56.160, 862.500], ["M9", 56.160, 868.500], ["M9", 64.160, 856.500], ["M9", 64.160, 862.500], ["M9", 64.160, 868.500],
  ["M9", 112.160, 856.500], ["M9", 112.160, 862.500], ["M9", 112.160, 868.500],
  ["M9", 160.160, 856.500], ["M9", 160.160, 862.500], ["M9", 160.160, 868.500], ["M9", 168.160, 856.500], ["M9", 168.160, 862.500], ["M9", 168.160, 868.500],
  ["M9", 32.160, 881.500], ["M9", 32.160, 887.500], ["M9", 32.160, 893.500], ["M9", 40.160, 881.500], ["M9", 40.160, 887.500], ["M9", 40.160, 893.500],
  ["M9", 88.160, 881.500], ["M9", 88.160, 887.500], ["M9", 88.160, 893.500],
  ["M9", 136.160, 881.500], ["M9", 136.160, 887.500], ["M9", 136.160, 893.500], ["M9", 144.160, 881.500], ["M9", 144.160, 887.500], ["M9", 144.160, 893.500],
  ["M9", 8.160, 906.500], ["M9", 8.160, 912.500], ["M9", 8.160, 918.500], ["M9", 16.160, 906.500], ["M9", 16.160, 912.500], ["M9", 16.160, 918.500],
  ["M9", 56.160, 906.500], ["M9", 56.160, 912.500], ["M9", 56.160, 918.500], ["M9", 64.160, 906.500], ["M9", 64.160, 912.500], ["M9", 64.160, 918.500],
  ["M9", 112.160, 906.500], ["M9", 112.160, 912.500], ["M9", 112.160, 918.500],
  ["M9", 160.160, 906.500], ["M9", 160.160, 912.500], ["M9", 160.160, 918.500], ["M9", 168.160, 906.500], ["M9", 168.160, 912.500], ["M9", 168.160, 918.500],
  ["M9", 32.160, 931.500], ["M9", 32.160, 937.500], ["M9", 32.160, 943.500], ["M9", 40.160, 931.500], ["M9", 40.160, 937.500], ["M9", 40.160, 943.500],
  ["M9", 88.160, 931.500], ["M9", 88.160, 937.500], ["M9", 88.160, 943.500],
  ["M9", 136.160, 931.500], ["M9", 136.160, 937.500], ["M9", 136.160, 943.500], ["M9", 144.160, 931.500], ["M9", 144.160, 937.500], ["M9", 144.160, 943.500],
]
sources.VSS = [
  ["M9", 36.160, 6.500], ["M9", 36.160, 12.500], ["M9", 36.160, 18.500], ["M9", 44.160, 6.500], ["M9", 44.160, 12.500], ["M9", 44.160, 18.500],
  ["M9", 84.160, 6.500], ["M9", 84.160, 12.500], ["M9", 84.160, 18.500], ["M9", 92.160, 6.500], ["M9", 92.160, 12.500], ["M9", 92.160, 18.500],
  ["M9", 132.160, 6.500], ["M9", 132.160, 12.500], ["M9", 132.160, 18.500], ["M9", 140.160, 6.500], ["M9", 140.160, 12.500], ["M9", 140.160, 18.500],
  ["M9", 12.160, 31.500], ["M9", 12.160, 37.500], ["M9", 12.160, 43.500],
  ["M9", 60.160, 31.500], ["M9", 60.160, 37.500], ["M9", 60.160, 43.500], ["M9", 68.160, 31.500], ["M9", 68.160, 37.500], ["M9", 68.160, 43.500],
  ["M9", 108.160, 31.500], ["M9", 108.160, 37.500], ["M9", 108.160, 43.500], ["M9", 116.160, 31.500], ["M9", 116.160, 37.500], ["M9", 116.160, 43.500],
  ["M9", 156.160, 31.500], ["M9", 156.160, 37.500], ["M9", 156.160, 43.500], ["M9", 164.160, 31.500], ["M9", 164.160, 37.500], ["M9", 164.160, 43.500],
  ["M9", 36.160, 56.500], ["M9", 36.160, 62.500], ["M9", 36.160, 68.500], ["M9", 44.160, 56.500], ["M9", 44.160, 62.500], ["M9", 44.160, 68.500],
  ["M9", 84.160, 56.500], ["M9", 84.160, 62.500], ["M9", 84.160, 68.500], ["M9", 92.160, 56.500], ["M9", 92.160, 62.500], ["M9", 92.160, 68.500],
  ["M9", 132.160, 56.500], ["M9", 132.160, 62.500], ["M9", 132.160, 68.500], ["M9", 140.160, 56.500], ["M9", 140.160, 62.500], ["M9", 140.160, 68.500],
  ["M9", 12.160, 81.500], ["M9", 12.160, 87.500], ["M9", 12.160, 93.500],
  ["M9", 60.160, 81.500], ["M9", 60.160, 87.500], ["M9", 60.160, 93.500], ["M9", 68.160, 81.500], ["M9", 68.160, 87.500], ["M9", 68.160, 93.500],
  ["M9", 108.160, 81.500], ["M9", 108.160, 87.500], ["M9", 108.160, 93.500], ["M9", 116.160, 81.500], ["M9", 116.160, 87.500], ["M9", 116.160, 93.500],
  ["M9", 156.160, 81.500], ["M9", 156.160, 87.500], ["M9", 156.160, 93.500], ["M9", 164.160, 81.500], ["M9", 164.160, 87.500], ["M9", 164.160, 93.500],
  ["M9", 36.160, 106.500], ["M9", 36.160, 112.500], ["M9", 36.160, 118.500], ["M9", 44.160, 106.500], ["M9", 44.160, 112.500], ["M9", 44.160, 118.500],
  ["M9", 84.160, 106.500], ["M9", 84.160, 112.500], ["M9", 84.160, 118.500], ["M9", 92.160, 106.500], ["M9", 92.160, 112.500], ["M9", 92.160, 118.500],
  ["M9", 132.160, 106.500], ["M9", 132.160, 112.500], ["M9", 132.160, 118.500], ["M9", 140.160, 106.500], ["M9", 140.160, 112.500], ["M9", 140.160, 118.500],
  ["M9", 12.160, 131.500], ["M9", 12.160, 137.500], ["M9", 12.160, 143.500],
  ["M9", 60.160, 131.500], ["M9", 60.160, 137.500], ["M9", 60.160, 143.500], ["M9", 68.160, 131.500], ["M9", 68.160, 137.500], ["M9", 68.160, 143.500],
  ["M9", 108.160, 131.500], ["M9", 108.160, 137.500], ["M9", 108.160, 143.500], ["M9", 116.160, 131.500], ["M9", 116.160, 137.500], ["M9", 116.160, 143.500],
  ["M9", 156.160, 131.500], ["M9", 156.160, 137.500], ["M9", 156.160, 143.500], ["M9", 164.160, 131.500], ["M9", 164.160, 137.500], ["M9", 164.160, 143.500],
  ["M9", 36.160, 156.500], ["M9", 36.160, 162.500], ["M9", 36.160, 168.500], ["M9", 44.160, 156.500], ["M9", 44.160, 162.500], ["M9", 44.160, 168.500],
  ["M9", 84.160, 156.500], ["M9", 84.160, 162.500], ["M9", 84.160, 168.500], ["M9", 92.160, 156.500], ["M9", 92.160, 162.500], ["M9", 92.160, 168.500],
  ["M9", 132.160, 156.500], ["M9", 132.160, 162.500], ["M9", 132.160, 168.500], ["M9", 140.160, 156.500], ["M9", 140.160, 162.500], ["M9", 140.160, 168.500],
  ["M9", 12.160, 181.500], ["M9", 12.160, 187.500], ["M9", 12.160, 193.500],
  ["M9", 60.160, 181.500], ["M9", 60.160, 187.500], ["M9", 60.160, 193.500], ["M9", 68.160, 181.500], ["M9", 68.160, 187.500], ["M9", 68.160, 193.500],
  ["M9", 108.160, 181.500], ["M9", 108.160, 187.500], ["M9", 108.160, 193.500], ["M9", 116.160, 181.500], ["M9", 116.160, 187.500], ["M9", 116.160, 193.500],
  ["M9", 156.160, 181.500], ["M9", 156.160, 187.500], ["M9", 156.160, 193.500], ["M9", 164.160, 181.500], ["M9", 164.160, 187.500], ["M9", 164.160, 193.500],
  ["M9", 36.160, 206.500], ["M9", 36.160, 212.500], ["M9", 36.160, 218.500], ["M9", 44.160, 206.500], ["M9", 44.160, 212.500], ["M9", 44.160, 218.500],
  ["M9", 84.160, 206.500], ["M9", 84.160, 212.500], ["M9", 84.160, 218.500], ["M9", 92.160, 206.500], ["M9", 92.160, 212.500], ["M9", 92.160, 218.500],
  ["M9", 132.160, 206.500], ["M9", 132.160, 212.500], ["M9", 132.160, 218.500], ["M9", 140.160, 206.500], ["M9", 140.160, 212.500], ["M9", 140.160, 218.500],
  ["M9", 12.160, 231.500], ["M9", 12.160, 237.500], ["M9", 12.160, 243.500],
  ["M9", 60.160, 231.500], ["M9", 60.160, 237.500], ["M9", 60.160, 243.500], ["M9", 68.160, 231.500], ["M9", 68.160, 237.500], ["M9", 68.160, 243.500],
  ["M9", 108.160, 231.500], ["M9", 108.160, 237.500], ["M9", 108.160, 243.500], ["M9", 116.160, 231.500], ["M9", 116.160, 237.500], ["M9", 116.160, 243.500],
  ["M9", 156.160, 231.500], ["M9", 156.160, 237.500], ["M9", 156.160, 243.500], ["M9", 164.160, 231.500], ["M9", 164.160, 237.500], ["M9", 164.160, 243.500],
  ["M9", 36.160, 256.500], ["M9", 36.160, 262.500], ["M9", 36.160, 268.500], ["M9", 44.160, 256.500], ["M9", 44.160, 262.500], ["M9", 44.160, 268.500],
  ["M9", 84.160, 256.500], ["M9", 84.160, 262.500], ["M9", 84.160, 268.500], ["M9", 92.160, 256.500], ["M9", 92.160, 262.500], ["M9", 92.160, 268.500],
  ["M9", 132.160, 256.500], ["M9", 132.160, 262.500], ["M9", 132.160, 268.500], ["M9", 140.160, 256.500], ["M9", 140.160, 262.500], ["M9", 140.160, 268.500],
  ["M9", 12.160, 281.500], ["M9", 12.160, 287.500], ["M9", 12.160, 293.500],
  ["M9", 60.160, 281.500], ["M9", 60.160, 287.500], ["M9", 60.160, 293.500], ["M9", 68.160, 281.500], ["M9", 68.160, 287.500], ["M9", 68.160, 293.500],
  ["M9", 108.160, 281.500], ["M9", 108.160, 287.500], ["M9", 108.160, 293.500], ["M9", 116.160, 281.500], ["M9", 116.160, 287.500], ["M9", 116.160, 293.500],
  ["M9", 156.160, 281.500], ["M9", 156.160, 287.500], ["M9", 156.160, 293.500], ["M9", 164.160, 281.500], ["M9", 164.160, 287.500], ["M9", 164.160, 293.500],
  ["M9", 36.160, 306.500], ["M9", 36.160, 312.500], ["M9", 36.160, 318.500], ["M9", 44.160, 306.500], ["M9", 44.160, 312.500], ["M9", 44.160, 318.500],
  ["M9", 84.160, 306.500], ["M9", 84.160, 312.500], ["M9", 84.160, 318.500], ["M9", 92.160, 306.500], ["M9", 92.160, 312.500], ["M9", 92.160, 318.500],
  ["M9", 132.160, 306.500], ["M9", 132.160, 312.500], ["M9", 132.160, 318.500], ["M9", 140.160, 306.500], ["M9", 140.160, 312.500], ["M9", 140.160, 318.500],
  ["M9", 12.160, 331.500], ["M9", 12.160, 337.500], ["M9", 12.160, 343.500],
  ["M9", 60.160, 331.500], ["M9", 60.160, 337.500], ["M9", 60.160, 343.500], ["M9", 68.160, 331.500], ["M9", 68.160, 337.500], ["M9", 68.160, 343.500],
  ["M9", 108.160, 331.500], ["M9", 108.160, 337.500], ["M9", 108.160, 343.500], ["M9", 116.160, 331.500], ["M9", 116.160, 337.500], ["M9", 116.160, 343.500],
  ["M9", 156.160, 331.500], ["M9", 156.160, 337.500], ["M9", 156.160, 343.500], ["M9", 164.160, 331.500], ["M9", 164.160, 337.500], ["M9", 164.160, 343.500],
  ["M9", 36.160, 356.500], ["M9", 36.160, 362.500], ["M9", 36.160, 368.500], ["M9", 44.160, 356.500], ["M9", 44.160, 362.500], ["M9", 44.160, 368.500],
  ["M9", 84.160, 356.500], ["M9", 84.160, 362.500], ["M9", 84.160, 368.500], ["M9", 92.160, 356.500], ["M9", 92.160, 362.500], ["M9", 92.160, 368.500],
  ["M9", 132.160, 356.500], ["M9", 132.160, 362.500], ["M9", 132.160, 368.500], ["M9", 140.160, 356.500], ["M9", 140.160, 362.500], ["M9", 140.160, 368.500],
  ["M9", 12.160, 381.500], ["M9", 12.160, 387.500], ["M9", 12.160, 393.500],
  ["M9", 60.160, 381.500], ["M9", 60.160, 387.500], ["M9", 60.160, 393.500], ["M9", 68.160, 381.500], ["M9", 68.160, 387.500], ["M9", 68.160, 393.500],
  ["M9", 108.160, 381.500], ["M9", 108.160, 387.500], ["M9", 108.160, 393.500], ["M9", 116.160, 381.500], ["M9", 116.160, 387.500], ["M9", 116.160, 393.500],
  ["M9", 156.160, 381.500], ["M9", 156.160, 387.500], ["M9", 156.160, 393.500], ["M9", 164.160, 381.500], ["M9", 164.160, 387.500], ["M9", 164.160, 393.500],
  ["M9", 36.160, 406.500], ["M9", 36.160, 412.500], ["M9", 36.160, 418.500], ["M9", 44.160, 406.500], ["M9", 44.160, 412.500], ["M9", 44.160, 418.500],
  ["M9", 84.160, 406.500], ["M9", 84.160, 412.500], ["M9", 84.160, 418.500], ["M9", 92.160, 406.500], ["M9", 92.160, 412.500], ["M9", 92.160, 418.500],
  ["M9", 132.160, 406.500], ["M9", 132.160, 412.500], ["M9", 132.160, 418.500], ["M9", 140.160, 406.500], ["M9", 140.160, 412.500], ["M9", 140.160, 418.500],
  ["M9", 12.160, 431.500], ["M9", 12.160, 437.500], ["M9", 12.160, 443.500],
  ["M9", 60.160, 431.500], ["M9", 60.160, 437.500], ["M9", 60.160, 443.500], ["M9", 68.160, 431.500], ["M9", 68.160, 437.500], ["M9", 68.160, 443.500],
  ["M9", 108.160, 431.500], ["M9", 108.160, 437.500], ["M9", 108.160, 443.500], ["M9", 116.160, 431.500], ["M9", 116.160, 437.500], ["M9", 116.160, 443.500],
  ["M9", 156.160, 431.500], ["M9", 156.160, 437.500], ["M9", 156.160, 443.500], ["M9", 164.160, 431.500], ["M9", 164.160, 437.500], ["M9", 164.160, 443.500],
  ["M9", 36.160, 456.500], ["M9", 36.160, 462.500], ["M9", 36.160, 468.500], ["M9", 44.160, 456.500], ["M9", 44.160, 462.500], ["M9", 44.160, 468.500],
  ["M9", 84.160, 456.500], ["M9", 84.160, 462.500], ["M9", 84.160, 468.500], ["M9", 92.160, 456.500], ["M9", 92.160, 462.500], ["M9", 92.160, 468.500],
  ["M9", 132.160, 456.500], ["M9", 132.160, 462.500], ["M9", 132.160, 468.500], ["M9", 140.160, 456.500], ["M9", 140.160, 462.500], ["M9", 140.160, 468.500],
  ["M9", 12.160, 481.500], ["M9", 12.160, 487.500], ["M9", 12.160, 493.500],
  ["M9", 60.160, 481.500], ["M9", 60.160, 487.500], ["M9", 60.160, 493.500], ["M9", 68.160, 481.500], ["M9", 68.160, 487.500], ["M9", 68.160, 493.500],
  ["M9", 108.160, 481.500], ["M9", 108.160, 487.500], ["M9", 108.160, 493.500], ["M9", 116.160, 481.500], ["M9", 116.160, 487.500], ["M9", 116.160, 493.500],
  ["M9", 156.160, 481.500], ["M9", 156.160, 487.500], ["M9", 156.160, 493.500], ["M9", 164.160, 481.500], ["M9", 164.160, 487.500], ["M9", 164.160, 493.500],
  ["M9", 36.160, 506.500], ["M9", 36.160, 512.500], ["M9", 36.160, 518.500], ["M9", 44.160, 506.500], ["M9", 44.160, 512.500], ["M9", 44.160, 518.500],
  ["M9", 84.160, 506.500], ["M9", 84.160, 512.500], ["M9", 84.160, 518.500], ["M9", 92.160, 506.500], ["M9", 92.160, 512.500], ["M9", 92.160, 518.500],
  ["M9", 132.160, 506.500], ["M9", 132.160, 512.500], ["M9", 132.160, 518.500], ["M9", 140.160, 506.500], ["M9", 140.160, 512.500], ["M9", 140.160, 518.500],
  ["M9", 12.160, 531.500], ["M9", 12.160, 537.500], ["M9", 12.160, 543.500],
  ["M9", 60.160, 531.500], ["M9", 60.160, 537.500], ["M9", 60.160, 543.500], ["M9", 68.160, 531.500], ["M9", 68.160, 537.500], ["M9", 68.160, 543.500],
  ["M9", 108.160, 531.500], ["M9", 108.160, 537.500], ["M9", 108.160, 543.500], ["M9", 116.160, 531.500], ["M9", 116.160, 537.500], ["M9", 116.160, 543.500],
  ["M9", 156.160, 531.500], ["M9", 156.160, 537.500], ["M9", 156.160, 543.500], ["M9", 164.160, 531.500], ["M9", 164.160, 537.500], ["M9", 164.160, 543.500],
  ["M9", 36.160, 556.500], ["M9", 36.160, 562.500], ["M9", 36.160, 568.500], ["M9", 44.160, 556.500], ["M9", 44.160, 562.500], ["M9", 44.160, 568.500],
  ["M9", 84.160, 556.500], ["M9", 84.160, 562.500], ["M9", 84.160, 568.500], ["M9", 92.160, 556.500], ["M9", 92.160, 562.500], ["M9", 92.160, 568.500],
  ["M9", 132.160, 556.500], ["M9", 132.160, 562.500], ["M9", 132.160, 568.500], ["M9", 140.160, 556.500], ["M9", 140.160, 562.500], ["M9", 140.160, 568.500],
  ["M9", 12.160, 581.500], ["M9", 12.160, 587.500], ["M9", 12.160, 593.500],
  ["M9", 60.160, 581.500], ["M9", 60.160, 587.500], ["M9", 60.160, 593.500], ["M9", 68.160, 581.500], ["M9", 68.160, 587.500], ["M9", 68.160, 593.500],
  ["M9", 108.160, 581.500], ["M9", 108.160, 587.500], ["M9", 108.160, 593.500], ["M9", 116.160, 581.500], ["M9", 116.160, 587.500], ["M9", 116.160, 593.500],
  ["M9", 156.160, 581.500], ["M9", 156.160, 587.500], ["M9", 156.160, 593.500], ["M9", 164.160, 581.500], ["M9", 164.160, 587.500], ["M9", 164.160, 593.500],
  ["M9", 36.160, 606.500], ["M9", 36.160, 612.500], ["M9", 36.160, 618.500], ["M9", 44.160, 606.500], ["M9", 44.160, 612.500], ["M9", 44.160, 618.500],
  ["M9", 84.160, 606.500], ["M9", 84.160, 612.500], ["M9", 84.160, 618.500], ["M9", 92.160, 606.500], ["M9", 92.160, 612.500], ["M9", 92.160, 618.500],
  ["M9", 132.160, 606.500], ["M9", 132.160, 612.500], ["M9", 132.160, 618.500], ["M9", 140.160, 606.500], ["M9", 140.160, 612.500], ["M9", 140.160, 618.500],
  ["M9", 12.160, 631.500], ["M9", 12.160, 637.500], ["M9", 12.160, 643.500],
  ["M9", 60.160, 631.500], ["M9", 60.160, 637.500], ["M9", 60.160, 643.500], ["M9", 68.160, 631.500], ["M9", 68.160, 637.500], ["M9", 68.160, 643.500],
  ["M9", 108.160, 631.500], ["M9", 108.160, 637.500], ["M9", 108.160, 643.500], ["M9", 116.160, 631.500], ["M9", 116.160, 637.500], ["M9", 116.160, 643.500],
  ["M9", 156.160, 631.500], ["M9", 156.160, 637.500], ["M9", 156.160, 643.500], ["M9", 164.160, 631.500], ["M9", 164.160, 637.500], ["M9", 164.160, 643.500],
  ["M9", 36.160, 656.500], ["M9", 36.160, 662.500], ["M9", 36.160, 668.500], ["M9", 44.160, 656.500], ["M9", 44.160, 662.500], ["M9", 44.160, 668.500],
  ["M9", 84.160, 656.500], ["M9", 84.160, 662.500], ["M9", 84.160, 668.500], ["M9", 92.160, 656.500], ["M9", 92.160, 662.500], ["M9", 92.160, 668.500],
  ["M9", 132.160, 656.500], ["M9", 132.160, 662.500], ["M9", 132.160, 668.500], ["M9", 140.160, 656.500], ["M9", 140.160, 662.500], ["M9", 140.160, 668.500],
  ["M9", 12.160, 681.500], ["M9", 12.160, 687.500], ["M9", 12.160, 693.500],
  ["M9", 60.160, 681.500], ["M9", 60.160, 687.500], ["M9", 60.160, 693.500], ["M9", 68.160, 681.500], ["M9", 68.160, 687.500], ["M9", 68.160, 693.500],
  ["M9", 108.160, 681.500], ["M9", 108.160, 687.500], ["M9", 108.160, 693.500], ["M9", 116.160, 681.500], ["M9", 116.160, 687.500], ["M9", 116.160, 693.500],
  ["M9", 156.160, 681.500], ["M9", 156.160, 687.500], ["M9", 156.160, 693.500], ["M9", 164.160, 681.500], ["M9", 164.160, 687.500], ["M9", 164.160, 693.500],
  ["M9", 36.160, 706.500], ["M9", 36.160, 712.500], ["M9", 36.160, 718.500], ["M9", 44.160, 706.500], ["M9", 44.160, 712.500], ["M9", 44.160, 718.500],
  ["M9", 84.160, 706.500], ["M9", 84.160, 712.500], ["M9", 84.160, 718.500], ["M9", 92.160, 706.500], ["M9", 92.160, 712.500], ["M9", 92.160, 718.500],
  ["M9", 132.160, 706.500], ["M9", 132.160, 712.500], ["M9", 132.160, 718.500], ["M9", 140.160, 706.500], ["M9", 140.160, 712.500], ["M9", 140.160, 718.500],
  ["M9", 12.160, 731.500], ["M9", 12.160, 737.500], ["M9", 12.160, 743.500],
  ["M9", 60.160, 731.500], ["M9", 60.160, 737.500], ["M9", 60.160, 743.500], ["M9", 68.160, 731.500], ["M9", 68.160, 737.500], ["M9", 68.160, 743.500],
  ["M9", 108.160, 731.500], ["M9", 108.160, 737.500], ["M9", 108.160, 743.500], ["M9", 116.160, 731.500], ["M9", 116.160, 737.500], ["M9", 116.160, 743.500],
  ["M9", 156.160, 731.500], ["M9", 156.160, 737.500], ["M9", 156.160, 743.500], ["M9", 164.160, 731.500], ["M9", 164.160, 737.500], ["M9", 164.160, 743.500],
  ["M9", 36.160, 756.500], ["M9", 36.160, 762.500], ["M9", 36.160, 768.500], ["M9", 44.160, 756.500], ["M9", 44.160, 762.500], ["M9", 44.160, 768.500],
  ["M9", 84.160, 756.500], ["M9", 84.160, 762.500], ["M9", 84.160, 768.500], ["M9", 92.160, 756.500], ["M9", 92.160, 762.500], ["M9", 92.160, 768.500],
  ["M9", 132.160, 756.500], ["M9", 132.160, 762.500], ["M9", 132.160, 768.500], ["M9", 140.160, 756.500], ["M9", 140.160, 762.500], ["M9", 140.160, 768.500],
  ["M9", 12.160, 781.500], ["M9", 12.160, 787.500], ["M9", 12.160, 793.500],
  ["M9", 60.160, 781.500], ["M9", 60.160, 787.500], ["M9", 60.160, 793.500], ["M9", 68.160, 781.500], ["M9", 68.160, 787.500], ["M9", 68.160, 793.500],
  ["M9", 108.160, 781.500], ["M9", 108.160, 787.500], ["M9", 108.160, 793.500], ["M9", 116.160, 781.500], ["M9", 116.160, 787.500], ["M9", 116.160, 793.500],
  ["M9", 156.160, 781.500], ["M9", 156.160, 787.500], ["M9", 156.160, 793.500], ["M9", 164.160, 781.500], ["M9", 164.160, 787.500], ["M9", 164.160, 793.500],
  ["M9", 36.160, 806.500], ["M9", 36.160, 812.500], ["M9", 36.160, 818.500], ["M9", 44.160, 806.500], ["M9", 44.160, 812.500], ["M9", 44.160, 818.500],
  ["M9", 84.160, 806.500], ["M9", 84.160, 812.500], ["M9", 84.160, 818.500], ["M9", 92.160, 806.500], ["M9", 92.160, 812.500], ["M9", 92.160, 818.500],
  ["M9", 132.160, 806.500], ["M9", 132.160, 812.500], ["M9", 132.160, 818.500], ["M9", 140.160, 806.500], ["M9", 140.160, 812.500], ["M9", 140.160, 818.500],
  ["M9", 12.160, 831.500], ["M9", 12.160, 837.500], ["M9", 12.160, 843.500],
  ["M9", 60.160, 831.500], ["M9", 60.160, 837.500], ["M9", 60.160, 843.500], ["M9", 68.160, 831.500], ["M9", 68.160, 837.500], ["M9", 68.160, 843.500],
  ["M9", 108.160, 831.500], ["M9", 108.160, 837.500], ["M9", 108.160, 843.500], ["M9", 116.160, 831.500], ["M9", 116.160, 837.500], ["M9", 116.160, 843.500],
  ["M9", 156.160, 831.500], ["M9", 156.160, 837.500], ["M9", 156.160, 843.500], ["M9", 164.160, 831.500], ["M9", 164.160, 837.500], ["M9", 164.160, 843.500],
  ["M9", 36.160, 856.500], ["M9", 36.160, 862.500], ["M9", 36.160, 868.500], ["M9", 44.160, 856.500], ["M9", 44.160, 862.500], ["M9", 44.160, 868.500],
  ["M9", 84.160, 856.500], ["M9", 84.160, 862.500], ["M9", 84.160, 868.500], ["M9", 92.160, 856.500], ["M9", 92.160, 862.500], ["M9", 92.160, 868.500],
  ["M9", 132.160, 856.500], ["M9", 132.160, 862.500], ["M9", 132.160, 868.500], ["M9", 140.160, 856.500], ["M9", 140.160, 862.500], ["M9", 140.160, 868.500],
  ["M9", 12.160, 881.500], ["M9", 12.160, 887.500], ["M9", 12.160, 893.500],
  ["M9", 60.160, 881.500], ["M9", 60.160, 887.500], ["M9", 60.160, 893.500], ["M9", 68.160, 881.500], ["M9", 68.160, 887.500], ["M9", 68.160, 893.500],
  ["M9", 108.160, 881.500], ["M9", 108.160, 887.500], ["M9", 108.160, 893.500], ["M9", 116.160, 881.500], ["M9", 116.160, 887.500], ["M9", 116.160, 893.500],
  ["M9", 156.160, 881.500], ["M9", 156.160, 887.500], ["M9", 156.160, 893.500], ["M9", 164.160, 881.500], ["M9", 164.160, 887.500], ["M9", 164.160, 893.500],
  ["M9", 36.160, 906.500], ["M9", 36.160, 912.500], ["M9", 36.160, 918.500], ["M9", 44.160, 906.500], ["M9", 44.160, 912.500], ["M9", 44.160, 918.500],
  ["M9", 84.160, 906.500], ["M9", 84.160, 912.500], ["M9", 84.160, 918.500], ["M9", 92.160, 906.500], ["M9", 92.160, 912.500], ["M9", 92.160, 918.500],
  ["M9", 132.160, 906.500], ["M9", 132.160, 912.500], ["M9", 132.160, 918.500], ["M9", 140.160, 906.500], ["M9", 140.160, 912.500], ["M9", 140.160, 918.500],
  ["M9", 12.160, 931.500], ["M9", 12.160, 937.500], ["M9", 12.160, 943.500],
  ["M9", 60.160, 931.500], ["M9", 60.160, 937.500], ["M9", 60.160, 943.500], ["M9", 68.160, 931.500], ["M9", 68.160, 937.500], ["M9", 68.160, 943.500],
  ["M9", 108.160, 931.500], ["M9", 108.160, 937.500], ["M9", 108.160, 943.500], ["M9", 116.160, 931.500], ["M9", 116.160, 937.500], ["M9", 116.160, 943.500],
  ["M9", 156.160, 931.500], ["M9", 156.160, 937.500], ["M9", 156.160, 943.500], ["M9", 164.160, 931.500], ["M9", 164.160, 937.500], ["M9", 164.160, 943.500],
]
