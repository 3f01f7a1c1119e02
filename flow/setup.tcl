set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# A stage that sets corners before this file times both, the fast one for hold.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner [lindex $corners 0] $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner [lindex $corners 1] $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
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

# always-on region boxes in database units, by group name
proc always_on_boxes {} {
  set boxes {}
  foreach strip {aon_south aon_west aon_east} {
    set box [lindex [[[ord::get_db_block] findRegion $strip] getBoundaries] 0]
    lappend boxes $strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc always_on {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [string match aon_* [$group getName]]}]
}

proc names_of_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Supply of the cells that repairs added, decided anew after each repair, since a later one
# may hang an earlier buffer on other loads. An added cell goes on VDD_AON when it drives an
# always-on cell or an output port, through other added cells or not, and nothing switched
# feeds it; every other added cell is switched. Switched cells get the u_core/ prefix and
# always-on cells lose it, so that the name tells the supply as it does for the netlist's own.
proc new_cell_inputs_switched {inst} {
  upvar 1 fed fed
  set name [$inst getName]
  if {[dict exists $fed $name]} {
    return [dict get $fed $name]
  }
  dict set fed $name 0
  set result 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $::new_cells [$source getName]]} {
      set switched [new_cell_inputs_switched $source]
    } else {
      set switched [expr {![always_on $source]}]
    }
    if {$switched} {
      set result 1
      break
    }
  }
  dict set fed $name $result
  return $result
}

proc new_cell_reaches_always_on {inst} {
  upvar 1 reach reach
  set name [$inst getName]
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name 0
  set result 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set result 1
      }
    }
    foreach load [$net getITerms] {
      if {$result || ![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      if {[dict exists $::new_cells [$sink getName]]} {
        set result [new_cell_reaches_always_on $sink]
      } else {
        set result [always_on $sink]
      }
    }
  }
  dict set reach $name $result
  return $result
}

proc assign_new_cells {netlist_names} {
  set block [ord::get_db_block]
  set ::new_cells [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $netlist_names [$inst getName]]} {
      dict set ::new_cells [$inst getName] $inst
    }
  }
  set fed [dict create]
  set reach [dict create]
  set boxes [always_on_boxes]
  set vdd_aon [$block findNet VDD_AON]
  set vdd_sw [$block findNet VDD_SW]
  set vss [$block findNet VSS]
  set counts [dict create aon_south 0 aon_west 0 aon_east 0 switched 0 moved 0]

  # decided on the connections alone, before any cell changes group
  set always_on_cells {}
  set switched_cells {}
  dict for {name inst} $::new_cells {
    if {[new_cell_reaches_always_on $inst] && ![new_cell_inputs_switched $inst]} {
      lappend always_on_cells $inst
    } else {
      lappend switched_cells $inst
    }
  }

  # always-on cells go to the nearest strip and into its box
  foreach inst $always_on_cells {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {[$box xMin] + $width / 2}]
    set y [expr {[$box yMin] + $height / 2}]
    set best ""
    set best_distance 0
    foreach {strip area} $boxes {
      lassign $area lx ly ux uy
      set dx [expr {max($lx - $x, 0, $x - $ux)}]
      set dy [expr {max($ly - $y, 0, $y - $uy)}]
      if {$best eq "" || $dx + $dy < $best_distance} {
        set best $strip
        set best_distance [expr {$dx + $dy}]
      }
    }
    lassign [dict get $boxes $best] lx ly ux uy
    set new_x [expr {min(max([$box xMin], $lx), $ux - $width)}]
    set new_y [expr {min(max([$box yMin], $ly), $uy - $height)}]
    if {$new_x != [$box xMin] || $new_y != [$box yMin]} {
      $inst setLocation $new_x $new_y
      dict incr counts moved
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    [$block findGroup $best] addInst $inst
    if {[in_core $inst]} {
      rename_cell $inst [string range [$inst getName] 7 end]
    }
    connect_supply $inst $vdd_aon $vss
    dict incr counts $best
  }

  # switched cells leave the always-on boxes upward or inward
  foreach inst $switched_cells {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach {strip area} $boxes {
      lassign $area lx ly ux uy
      if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} {
        continue
      }
      switch $strip {
        aon_south {$inst setLocation [$box xMin] $uy}
        aon_west {$inst setLocation $ux [$box yMin]}
        aon_east {$inst setLocation [expr {$lx - $width}] [$box yMin]}
      }
      set box [$inst getBBox]
      dict incr counts moved
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    if {![in_core $inst]} {
      rename_cell $inst u_core/[$inst getName]
    }
    connect_supply $inst $vdd_sw $vss
    dict incr counts switched
  }

  puts "added cells: [dict size $::new_cells]; always-on: [llength $always_on_cells]\
    (south [dict get $counts aon_south], west [dict get $counts aon_west], east [dict get $counts aon_east]);\
    switched: [dict get $counts switched]; moved toward their region: [dict get $counts moved]"
  return $counts
}

