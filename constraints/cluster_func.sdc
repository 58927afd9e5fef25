# revision B sets CORE_PERIOD to 943
set core_period 980
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

set fabric_period 2000
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# scan_mode is 0 outside test, so the reset bypass is closed
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] cluster_common.sdc]

# partition chains
# Setup on the chains through the partitions is false here and timed in shift, at 10 ns. With scan_en
# at 0 a partition's scan inputs select nothing, as the rtl check of signoff/pcv_partition.toml proves
# (the netlist equals the RTL with scan_en held at 0), and its RTL ties scan_out low. Hold is kept,
# because the same paths take the same hold check in shift.
set_false_path -setup -from [get_ports $partition_scan_in]
set_false_path -setup -to [get_ports $partition_scan_out]
