source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The die outline is fixed at the RTL freeze and no longer follows the netlist. It was sized then at 53%
# starting utilization and an aspect of 1.5 on a grid of 2.16 um, which is a whole number of sites, rows and
# M4 tracks; doc/spec.rst derives it.
set site_width 0.054
set row_height 0.270
set grid 2.16
set core_margin $grid
set core_width 164.16
set core_height 246.24

# the netlist's area, reported against the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# kit cells that the RTL places: isolation clamps and the root clock gate
set kept 0
foreach inst [$block getInsts] {
  if {[string match *g_bit*.u_and [$inst getName]] || [string match *u_clock_gate.u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "kit cells kept as placed: $kept"

# pin groups
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

set west_north [ports {mesh_req_valid mesh_req_opcode* mesh_req_core* mesh_req_txn* mesh_req_serialize
  mesh_req_cache* mesh_req_prot* mesh_req_addr* mesh_req_size* mesh_req_be* mesh_req_data*}]
set west_south [ports {mesh_req_credit mesh_rsp_*}]
set east_north [ports {axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast axi_bvalid axi_bid* axi_bresp*}]
set east_south [ports {axi_aw* axi_w* axi_ar* axi_rready axi_bready}]
set south [ports {ahb_* pwr_* clk clk_aon rst_n aon_rst_n scan_*}]

set grouped [concat $west_north $west_south $east_north $east_south $south]
set loose {}
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
    lappend loose [get_full_name $port]
  }
}
if {[llength $loose] > 0} {
  puts "Error: ports in no pin group: $loose"
  exit 1
}

# The switched outputs sit at the south end of their edges, packed at a fixed pitch, so that
# the always-on strips which hold their clamps stay short.
set pin_pitch 0.192
set pin_start [expr {$core_ly + 1.08}]
set west_split [expr {$pin_start + [llength $west_south] * $pin_pitch}]
set east_split [expr {$pin_start + [llength $east_south] * $pin_pitch}]
set pin_end [expr {$die_height - 2.16}]

set_io_pin_constraint -pin_names $west_south -region left:$pin_start-$west_split
set_io_pin_constraint -pin_names $west_north -region left:[expr {$west_split + 4}]-$pin_end
set_io_pin_constraint -pin_names $east_south -region right:$pin_start-$east_split
set_io_pin_constraint -pin_names $east_north -region right:[expr {$east_split + 4}]-$pin_end
set_io_pin_constraint -pin_names $south -region bottom:[expr {$core_lx + 10}]-[expr {$core_ux - 10}]

# always-on region
# A south strip of rows, one empty row above it, and two narrow strips up the west and east
# edges beside the switched outputs, which hold their clamps. Each strip ends one empty row
# and a gap of sites short of the switched rows, so that no rail is shared. The region boxes
# reach half a row into the empty rows, where the grid needs room for the outer rails' vias.
set aon_height [snap 10.0 $row_height]
set strip_width [expr {40 * $site_width}]
set strip_gap [expr {20 * $site_width}]
set aon_top [expr {$core_ly + $aon_height}]
set switched_bottom [expr {$aon_top + $row_height}]
set west_strip_top [expr {$switched_bottom + [snap [expr {$west_split - $switched_bottom + 2}] $row_height]}]
set east_strip_top [expr {$switched_bottom + [snap [expr {$east_split - $switched_bottom + 2}] $row_height]}]
set half_row [expr {$row_height / 2}]

set aon_boxes [list \
  aon_south [list $core_lx $core_ly $core_ux [expr {$aon_top + $half_row}]] \
  aon_west [list $core_lx [expr {$aon_top + $half_row}] [expr {$core_lx + $strip_width}] \
    [expr {$west_strip_top + $half_row}]] \
  aon_east [list [expr {$core_ux - $strip_width}] [expr {$aon_top + $half_row}] $core_ux \
    [expr {$east_strip_top + $half_row}]]]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# rows: drop the separation row, and cut those beside the strips and one above each
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set y [um [[$row getBBox] yMin]]
  set orient [$row getOrient]
  set name [$row getName]
  if {$y >= $aon_top - 0.001 && $y < $switched_bottom - 0.001} {
    odb::dbRow_destroy $row
    continue
  }
  if {$y < $switched_bottom} {
    continue
  }
  set west_cut [expr {$y < $west_strip_top + $row_height - 0.001}]
  set east_cut [expr {$y < $east_strip_top + $row_height - 0.001}]
  if {!$west_cut && !$east_cut} {
    continue
  }
  set pieces {}
  set left $core_lx
  set right $core_ux
  if {$west_cut} {
    if {$y < $west_strip_top - 0.001} {
      lappend pieces [list ${name}_aon_west $core_lx [expr {$core_lx + $strip_width}]]
    }
    set left [expr {$core_lx + $strip_width + $strip_gap}]
  }
  if {$east_cut} {
    if {$y < $east_strip_top - 0.001} {
      lappend pieces [list ${name}_aon_east [expr {$core_ux - $strip_width}] $core_ux]
    }
    set right [expr {$core_ux - $strip_width - $strip_gap}]
  }
  lappend pieces [list $name $left $right]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece piece_name x0 x1
    set sites [expr {round(($x1 - $x0) / $site_width)}]
    odb::dbRow_create $block $piece_name $site [dbu $x0] [dbu $y] $orient HORIZONTAL \
      $sites [dbu $site_width]
  }
}

