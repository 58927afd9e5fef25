# Sourced in a session that holds the design with its tree, constraints and parasitics. Late arrivals
# are the slowest corner's and early ones the fastest's.
proc latency_summary {label times} {
  set count [llength $times]
  if {$count == 0} {
    utl::error FLW 901 "no $label clock pin has an arrival"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "clock latency %s: min %.1f, max %.1f, mean %.1f ps, skew %.1f ps over %d pins" \
    $label $low $high $mean [expr {$high - $low}] $count]
  return $mean
}

set late {}
set early {}
set memory_pins {}
foreach pin [all_registers -clock_pins] {
  set arrival_late [get_property $pin arrival_max_rise]
  set arrival_early [get_property $pin arrival_min_rise]
  if {$arrival_late eq "" || $arrival_early eq ""} {
    utl::error FLW 902 "[get_full_name $pin] has no clock arrival"
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend memory_pins [list [get_full_name $pin] $arrival_late $arrival_early]
  } else {
    lappend late $arrival_late
    lappend early $arrival_early
  }
}

set mean_late [latency_summary "late at registers" $late]
set mean_early [latency_summary "early at registers" $early]
foreach pin [lsort -index 0 $memory_pins] {
  lassign $pin name arrival_late arrival_early
  puts [format "clock latency at %s: late %.1f ps (%+.1f from the registers' mean), early %.1f ps (%+.1f)" \
    $name $arrival_late [expr {$arrival_late - $mean_late}] $arrival_early [expr {$arrival_early - $mean_early}]]
}

# port registers against the mean
set port_late {}
foreach inst [port_registers] {
  lappend port_late [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
}
if {[llength $port_late] == 0} {
  utl::error FLW 903 "no port register found"
}
puts [format "clock latency at port registers: %+.1f to %+.1f ps from the registers' mean, %d registers" \
  [expr {[tcl::mathfunc::min {*}$port_late] - $mean_late}] [expr {[tcl::mathfunc::max {*}$port_late] - $mean_late}] \
  [llength $port_late]]
