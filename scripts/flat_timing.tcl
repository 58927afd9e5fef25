# Flat timing of the cluster with every partition's own netlist and parasitics, one corner and mode a
# session. The sign-off runs of both levels provide the netlists and SPEF files:
#   FLAT_CLUSTER    sign-off folder of the cluster (layout/final.v, parasitics/CORNER.spef)
#   FLAT_PARTITION  sign-off folder of the partition
#   FLAT_CORNER     SS or FF
#   FLAT_MODE       func or shift
#   FLOW_VARS       the partition's flow variables, for the platform's Liberty files
# The script ends with an error when any path misses or when a port group has no path.
# OpenROAD flattens the hierarchy on linking, so this script runs in sta, which names the command suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source flow/scripts/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set cluster_out $::env(FLAT_CLUSTER)
set partition_out $::env(FLAT_PARTITION)

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $partition_out/layout/final.v
read_verilog $cluster_out/layout/final.v
link_design pcv_cluster

# parasitics
set partitions [lsort [lmap cell [get_cells -hierarchical * -filter "ref_name == pcv_partition"] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  error "expected 8 partitions in the cluster netlist, found [llength $partitions]"
}
read_spef $cluster_out/parasitics/$corner.spef
foreach partition $partitions {
  read_spef -path $partition $partition_out/parasitics/$corner.spef
}

# constraints of the cluster, with the memories' factors of this corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/cluster_$mode.sdc
source constraints/partition_corners.sdc

# results
set failed 0
set groups [dict get {
  func {in_* {max min} out_* {max min} ahb_* {max min}}
  shift {scan_in* {max min} scan_out* {max min} scan_en {max min}}
} $mode]
puts "flat timing of pcv_cluster, $mode mode, $corner"
foreach {delay} {max min} {
  set slack [expr {1e12 * [sta::worst_slack_cmd $delay]}]
  puts [format "worst %s slack: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  if {$slack < 0} {
    set failed 1
  }
}
foreach {pattern delays} $groups {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    puts "FAIL $pattern: no port"
    set failed 1
    continue
  }
  foreach delay $delays {
    if {[string match out_* $pattern]} {
      set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -through $ports -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "FAIL $pattern: no $delay path"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "ports %-6s %s: %.1f ps, %s to %s" $pattern $delay $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
report_checks -path_delay min_max -group_path_count 10 -digits 1

if {$failed} {
  puts "FAIL flat timing, $mode mode, $corner"
  exit 1
}
puts "PASS flat timing, $mode mode, $corner"