# each strip is a region of its own, because a power domain takes one box
foreach {name box} $aon_boxes {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region $name
}

# always-on cells
# Every cell outside u_core is always-on. Cells that drive a west or east port go to the
# strip of that edge, and all others to the south strip.
set west_ports [concat $west_north $west_south]
set east_ports [concat $east_north $east_south]
set members [dict create aon_south 0 aon_west 0 aon_east 0]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [in_core $inst]} {
    continue
  }
  set strip aon_south
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set port [$bterm getName]
      if {[lsearch -exact $west_ports $port] >= 0} {
        set strip aon_west
      } elseif {[lsearch -exact $east_ports $port] >= 0} {
        set strip aon_east
      }
    }
  }
  [$block findGroup $strip] addInst $inst
  dict incr members $strip
}
dict for {strip count} $members {
  puts "always-on group $strip: $count cells"
}

# macros
proc macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {$::block findInst $name}]
}

set write_data [macros fakeram7_64x256 *wdata*]
set completion [macros fakeram7_64x256 *cpl*]
set header [macros fakeregfile_128x64 *hdr*]
foreach {kind list count} [list "write data" $write_data 4 completion $completion 4 header $header 2] {
  if {[llength $list] != $count} {
    puts "Error: found [llength $list] $kind macros, expected $count"
    exit 1
  }
}

set ram_width [um [[[lindex $write_data 0] getMaster] getWidth]]
set ram_height [um [[[lindex $write_data 0] getMaster] getHeight]]
set rf_height [um [[[lindex $header 0] getMaster] getHeight]]
set axi_strip 20.0
set macro_gap [expr {2 * $grid}]

# The fakeram pins lie on the west edge of the LEF, so the write data column stays R0 and
# the completion column is mirrored (MY) to face the AXI logic. Columns hang from the north edge.
set completion_x [snap [expr {$core_ux - $axi_strip - $ram_width}] $site_width]
set write_data_x [snap [expr {$completion_x - $macro_gap - $ram_width}] $site_width]
set y [expr {$core_uy - $ram_height}]
if {$y - 3 * ($ram_height + $macro_gap) < $switched_bottom + $grid} {
  puts "Error: the SRAM columns do not fit above the always-on region"
  exit 1
}
foreach wd $write_data cpl $completion {
  set y [expr {floor($y / $grid) * $grid}]
  place_macro -macro_name [$wd getName] -location [list $write_data_x $y] -orientation R0
  place_macro -macro_name [$cpl getName] -location [list $completion_x $y] -orientation MY
  set y [expr {$y - $macro_gap - $ram_height}]
}

# header store between ingress and the window, pins toward ingress
set header_x [snap [expr {$core_lx + 0.2 * ($write_data_x - $core_lx)}] $site_width]
set y [expr {$core_uy - $rf_height}]
foreach rf $header {
  set y [expr {floor($y / $grid) * $grid}]
  place_macro -macro_name [$rf getName] -location [list $header_x $y] -orientation R0
  set y [expr {$y - $macro_gap - $rf_height}]
}

foreach inst [concat $write_data $completion $header] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# halos and hold-buffer room
# Rows stop one grid step from each macro. On each pin edge a half-density strip keeps space
# for the hold buffers that every SRAM input needs.
set halo $grid
set buffer_strip 6.0
foreach inst [concat $write_data $completion $header] {
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $ux $ly [expr {min($ux + $halo + $buffer_strip, $core_ux)}] $uy] -max_density 50
  } else {
    create_blockage -region [list [expr {max($lx - $halo - $buffer_strip, $core_lx)}] $ly $lx $uy] -max_density 50
  }
}

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# taps and end caps join the group of the rows they stand in
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  foreach {name strip} $aon_boxes {
    lassign $strip lx ly ux uy
    if {$x >= $lx - 0.001 && $x < $ux && $y >= $ly - 0.001 && $y < $uy} {
      [$block findGroup $name] addInst $inst
    }
  }
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks

# checks
set unplaced [llength [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? $bterm : [continue]}
}]]
if {$unplaced > 0} {
  puts "Error: $unplaced ports have no pin"
  exit 1
}

save_stage 2_floorplan
write_def $out/2_floorplan.def
