# revision B sets CORE_PERIOD to 943
set core_period 980
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
# core_clk has no driving cell here, because the partition views are written from this file and
# write_timing_model would add the driver to every arc.
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join [file dirname [info script]] partition_common.sdc]

# scan enable
# scan_en is left free here rather than held, so that the flow also repairs hold on the shift paths.
# Sign-off holds it at 0 or 1 in every mode, so its own tree needs no hold buffers, which would only
# cost setup, and it takes no input budget.
set_input_delay {*}$core_mean -max 0 [get_ports scan_en]
set_input_delay {*}$core_mean -min 0 [get_ports scan_en]
# the tree of scan_en is constant in every sign-off mode
set_false_path -hold -from [get_ports scan_en]
