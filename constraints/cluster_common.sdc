set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# transition limit
# The partition views carry no transition limit on their pins, and their checks are scalar, so a long
# net into a partition pin could arrive at any slew unseen. The standard cells' Liberty limit, 320 ps at
# every corner, is set on the whole design: on the extraction of the last layout, scan nets from the
# north edge reached partition scan inputs at up to 4.9 ns at SS.
set_max_transition 320 [current_design]

# on-chip variation
# The memories sit inside the partition views, which are written for every corner, so they take no 10% derate here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock crossings
# core_clk and fabric_clk are asynchronous. A crossing is bounded by one period of the clock that captures it,
# and clock groups are not used because they would remove that bound.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
# core to fabric, bounded by one fabric period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $fabric_period
# a synchronizer takes any arrival time, so hold is not checked across the clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# no hold check from core to fabric either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# core reset
# core_rst_n is asynchronous at the port and reaches only the reset synchronizer and its test bypass,
# so its paths are bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# the synchronizer takes the release at any time, so hold is not checked
set_false_path -hold -from [get_ports core_rst_n]

# counter read
# The select registers of the slave change one fabric cycle before count_req rises, and count_value is
# loaded on the core edge after u_count_read.u_req_sync has passed the request through its two flops.
# The select is then stable for at least two core periods at the load, so the mux is bounded by two.
set count_select [get_cells {u_ahb_slave/count_part* u_ahb_slave/count_index*}]
set count_holding [get_cells {u_count_read/count_value*}]
set_max_delay -ignore_clock_latency -from $count_select -to $count_holding [expr {2 * $core_period}]

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]
set fabric_mean [at_mean_arrival fabric_clk]

# ingress, west edge
set_input_delay {*}$core_mean -max [expr {0.40 * $core_period}] [get_ports in_*]
set_input_delay {*}$core_mean -min 0 [get_ports in_*]

# egress, east edge
set_output_delay {*}$core_mean -max [expr {0.45 * $core_period}] [get_ports out_*]
set_output_delay {*}$core_mean -min 0 [get_ports out_*]

# core reset
# The zero input delay only gives core_rst_n a clock, so that check_setup counts the synchronizer as
# constrained. The set_max_delay above remains its bound. The delay takes no mean reference, because
# -ignore_clock_latency would keep the reference pin's latency in the launch and the bound would no
# longer count from the port.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# AHB-Lite, north edge
# fabric_rst_n is released synchronously to fabric_clk, so it is timed with the bus inputs.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric_mean -max [expr {0.50 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric_mean -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_mean -max [expr {0.50 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric_mean -min 0 $ahb_outputs

# scan, north edge
# The last chain holds the top's fabric_clk registers, and every other chain is on core_clk.
set fabric_chain 169
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_mean -max [expr {0.50 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_mean -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_mean -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_mean -min 0 [get_ports $core_scan_out]

# the first chains pass straight through to and from the partitions' scan pins
set partition_chains 160
set partition_scan_in [lrange $core_scan_in 0 [expr {$partition_chains - 1}]]
set partition_scan_out [lrange $core_scan_out 0 [expr {$partition_chains - 1}]]

set_input_delay {*}$fabric_mean -max [expr {0.50 * $fabric_period}] [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_mean -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_mean -max [expr {0.50 * $fabric_period}] [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_mean -min 0 [get_ports "scan_out\[$fabric_chain\]"]
