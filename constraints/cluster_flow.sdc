# revision B sets CORE_PERIOD to 943
set core_period 980
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

set fabric_period 2000
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

source [file join [file dirname [info script]] cluster_common.sdc]

# hold guard band into the partitions
# Flat timing reads hold inside a partition 4 to 6 ps worse than its view does, so the flow repairs
# hold on the inputs that reach partitions and registers against a min input delay of -8 ps. Sign-off
# keeps 0. A band of 15 ps cost 1,461 hold buffers on the routes and the setup of the ingress pins,
# while the hold round on the routed cluster's extraction now takes up what the global routes misjudge.
set_input_delay {*}$core_mean -min -8 [get_ports in_*]
set_input_delay {*}$core_mean -min -8 [get_ports $core_scan_in]

# scan enable and test mode
# Both are held at 0 as in the functional sign-off mode. Shift mode times the tree of scan_en at the shift
# period, against a change at 40% to 60% of it, and holds scan_mode at 1. The hold checks into the scan
# inputs of the flops stay, so that repair still covers the shift paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# partition chains
# Setup on the chains through the partitions is false, as in the functional constraints, and these
# chains shift at 10 ns. Their hold stays, so that repair covers the real shift paths.
set_false_path -setup -from [get_ports $partition_scan_in]
set_false_path -setup -to [get_ports $partition_scan_out]
