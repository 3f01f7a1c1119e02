set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)

proc open_stage {name} {
  read_db $::out/$name.odb
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  write_db $::out/$name.odb
}

# cells outside the switched region, and how they are found
proc in_core {inst} {
  return [regexp {^u_core[/.]} [$inst getName]]
}

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" || [string match "CORE_*" [[$inst getMaster] getType]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Every member of the always-on groups, taps included, goes on VDD_AON. The region option of
# add_global_connection has left cells on the first rule's net, so the pins are moved here.
proc connect_always_on {} {
  set block [ord::get_db_block]
  set net [$block findNet VDD_AON]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block VDD_AON]
    $net setSpecial
    $net setSigType POWER
  }
  set count 0
  foreach strip {aon_south aon_west aon_east} {
    foreach inst [[$block findGroup $strip] getInsts] {
      set iterm [$inst findITerm VDD]
      if {$iterm eq "NULL"} {
        continue
      }
      # dont_touch refuses any connection, supply pins too, so it is lifted for the move
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $iterm setSpecial
      $inst setDoNotTouch $keep
      incr count
    }
  }
  puts "always-on supply pins on VDD_AON: $count"
  return $count
}

# supply pins of every cell on the net of its region; before legal placement the grid is
# checked without the cells
proc check_supplies {{legal 1}} {
  set floating 0
  set wrong 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr floating
        continue
      }
      set group [$inst getGroup]
      set always_on [expr {$group ne "NULL" && [string match aon_* [$group getName]]}]
      set want [expr {$pin eq "VSS" ? "VSS" : ($always_on ? "VDD_AON" : "VDD_SW")}]
      if {[$net getName] ne $want} {
        incr wrong
      }
    }
  }
  puts "supply pins: $floating unconnected, $wrong on the wrong net"
  set failed [expr {$floating + $wrong > 0}]
  foreach net {VDD_SW VDD_AON VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "Error: $net: $message"
      set failed 1
    }
  }
  return $failed
}

# macros placed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set failed 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      puts "Error: macro $name is not fixed"
      set failed 1
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      set failed 1
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "Error: macro $name is off the manufacturing grid"
      set failed 1
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "Error: macros $name and [$other getName] overlap"
        set failed 1
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] checked"
  return $failed
}

proc check_design {{legal 1}} {
  set failed 0
  # Scan inputs that are not stitched yet are the only endpoints allowed to be free.
  set report $::out/reports/check_setup.txt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set block [ord::get_db_block]
  set gaps 0
  set fp [open $report]
  foreach line [split [read $fp] \n] {
    if {[regexp {^Warning} $line]} {
      set category $line
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {[regexp {^(.*)/SI$} $pin -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
          continue
        }
      }
      if {[string match *unconstrained* $category]} {
        puts "Error: unconstrained endpoint $pin"
      } else {
        puts "Error: $pin: $category"
      }
      incr gaps
    }
  }
  close $fp
  puts "constraint gaps: $gaps"
  if {$gaps > 0} {
    set failed 1
  }
  if {[check_macros]} {
    set failed 1
  }
  if {[check_supplies $legal]} {
    set failed 1
  }
  return $failed
}