proc rename_cell {inst name} {
  set block [ord::get_db_block]
  set candidate $name
  for {set index 1} {[$block findInst $candidate] ne "NULL"} {incr index} {
    set candidate ${name}_$index
  }
  $inst rename $candidate
}

proc connect_supply {inst power ground} {
  foreach {pin net} [list VDD $power VSS $ground] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
      $iterm setSpecial
    }
  }
}

# every cell stands in the region of its supply: always-on cells inside their strip, on
# VDD_AON and outside u_core, and switched cells outside every strip, on VDD_SW and inside
# u_core (taps, end caps and fill by their rows)
proc check_regions {} {
  set block [ord::get_db_block]
  set boxes [always_on_boxes]
  set always_on_count 0
  set switched_count 0
  set misplaced 0
  set wrong_supply 0
  set wrong_name 0
  foreach inst [$block getInsts] {
    set vdd [$inst findITerm VDD]
    if {$vdd eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set aon [always_on $inst]
    set physical [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}}]
    if {!$physical && !([$inst isBlock]) && $aon == [in_core $inst]} {
      incr wrong_name
      if {$wrong_name <= 10} {
        puts "Error: [$inst getName] is [expr {$aon ? "always-on" : "switched"}] by its group but not by its name"
      }
    }
    set net [$vdd getNet]
    set want [expr {$aon ? "VDD_AON" : "VDD_SW"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr wrong_supply
      if {$wrong_supply <= 10} {
        puts "Error: [$inst getName] is not on $want"
      }
    }
    if {$aon} {
      lassign [dict get $boxes [[$inst getGroup] getName]] lx ly ux uy
      set inside [expr {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy}]
      incr always_on_count
    } else {
      set inside 1
      foreach {strip area} $boxes {
        lassign $area lx ly ux uy
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
          set inside 0
        }
      }
      incr switched_count
    }
    if {!$inside} {
      incr misplaced
      if {$misplaced <= 10} {
        puts "Error: [$inst getName] stands outside the region of its supply"
      }
    }
  }
  puts "region check: $always_on_count always-on cells, $switched_count switched cells;\
    $misplaced outside their region, $wrong_supply on the wrong supply, $wrong_name named for the other supply"

  # use of each strip, which is narrow
  foreach {strip area} $boxes {
    lassign $area lx ly ux uy
    set used 0.0
    set insts [[$block findGroup $strip] getInsts]
    foreach inst $insts {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    puts [format "strip %s: %d cells, %.1f%% of its area" $strip [llength $insts] \
      [expr {100 * $used / (double($ux - $lx) * ($uy - $ly))}]]
  }
  return [expr {$misplaced + $wrong_supply + $wrong_name > 0}]
}

