set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories
# The SRAMs have typical views only, so they take the ASAP7 cells' SS and FF ratios with 5% on top
# (Design plan, Budgets). The flow times SS and FF under one SDC, so one set serves both corners.
# OpenSTA multiplies a hold time by the early factor. Hold binds at FF only, so the hold times take the
# fast factor. With the slow one, repair put 160 ps delay cells on the table's address and broke setup
# at SS, while the memories' hold at SS had 60 ps to spare.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.66 -cell_delay $memory_cells
set_timing_derate -late 1.57 -cell_delay $memory_cells
set_timing_derate -early 1.10 -cell_check $memory_cells
set_timing_derate -late 1.66 -cell_check $memory_cells

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]

# ingress, west edge
# The cluster's ports have 40% in and 45% out. Each partition pin gets 5% more, which the cluster
# spends in its port buffers and the wires to the partition.
set_input_delay {*}$core_mean -max [expr {0.45 * $core_period}] [get_ports in_*]
set_input_delay {*}$core_mean -min 0 [get_ports in_*]

# egress, east edge
set_output_delay {*}$core_mean -max [expr {0.50 * $core_period}] [get_ports out_*]
set_output_delay {*}$core_mean -min 0 [get_ports out_*]

# table writes, counter events, reset and scan, north edge
set north_inputs [get_ports {cfg_req cfg_addr* cfg_data* scan_in*}]
set_input_delay {*}$core_mean -max [expr {0.50 * $core_period}] $north_inputs
set_input_delay {*}$core_mean -min 0 $north_inputs

# core_rst_n comes from a register of the cluster in the channel beside the partition, so it is an
# ordinary synchronous input with a quarter of the period. The table's write enable and address need
# about 100 ps of hold delay on it at FF, which takes up to 300 ps at SS.
set_input_delay {*}$core_mean -max [expr {0.25 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_mean -min 0 [get_ports core_rst_n]

set north_outputs [get_ports {cfg_ack cfg_held stat_* scan_out*}]
set_output_delay {*}$core_mean -max [expr {0.50 * $core_period}] $north_outputs
set_output_delay {*}$core_mean -min 0 $north_outputs
