set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

set fabric_period 10000
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# the tester drives the core reset straight to the registers, past its synchronizer
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] cluster_common.sdc]

# scan enable
# The tester changes scan_en between shift edges, at 40% to 60% of the period, for example from a register
# on the falling edge of the shift clock. Its tree is timed here to every scan flop, clock gate and partition
# pin, on both clocks.
set_input_delay {*}$core_mean -max [expr {0.60 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_mean -min [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$fabric_mean -max [expr {0.60 * $fabric_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_mean -min [expr {0.40 * $fabric_period}] [get_ports scan_en] -add_delay
