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
# Its own tree is timed at the functional period with no input delay, which bounds it well inside the
# window of the shift mode, where it changes between 40% and 70% of the 10 ns period.
set_input_delay {*}$core_mean -max 0 [get_ports scan_en]
set_input_delay {*}$core_mean -min 0 [get_ports scan_en]
# Hold from scan_en is not repaired. Shift mode checks it against a change no earlier than 4 ns after
# the edge, so hold buffers on its tree would only cost setup.
set_false_path -hold -from [get_ports scan_en]
