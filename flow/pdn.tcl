source flow/setup.tcl
read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {name} {
  set box [lindex [[$::block findRegion $name] getBoundaries] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_of aon_south] core_lx core_ly core_ux aon_top
lassign [box_of aon_east] east_lx
set die_width [um [[$block getDieArea] xMax]]

# supplies
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_always_on

set_voltage_domain -power VDD_SW -ground VSS
foreach strip {aon_south aon_west aon_east} {
  set_voltage_domain -name $strip -region $strip -power VDD_AON -ground VSS
}

# switched grid
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# always-on grids
# The west and east strips get one pair of M5 and M7 straps each, and the south grid has a
# pair at the same places, so that the straps of the strips run on into it. Their VSS straps
# also meet the switched grid's M8 above them, and the VSS columns on M9 run through the
# south strip, which joins the two grounds.
set strip_m5 0.5
set strip_m7 0.3
set east_offset [expr {$east_lx - $core_lx}]
set m5_count [expr {int(($east_offset - 1.0 - 2.7) / 5.4) + 1}]
set m7_count [expr {int(($east_offset - 1.5 - 5.4) / 10.8) + 1}]

define_pdn_grid -name aon_south -voltage_domains aon_south
add_pdn_stripe -grid aon_south -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid aon_south -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid aon_south -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 \
  -number_of_straps $m5_count
add_pdn_stripe -grid aon_south -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 5.4 \
  -number_of_straps $m7_count
foreach offset [list 0 $east_offset] {
  add_pdn_stripe -grid aon_south -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 \
    -offset [expr {$offset + $strip_m5}] -number_of_straps 1
  add_pdn_stripe -grid aon_south -layer M7 -width 0.544 -spacing 0.3 -pitch 2.16 \
    -offset [expr {$offset + $strip_m7}] -number_of_straps 1
}
add_pdn_stripe -grid aon_south -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid aon_south -layer M8 -width 1.6 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid aon_south -layers {M1 M2}
add_pdn_connect -grid aon_south -layers {M2 M5}
add_pdn_connect -grid aon_south -layers {M5 M6}
add_pdn_connect -grid aon_south -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid aon_south -layers {M7 M8}

foreach strip {aon_west aon_east} {
  define_pdn_grid -name $strip -voltage_domains $strip
  add_pdn_stripe -grid $strip -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $strip -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $strip -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset $strip_m5 \
    -number_of_straps 1
  add_pdn_stripe -grid $strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $strip -layer M7 -width 0.544 -spacing 0.3 -pitch 2.16 -offset $strip_m7 \
    -number_of_straps 1
  add_pdn_connect -grid $strip -layers {M1 M2}
  add_pdn_connect -grid $strip -layers {M2 M5}
  add_pdn_connect -grid $strip -layers {M5 M6}
  add_pdn_connect -grid $strip -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $strip -layers {M7 M8}
}

# SRAM grids
# The grid halo is narrower than the row halo, so the rails beside a macro still meet straps.
define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# untrimmed, so that the straps of neighbouring grids meet at the region edges
pdngen -skip_trim

# joints
# pdngen keeps the straps of neighbouring grids a spacing apart where their regions meet.
# Straps of one net that end within a micron of each other in line are joined on their layer.
set joints 0
foreach name {VDD_SW VDD_AON VSS} {
  set net [$block findNet $name]
  set ends {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {M5 M7}} {
        continue
      }
      lappend ends [list $layer [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach a $ends {
    lassign $a layer ax0 ax1 ay0 ay1
    foreach b $ends {
      lassign $b other bx0 bx1 by0 by1
      if {$other ne $layer || $bx0 != $ax0 || $bx1 != $ax1} {
        continue
      }
      set gap [expr {$by0 - $ay1}]
      if {$gap > 0 && $gap < 2 * $dbu} {
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $ax0 [expr {$ay1 - ($ax1 - $ax0)}] \
          $ax1 [expr {$by0 + ($ax1 - $ax0)}] STRIPE
        incr joints
      }
    }
  }
}
puts "strap joints: $joints"

# bumps
# Every bump stands on one grid of 50 um pitch, the package's bump pitch, whatever its net. The
# columns are centred on the die and the lowest row sits on the south strip, where every other
# site takes VDD_AON and the rest VSS. Above it VDD_SW and VSS alternate along each row and
# column, so that each rail has a bump within one pitch of any point.
set bump 16.0
set bump_pitch 50.0
set core_uy [um [[$block getCoreArea] yMax]]
set column_count [expr {int(($die_width - $bump) / $bump_pitch) + 1}]
set row_count [expr {int(($core_uy - $core_ly - $bump) / $bump_pitch) + 1}]
set bumps {}
for {set i 0} {$i < $column_count} {incr i} {
  set x [expr {$die_width / 2 + ($i - ($column_count - 1) / 2.0) * $bump_pitch}]
  for {set j 0} {$j < $row_count} {incr j} {
    if {$j == 0} {
      set site($i,$j) [expr {$i % 2 ? "VSS" : "VDD_AON"}]
    } else {
      set site($i,$j) [expr {($i + $j) % 2 ? "VDD_SW" : "VSS"}]
    }
    lappend bumps $site($i,$j) $x [expr {$core_ly + $bump / 2 + $j * $bump_pitch}]
  }
}

# M9 straps and landings
# M9 is too thin for one strap a bump, and the deck allows it at most 2 um wide. Each bump
# lands on five straps 2 um wide with 1.5 um slots between them, joined by a bar along its
# top and bottom edges. The column's straps run on halfway to the next bump, stopping
# 0.5 um short where that bump is of another net, and to the core edge beyond the outer rows.
# VDD_AON straps stay within their landings, and the strap above one starts 1 um above it.
# Straps beyond the core, where no M8 runs, are drawn only within the landings.
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set strap 2.0
set slot 1.5
set m9_spacing 1.0
set strap_offsets {}
for {set s 0} {$s < 5} {incr s} {
  lappend strap_offsets [expr {($strap - $bump) / 2 + $s * ($strap + $slot)}]
}

# M9 has 0.4 ohm a square, so the columns are wider than the landings: two more straps on each
# side carry the current along the column, and the landing's bars run across all nine.
set column_offsets {}
for {set s -4} {$s <= 4} {incr s} {
  lappend column_offsets [expr {$s * ($strap + $slot)}]
}

set straps {}
for {set i 0} {$i < $column_count} {incr i} {
  for {set j 0} {$j < $row_count} {incr j} {
    set net $site($i,$j)
    if {$net eq "VDD_AON"} {
      continue
    }
    set x [expr {$die_width / 2 + ($i - ($column_count - 1) / 2.0) * $bump_pitch}]
    set y [expr {$core_ly + $bump / 2 + $j * $bump_pitch}]
    if {$j == 0} {
      set bottom $core_ly
    } elseif {$site($i,[expr {$j - 1}]) eq "VDD_AON"} {
      set bottom [expr {$y - $bump_pitch + $bump / 2 + $m9_spacing}]
    } elseif {$site($i,[expr {$j - 1}]) ne $net} {
      set bottom [expr {$y - ($bump_pitch - $m9_spacing) / 2}]
    } else {
      set bottom [expr {$y - $bump_pitch / 2}]
    }
    if {$j == $row_count - 1} {
      set top $core_uy
    } elseif {$site($i,[expr {$j + 1}]) ne $net} {
      set top [expr {$y + ($bump_pitch - $m9_spacing) / 2}]
    } else {
      set top [expr {$y + $bump_pitch / 2}]
    }
    foreach offset $column_offsets {
      set left [expr {$x + $offset - $strap / 2}]
      set right [expr {$left + $strap}]
      if {$left >= $core_lx && $right <= $core_ux} {
        lappend straps [list $net [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
      }
    }
  }
}

set bars {}
foreach {net x y} $bumps {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [[$block findNet $net] getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  set bottom [dbu [expr {$y - $bump / 2}]]
  set top [dbu [expr {$y + $bump / 2}]]
  foreach offset $strap_offsets {
    set left [dbu [expr {$x + $offset - $strap / 2}]]
    set right [expr {$left + [dbu $strap]}]
    odb::dbBox_create $pin $m9 $left $bottom $right $top
    set covered 0
    foreach other $straps {
      lassign $other other_net x0 y0 x1 y1
      if {$other_net eq $net && $x0 == $left && $y0 <= $bottom && $y1 >= $top} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend straps [list $net $left $bottom $right $top]
    }
  }
  $pin setPlacementStatus FIRM
  set left [dbu [expr {$x - $bump / 2}]]
  set right [dbu [expr {$x + $bump / 2}]]
  if {$net ne "VDD_AON"} {
    foreach offset $column_offsets {
      set strap_left [expr {$x + $offset - $strap / 2}]
      if {$strap_left >= $core_lx && $strap_left + $strap <= $core_ux} {
        set left [expr {min($left, [dbu $strap_left])}]
        set right [expr {max($right, [dbu [expr {$strap_left + $strap}]])}]
      }
    }
  }
  lappend bars [list $net $left $bottom $right [expr {$bottom + [dbu $strap]}]]
  lappend bars [list $net $left [expr {$top - [dbu $strap]}] $right $top]
}

foreach name {VDD_SW VDD_AON VSS} {
  set m9_wire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}
foreach shape [concat $straps $bars] {
  lassign $shape net x0 y0 x1 y1
  odb::dbSBox_create $m9_wire($net) $m9 $x0 $y0 $x1 $y1 STRIPE
}

# M8 to M9 vias
# A via array at 0.114 um cut pitch fills each crossing of an M9 strap with an M8 strap of
# its net.
set cut 40
set cut_pitch 114
set enclosure 20
proc m8_m9_via {width height} {
  set name via8_9_${width}_${height}
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set columns [expr {($width - 2 * $::enclosure - $::cut) / $::cut_pitch + 1}]
  set rows [expr {($height - 2 * $::enclosure - $::cut) / $::cut_pitch + 1}]
  set span_x [expr {($columns - 1) * $::cut_pitch + $::cut}]
  set span_y [expr {($rows - 1) * $::cut_pitch + $::cut}]
  set params [odb::dbViaParams]
  $params setBottomLayer $::m8
  $params setCutLayer [$::tech findLayer V8]
  $params setTopLayer $::m9
  $params setXCutSize $::cut
  $params setYCutSize $::cut
  $params setXCutSpacing [expr {$::cut_pitch - $::cut}]
  $params setYCutSpacing [expr {$::cut_pitch - $::cut}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure 0
  $params setYBottomEnclosure [expr {($height - $span_y) / 2}]
  $params setXTopEnclosure [expr {($width - $span_x) / 2}]
  $params setYTopEnclosure $::enclosure
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::tech findViaGenerateRule M9_M8]
  $via setViaParams $params
  return $via
}

set vias 0
foreach name {VDD_SW VDD_AON VSS} {
  set m8_boxes {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m8} {
        lappend m8_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach shape $straps {
    lassign $shape net x0 y0 x1 y1
    if {$net ne $name} {
      continue
    }
    foreach box $m8_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 >= $y0 && $by1 <= $y1} {
        set via [m8_m9_via [expr {$x1 - $x0}] [expr {$by1 - $by0}]]
        odb::dbSBox_create $m9_wire($name) $via [expr {($x0 + $x1) / 2}] [expr {($by0 + $by1) / 2}] STRIPE
        incr vias
      }
    }
  }
}
puts "M8 to M9 vias: $vias"
foreach name {VDD_SW VDD_AON VSS} {
  puts "bumps $name: [llength [[$block findBTerm $name] getBPins]]"
}

if {[check_supplies]} {
  exit 1
}

save_stage 3_pdn
