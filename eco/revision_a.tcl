# Revision A's cells, which revision B's rounds count against the customer's limits: 5% of each level's
# instances touched at the most, and an SLVT share of at most eco_slvt_limit percent. Fill, taps, decaps,
# memories and partitions are not counted. Shared by eco/start.tcl, eco/partition_b.tcl and eco/cluster_b.tcl.

proc counted {master} {
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# load_revision_a: revision A's counted cells into ::start, as eco/start.tcl wrote them (name master x y),
# and into ::limit the most that revision B may touch
proc load_revision_a {} {
  set ::start {}
  set input [open $::env(START_CELLS)]
  while {[gets $input line] >= 0} {
    lassign $line name master x y
    dict set ::start $name [list $master $x $y]
  }
  close $input
  set ::limit [expr {int($::eco_touch_limit * [dict size $::start])}]
}

# cells of revision A that changed master or place or are gone, and cells that are new
proc touched_instances {} {
  set touched {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    set now [list [$master getName] {*}[$inst getLocation]]
    if {![dict exists $::start $name] || [dict get $::start $name] ne $now} {
      lappend touched $name
    }
  }
  dict for {name cell} $::start {
    if {![dict exists $present $name]} {
      lappend touched $name
    }
  }
  return $touched
}

# check_touched WHEN ID: print the count of touched cells, and stop with FLW error ID when it is over the limit
proc check_touched {when id} {
  set touched [touched_instances]
  puts "eco: [llength $touched] of [dict size $::start] cells touched $when, limit $::limit"
  if {[llength $touched] > $::limit} {
    utl::error FLW $id "[llength $touched] touched cells are over the limit of $::limit"
  }
}

proc report_vt_share {id} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[counted $master]} {
      incr total
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set share [expr {100.0 * $slvt / $total}]
  puts [format "eco: %d of %d cells SLVT, %.1f%%" $slvt $total $share]
  if {$share > $::eco_slvt_limit} {
    utl::error FLW $id [format "SLVT share %.1f%% is over %g%%" $share $::eco_slvt_limit]
  }
}
