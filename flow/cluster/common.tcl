source [file dirname [info script]]/../scripts/common.tcl

set partition_views $::env(PARTITION_VIEWS)

proc read_cluster_lefs {} {
  read_physical_views
  read_lef $::partition_views/pcv_partition.lef
}

# slow and fast corners, each with its own view of the partition
proc read_cluster_corners {} {
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::partition_views/pcv_partition_$corner.lib
  }
}

proc read_cluster_constraints {} {
  read_sdc $::env(CLUSTER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_cluster {{clock_tree_built 0}} {
  read_cluster_corners
  read_db $::env(STAGE_INPUT)
  set ::clock_tree_built $clock_tree_built
  read_cluster_constraints
}

proc partitions {} {
  set found {}
  foreach inst [instances_of pcv_partition] {
    if {![regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 1001 "no partition index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc cell_counts {} {
  set cells 0
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {(?:^|/)(clkbuf|delaybuf|hold|input|output)[^/]*$} [$inst getName] -> kind]} {
      dict incr added $kind
    }
  }
  set counts [list cells $cells]
  foreach kind {input output clkbuf delaybuf hold} {
    lappend counts $kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
  }
  return $counts
}

proc report_cells {} {
  set counts [cell_counts]
  puts [format "placed: %d cells, %d input and %d output port buffers, %d clock and %d delay buffers, %d hold buffers" \
    {*}[lmap key {cells input output clkbuf delaybuf hold} {dict get $counts $key}]]
}

proc report_slack {} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s setup: wns %.1f ps, tns %.1f ps; hold: wns %.1f ps, tns %.1f ps" $corner {*}$figures]
  }
}

# The partition's own clock latency at a corner, midway between its Liberty's min_clock_tree_path and
# max_clock_tree_path rise values, in ps.
proc partition_latency {corner} {
  set file [open $::partition_views/pcv_partition_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    utl::error FLW 1002 "pcv_partition_$corner.lib has no core_clk pin"
  }
  set text [string range $text $start end]
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 1003 "pcv_partition_$corner.lib gives no ${kind}_clock_tree_path for core_clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# clock arrivals, each midway between early and late at one corner
# Registers are the top's own, and a partition's clock pin is shown with its own latency added, against
# the mean of the top's core_clk registers.
proc report_clock_balance {} {
  set means {}
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    foreach corner {SS FF} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $corner $mean
      puts [format "clock latency %s %s: registers min %.1f, max %.1f, mean %.1f ps, skew %.1f ps over %d pins" \
        $clock $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    }
  }
  foreach corner {SS FF} {
    set inside [partition_latency $corner]
    set arrivals {}
    foreach inst [partitions] {
      set pin [get_pins "[$inst getName]/core_clk"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set arrival [expr {1e12 * [dict get $times core_clk $corner]}]
      lappend arrivals $arrival
      puts [format "clock latency %s %s: pin %.1f ps, with the partition's %.1f ps %.1f ps (%+.1f from the registers' mean)" \
        [$inst getName] $corner $arrival $inside [expr {$arrival + $inside}] \
        [expr {$arrival + $inside - [dict get $means core_clk $corner]}]]
    }
    puts [format "clock latency partition pins %s: min %.1f, max %.1f ps, skew %.1f ps" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
