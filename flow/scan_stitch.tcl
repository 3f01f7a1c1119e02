source flow/setup.tcl
open_stage 5_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set switched_chains 8
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc property {inst name} {
  set prop [odb::dbStringProperty_find $inst $name]
  if {$prop eq "NULL"} {
    return ""
  }
  return [$prop getValue]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# driver of a net through buffers and inverters
proc source_inst {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# chain elements
# A synchronizer's two stages form one element, the first stage ahead of its second, so
# that the first stage's output feeds only the second stage and never ends a chain.
set elements [dict create core {} aon_clk {} aon_clk_aon {}]
set paired {}
set failed 0
foreach inst [$block getInsts] {
  set domain [property $inst scan_domain]
  if {$domain eq "" || [dict exists $paired [$inst getName]]} {
    continue
  }
  if {[property $inst scan_first_stage] eq "1"} {
    set second_name [string map {first_stage second_stage} [$inst getName]]
    set second [$block findInst $second_name]
    if {$second eq "NULL" || [source_inst [[$second findITerm D] getNet]] ne $inst} {
      puts "Error: no second stage behind [$inst getName]"
      set failed 1
      continue
    }
    dict set paired $second_name 1
    dict lappend elements $domain [list $inst $second]
  } else {
    dict lappend elements $domain [list $inst]
  }
}
foreach domain [dict keys $elements] {
  set list {}
  foreach element [dict get $elements $domain] {
    if {![dict exists $paired [[lindex $element 0] getName]]} {
      lappend list $element
    }
  }
  dict set elements $domain $list
}
if {$failed} {
  exit 1
}

# Order within a chain: up the west half of its area in rows of bins and back down the east
# half, so that both ends lie near the south edge where the scan pins are.
proc order_u {elements} {
  set band [expr {5 * $::dbu}]
  set xs [lsort -integer [lmap element $elements {lindex [centre [lindex $element 0]] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach element $elements {
    lassign [centre [lindex $element 0]] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $row $key $element]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list [expr {-$row}] $key $element]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend ordered [lindex $item 2]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $down]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# switched chains: equal shares in columns from west to east, given to the scan ports in the
# order of their pins along the south edge
set core [lsort -integer -index 0 [lmap element [dict get $elements core] {
  list [lindex [centre [lindex $element 0]] 0] $element
}]]
set ports {}
foreach index [lrange {0 1 2 3 4 5 6 7 8 9} 0 [expr {$switched_chains - 1}]] {
  set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list [$box xMin] $index]
}
set ports [lsort -integer -index 0 $ports]

set chains [dict create]
set total [llength $core]
for {set k 0} {$k < $switched_chains} {incr k} {
  set first [expr {$k * $total / $switched_chains}]
  set last [expr {($k + 1) * $total / $switched_chains - 1}]
  set index [lindex $ports $k 1]
  dict set chains $index [order_u [lmap item [lrange $core $first $last] {lindex $item 1}]]
}
dict set chains 8 [order_u [dict get $elements aon_clk]]
dict set chains 9 [order_u [dict get $elements aon_clk_aon]]

# the enable that every clamp of the switched outputs shares
set pass "NULL"
foreach inst [$block getInsts] {
  if {[in_core $inst] || ![string match *g_bit*u_and [$inst getName]]} {
    continue
  }
  set y [[$inst findITerm Y] getNet]
  if {$y ne "NULL" && [llength [$y getBTerms]] > 0} {
    set pass [[$inst findITerm B] getNet]
    break
  }
}
if {$pass eq "NULL"} {
  puts "Error: no isolation clamp found for the switched scan outputs"
  exit 1
}
set clamp_master [$db findMaster AND2x2_ASAP7_75t_R]
set south_group [$block findGroup aon_south]

# stitching
# Each flop's QN feeds the next SI, so every link inverts, as the kit's scan flops have no Q.
set report [open $out/scan_chains.txt w]
dict for {index chain} $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $in_net
  set length 0
  foreach element $chain {
    foreach inst $element {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      incr length
    }
  }

  # The scan outputs were tied low, directly or through a buffer. A port that shares its net
  # gets a net of its own; a driver that served only the port goes.
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  if {[llength [$out_net getBTerms]] > 1 || [llength [$out_net getITerms]] > 1} {
    $out_bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $out_bterm connect $out_net
  }
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    set master [[$old getMaster] getName]
    if {[in_core $old] || ![regexp {^(TIE|BUF)} $master]} {
      puts "Error: scan_out\[$index\] is driven by [$old getName]"
      exit 1
    }
    set upstream "NULL"
    if {[string match BUF* $master]} {
      set upstream [[$old findITerm A] getNet]
    }
    odb::dbInst_destroy $old
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$upstream getITerms] 0] getInst]
      odb::dbNet_destroy $upstream
    }
  }

  # switched chains leave through a clamp beside their pin, the others through a buffer
  set box [[lindex [$out_bterm getBPins] 0] getBBox]
  if {$index < $switched_chains} {
    set cell [odb::dbInst_create $block $clamp_master "scan_out_clamp_$index"]
    [$cell findITerm A] connect $previous
    [$cell findITerm B] connect $pass
  } else {
    set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$cell findITerm A] connect $previous
  }
  [$cell findITerm Y] connect $out_net
  $south_group addInst $cell
  $cell setLocation [$box xMin] [expr {[[lindex [[$south_group getRegion] getBoundaries] 0] yMin] + $dbu}]
  $cell setPlacementStatus PLACED

  puts $report "chain $index length $length: [join [lmap element $chain {join [lmap inst $element {$inst getName}]}]]"
  puts "chain $index: $length flops"
}
close $report

global_connect
connect_always_on

# every scan flop is on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[property $inst scan_domain] ne "" && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
puts "scan flops off every chain: $loose"
if {$loose > 0} {
  exit 1
}

save_stage 6_scan_stitch
