# ingress valid, in the ECO rounds on the routed partition only
# in_valid has two loads with opposite needs. The clock gate of the ingress bank sits high in the tree,
# so its early clock makes its enable's setup the pin's setup time in the partition's views. The
# valid[0] register is clocked late, so its hold is the pin's hold time, and the tree stage's hold repair
# put its delay cell on the port, ahead of both loads. At the cluster both are timed against clocks near
# 1 ns, whose 5% derates take about 90 ps of the pin's window. The ECO rounds therefore time in_valid
# against 15% more input delay and a hold band of 40 ps, so that repair shortens the path to the gate and
# delays only the path to the register. Placement, the tree and sign-off keep the budgets of
# partition_common.sdc.
set core_period [get_property [get_clocks core_clk] period]
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max [expr {0.60 * $core_period}] [get_ports in_valid]
set_input_delay {*}$core_mean -min -40 [get_ports in_valid]
