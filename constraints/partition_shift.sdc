set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

source [file join [file dirname [info script]] partition_common.sdc]

# scan enable
# The tester changes scan_en between shift edges, at 40% to 60% of the period at the cluster's port, and
# the cluster's tree takes up to another 10%. Its tree is timed here to every scan flop and clock gate.
set_input_delay {*}$core_mean -max [expr {0.70 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_mean -min [expr {0.40 * $core_period}] [get_ports scan_en]
