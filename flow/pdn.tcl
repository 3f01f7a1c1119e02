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
set die_height [um [[$block getDieArea] yMax]]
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
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 25.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset 22.5 -nets VDD_SW
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset 47.5 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# always-on grids
# The west and east strips get one pair of M5 and M7 straps each, and the south grid has a
# pair at the same places, so that the straps of the strips run on into it. The south grid's
# M9 VSS straps line up with those of the switched grid, which joins the two grounds.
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
add_pdn_stripe -grid aon_south -layer M9 -width 1.6 -pitch 50.0 -offset 10.0 -nets VDD_AON
add_pdn_stripe -grid aon_south -layer M9 -width 1.6 -pitch 50.0 -offset 47.5 -nets VSS
add_pdn_connect -grid aon_south -layers {M1 M2}
add_pdn_connect -grid aon_south -layers {M2 M5}
add_pdn_connect -grid aon_south -layers {M5 M6}
add_pdn_connect -grid aon_south -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid aon_south -layers {M7 M8}
add_pdn_connect -grid aon_south -layers {M8 M9} -cut_pitch 0.114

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
      if {$layer ni {M5 M7 M9}} {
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
# 16 um pads on M9 at 50 um pitch for each supply, centred on their straps. VDD_AON pads sit
# on the south strip and the others over the switched rows above it.
set bump 16.0
set bumps {}
for {set x 10.0} {$x + $bump / 2 <= $die_width} {set x [expr {$x + 50}]} {
  lappend bumps VDD_AON [expr {$core_lx + $x}] [expr {$core_ly + $bump / 2}]
}
for {set y 40.0} {$y + $bump / 2 <= $die_height} {set y [expr {$y + 50}]} {
  for {set x 22.5} {$x + $bump / 2 <= $die_width} {set x [expr {$x + 50}]} {
    lappend bumps VDD_SW [expr {$core_lx + $x}] $y
  }
}
for {set y 65.0} {$y + $bump / 2 <= $die_height} {set y [expr {$y + 50}]} {
  for {set x 47.5} {$x + $bump / 2 <= $die_width} {set x [expr {$x + 50}]} {
    lappend bumps VSS [expr {$core_lx + $x}] $y
  }
}

set m9 [[ord::get_db_tech] findLayer M9]
foreach {name x y} $bumps {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  set half [expr {$bump / 2}]
  odb::dbBox_create $pin $m9 [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  $pin setPlacementStatus FIRM
}
foreach name {VDD_SW VDD_AON VSS} {
  puts "bumps $name: [llength [[$block findBTerm $name] getBPins]]"
}

if {[check_supplies]} {
  exit 1
}

save_stage 3_pdn
