source [file dirname [info script]]/common.tcl

# the nets of an ECO routed in a session of their own
# The stage hands over its block as DEF, with its global routes and the names of the nets to route. Every
# other net becomes special, which the router takes for fixed shapes and never visits, so that it works
# only on the tiles that the routed nets cross. The routed nets' wiring goes back as wire codes. The
# router stops after its sixth iteration: what it leaves then lies against wires that it may not move,
# and the stage routes those nets again. Read from the stage's .odb instead of the DEF, the block
# crashed the router.
read_physical_views
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# a wire as a list of codes, each a code name and its operands
# Points and vias keep their junction ids, to which the junction codes refer. A rule follows its path.
proc wire_codes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set codes {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend codes [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend codes [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend codes [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend codes [list point $id {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend codes [list point $id {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend codes [list via $id [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend codes [list tech_via $id [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend codes [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend codes [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend codes [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lset codes end [concat [lindex $codes end] [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]]
      } default {
        utl::error FLW 2102 "unknown wire code $opcode on [[$wire getNet] getName]"
      }
  }
  return $codes
}

set file [open $::env(ECO_NETS)]
set routed {}
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 2101 "net $name to route is not in $::env(ECO_DEF)"
  }
  dict set routed $name $net
}
close $file

# nets held as special wires
# Patches are read from the wire codes, since the path iterator skips them. Boxes take a shape type
# other than NONE: the router widens a NONE box by half its width at both ends.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set boxes {}
  set vias {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend vias [list [expr {$via eq "NULL" ? [$shape getVia] : $via}] {*}[$shape getViaXY]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set layer NULL
  foreach code [wire_codes $wire] {
    set operands [lassign $code kind]
    switch -- $kind {
      path {
        set layer [$tech findLayer [lindex $operands 0]]
      }
      junction - short - vwire {
        set layer [$tech findLayer [lindex $operands 1]]
        set point [$wire getCoord [lindex $operands 0]]
        set last [list [$point getX] [$point getY]]
      }
      point {
        set last [lrange $operands 1 2]
      }
      via - tech_via {
        set via [expr {$kind eq "via" ? [$block findVia [lindex $operands 1]] : [$tech findVia [lindex $operands 1]]}]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $last x y
        lassign $operands x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box COREWIRE
  }
  foreach via $vias {
    odb::dbSBox_create $swire {*}$via COREWIRE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: [dict size $routed] nets to route, $held held as special wires"

# guides of the routed nets alone
set file [open $::env(ECO_GUIDES)]
set guides [open $::env(ECO_WIRES).guide w]
set keep 0
while {[gets $file line] >= 0} {
  if {$line ne "(" && $line ne ")" && [llength $line] == 1} {
    set keep [dict exists $routed $line]
  }
  if {$keep} {
    puts $guides $line
  }
}
close $file
close $guides
read_guides $::env(ECO_WIRES).guide

set_routing_layers {*}$::env(ECO_LAYERS)
detailed_route \
  -output_drc $::env(ECO_WIRES).drc.rpt \
  -droute_end_iter 6 \
  -verbose 1
puts "eco route: router violations: [drt::detailed_route_num_drvs]"

# wiring of the routed nets
set file [open $::env(ECO_WIRES) w]
foreach {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    puts $file [list $name [wire_codes [$net getWire]]]
  }
}
close $file
