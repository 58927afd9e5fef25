source $::env(FLOW_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source $::env(STAGE_SETTINGS)
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# slow corner only, as in synthesis
proc read_timing_views {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(PARTITION_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage_input {} {
  read_timing_views
  read_db $::env(STAGE_INPUT)
  read_constraints
}

# The memories have typical views only, which serve every corner.
proc corner_libraries {corner} {
  switch $corner {
    SS { return $::env(LIB_FILES) }
    TT { return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { return [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  }
  utl::error FLW 1 "no libraries for corner $corner"
}

# slow and fast corners from the clock tree on, so that hold is repaired where sign-off finds it
# The fast SIMPLE libraries are a later release whose xp5 cells have arcs that the slow ones lack.
# Those cells are never used, and the warnings would read as a constraint that matches nothing.
proc read_corner_views {} {
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_clocked_input {} {
  read_corner_views
  read_db $::env(STAGE_INPUT)
  set ::clock_tree_built 1
  read_constraints
}

# The platform bars the HB delay cells with every other xp67 cell. Hold repair alone may use them, since
# one gives the 30 ps that an ingress pin needs at FF, where it took three buffers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
}

# registers at the ports, through buffers and inverters
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] || [string match DFF* $master]} {
            if {[[$iterm getMTerm] getName] in {D Q QN}} {
              dict set found $inst 1
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