# Nets that run from one always-on strip into another get a buffer in each far strip for the
# loads there, placed among them. Repair then buffers each strip on its own, and its buffers
# stay in the strip, since the placer's spot for a buffer that serves two strips lies over
# switched rows.
proc split_always_on_nets {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![always_on [$driver getInst]]} {
      continue
    }
    set home [[[$driver getInst] getGroup] getName]
    set strips [dict create]
    set eligible 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![always_on $inst] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set eligible 0
        break
      }
      dict lappend strips [[$inst getGroup] getName] $iterm
    }
    if {!$eligible || [dict size $strips] < 2} {
      continue
    }
    incr split
    dict for {strip iterms} $strips {
      if {$strip eq $home} {
        continue
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      set x [expr {$x / [llength $iterms] / double($dbu)}]
      set y [expr {$y / [llength $iterms] / double($dbu)}]
      set pins [lmap iterm $iterms {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]
      set name ${strip}_split

      # insert_buffer refuses loads under dont_touch, such as the clamps, so it is lifted meanwhile
      set kept [lmap iterm $iterms {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
      foreach inst $kept {
        $inst setDoNotTouch 0
      }
      insert_buffer -buffer_cell $master -net [$net getName] -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      foreach inst $kept {
        $inst setDoNotTouch 1
      }
      incr added
    }
  }
  puts "always-on nets across strips: $split, given $added strip buffers"
}

# An always-on net that also feeds switched cells hands them to a buffer of their own, so that
# its always-on loads never come to hang below a switched buffer, in this repair or a later
# one. Clock pins are left to the tree. The buffer starts at the driver and is moved out of
# the strip by assign_new_cells.
proc split_switched_loads {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![always_on [$driver getInst]]} {
      continue
    }
    set switched {}
    set always_on_loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
        break
      }
      if {[always_on [$iterm getInst]]} {
        incr always_on_loads
      } else {
        lappend switched $iterm
      }
    }
    if {$clock || $always_on_loads == 0 || [llength $switched] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set pins [lmap iterm $switched {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set name switched_split_$split
    set kept [lmap iterm $switched {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins [get_pins $pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    incr split
  }
  puts "always-on nets with switched loads: $split, given a switched buffer each"
}

# worst and total negative slack of setup and hold at each corner, to the log and a report
proc report_corner_slack {report} {
  set lines {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $check $corner \
        [sta::worst_slack -$side -scene $corner] \
        [sta::total_negative_slack -$side -scene $corner]]
    }
  }
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# routing layers and capacity
# M1 holds the cells' pins and rails and M8 and M9 only power. Clock trunks keep to M4 and up,
# where the tree's wire values were taken, and M2 loses most to pins and followpin rails.
proc set_routing_resources {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.2
}

# registers of a clock tree, by leaf net, with each tree cell's parent and each net's driver
proc clock_tree {port} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set parent [dict create]
  set driver [dict create]
  set start [[$block findBTerm $port] getNet]
  dict set driver [$start getName] ""
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set above [dict get $driver [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[string match BUF* [$master getName]]} {
        set output Y
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set output GCLK
      }
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        dict set parent [$inst getName] $above
        if {$next ne "NULL"} {
          dict set driver [$next getName] [$inst getName]
          lappend nets $next
        }
      } elseif {$pin eq "CLK"} {
        dict lappend leaves [$net getName] [$inst getName]/$pin
      }
    }
  }
  return [dict create leaves $leaves parent $parent driver $driver]
}

# early and late rising arrival at a pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# arrival and register count of each leaf net, taken at its first register
proc leaf_arrivals {tree clock scene which} {
  set arrivals [dict create]
  dict for {net pins} [dict get $tree leaves] {
    set pair [clock_arrival [lindex $pins 0] $clock $scene]
    if {$pair eq ""} {
      continue
    }
    lassign $pair early late
    set value [dict get [list early $early late $late mid [expr {($early + $late) / 2}]] $which]
    dict set arrivals $net [list $value [llength $pins]]
  }
  return $arrivals
}

# mean arrival over registers
proc mean_arrival {arrivals} {
  set sum 0.0
  set count 0
  dict for {net pair} $arrivals {
    lassign $pair value registers
    set sum [expr {$sum + $value * $registers}]
    incr count $registers
  }
  if {$count == 0} {
    error "no registers with an arrival"
  }
  return [expr {$sum / $count}]
}
