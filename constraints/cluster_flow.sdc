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
# Both are left free here rather than held, so that the flow also repairs hold on the shift paths.
# Sign-off holds each at 0 or 1 in every mode, so their own trees need no hold buffers, which would
# only cost setup, and they take no input budget.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_mean -max 0 $test_inputs
set_input_delay {*}$core_mean -min 0 $test_inputs
# the trees of scan_en and scan_mode are constant in every sign-off mode
set_false_path -hold -from $test_inputs
# The tester changes both only while the clocks run at the shift period of cluster_shift.sdc, so their
# setup to core_clk is bounded by the whole core periods that fit in one shift period. scan_en crosses
# about 900 um from the north edge to partition 0 and cannot reach it in one core period.
set shift_period 10000
set_multicycle_path -setup [expr {int($shift_period / $core_period)}] -from $test_inputs -to [get_clocks core_clk]

# partition chains
# Setup on the chains through the partitions is false, as in the functional constraints, and these
# chains shift at 10 ns. Their hold stays, so that repair covers the real shift paths.
set_false_path -setup -from [get_ports $partition_scan_in]
set_false_path -setup -to [get_ports $partition_scan_out]
