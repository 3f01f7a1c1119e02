set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set eco_out $::env(ECO_OUT)
file mkdir $eco_out/reports

# places of the base's cells, to show that none moves
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
}

# the base's scan chains, which the patch extends
set scan_chains [dict create]
set channel [open [file dirname $::env(ECO_BASE)]/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) length \d+: (.*)$} $line -> chain names]} {
    dict set scan_chains $chain [split $names]
  }
}
close $channel

global_route -start_incremental
source $::env(ECO_PATCH)

set channel [open $eco_out/scan_chains.txt w]
dict for {chain names} $scan_chains {
  puts $channel "chain $chain length [llength $names]: [join $names]"
}
close $channel

# Each new cell starts at the middle of the base's pins that it connects to, through other new
# cells where it has none; clock and reset trees are too wide to say where a cell belongs.
proc connected_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set wire_net [$iterm getNet]
    if {$wire_net eq "NULL" || [$wire_net getSigType] ne "SIGNAL" || [llength [$wire_net getITerms]] > 24} {
      continue
    }
    foreach other [$wire_net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $placed [$cell getName]]} {
        lappend places [dict get $placed [$cell getName]]
      }
    }
  }
  return $places
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $eco_cells} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set strip [$block findGroup aon_south]
lassign [dict get [always_on_boxes] aon_south] strip_lx strip_ly strip_ux strip_uy
for {set pass 0} {$pass < 4} {incr pass} {
  set next $placed
  foreach inst $eco_cells {
    set places [connected_places $inst $placed]
    if {[llength $places] == 0 || ($pass == 0 && [dict exists $placed [$inst getName]])} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    set x [expr {min(max($x / [llength $places], $strip_lx), $strip_ux - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y / [llength $places], $strip_ly), $strip_uy - [[$inst getMaster] getHeight])}]
    dict set next [$inst getName] [list $x $y]
  }
  set placed $next
}
set vdd_aon [$block findNet VDD_AON]
set vss [$block findNet VSS]
foreach inst $eco_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
  $strip addInst $inst
  connect_supply $inst $vdd_aon $vss
}

# Fill gives way around the new cells. Every other cell is locked while the new ones are
# legalized, so that none of the base moves.
set windows {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 1080}] [expr {[$box xMax] + 3000}] \
    [expr {[$box yMax] + 1080}]]
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "fill cells removed: $removed_fill"

proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# Hold on the new paths, at the fast corner with the tree's latencies, shift paths included (the
# flow's constraints leave scan_en free). A delay cell goes before a new register's data or scan
# pin, or before the first new cell after the start of the worst path into a register of the
# base, so that the base's own paths keep their timing.
read_sdc $::env(SDC_FILE)
set hold_margin 20
set endpoints {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] in {D SI} && [[[$load getInst] getMaster] isSequential]} {
        lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
set hold_cells 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach endpoint [lsort -unique $endpoints] {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min] 0]
    # the first stages of synchronizers have no hold check across the clocks
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$slack >= $hold_margin} {
      continue
    }
    set target $endpoint
    set owner [$block findInst [file dirname $endpoint]]
    foreach point [expr {$owner in $eco_cells ? {} : [lrange [get_property $path points] 1 end]}] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst ne "NULL" && $inst in $eco_cells} {
        set target [get_full_name $pin]
        break
      }
    }
    set load [$block findInst [file dirname $target]]
    lassign [$load getLocation] x y
    set buffer [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $target] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold -net_name eco_hold]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] rename u_aon/eco_net_hold_$hold_cells
    $buffer rename u_aon/eco_cell_hold_$hold_cells
    incr hold_cells
    $strip addInst $buffer
    connect_supply $buffer $vdd_aon $vss
    lappend eco_cells $buffer
    puts [format "hold: %s, %.1f ps, delay cell before %s" $endpoint $slack $target]
    incr added
  }
  if {$added == 0} {
    break
  }
  place_new_cells
}
puts "hold cells added: $hold_cells"

foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
    incr moved
    puts "Error: $name moved"
  }
}
puts "base cells moved: $moved"

# nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set wire_net [$iterm getNet]
    if {$wire_net ne "NULL" && [$wire_net getSigType] eq "SIGNAL"} {
      dict set touched [$wire_net getName] $wire_net
    }
  }
}
dict for {name wire_net} $touched {
  if {[$wire_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$wire_net getWire]
  }
}
puts "nets rerouted: [dict size $touched]"
set channel [open $eco_out/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $eco_out/reports/eco_congestion.rpt
write_guides $eco_out/eco.guide

# timing of the new paths on the global routes, before detailed routing
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -global_routing
report_corner_slack $eco_out/reports/eco_grt_slack.txt
foreach inst $eco_cells {
  if {[string match *DFF* [[$inst getMaster] getName]]} {
    report_checks -path_delay max -to [$inst getName]/D -format end
    report_checks -path_delay min -to [$inst getName]/D -format end
  }
}
read_sdc $::env(SDC_FILE)

detailed_route -output_drc $eco_out/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# fill again, in the strips on VDD_AON
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  foreach {name area} [always_on_boxes] {
    lassign $area lx ly ux uy
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
      [$block findGroup $name] addInst $inst
      incr fill
    }
  }
}
puts "always-on fill cells placed again: $fill"
global_connect
connect_always_on

# checks
set failed [check_design]
if {[check_regions]} {
  set failed 1
}
check_placement -verbose
puts "antenna violations: [check_antennas]"
set opens [count_wiring_faults]
puts "wiring faults: $opens"
set violations 0
if {[file exists $eco_out/reports/eco_drc.rpt]} {
  set channel [open $eco_out/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
if {$violations > 0 || $opens > 0 || $moved > 0} {
  set failed 1
}

write_db $eco_out/8_route.odb
write_def $eco_out/8_route.def
write_verilog $eco_out/8_route.v

read_sdc $::env(FUNC_SDC_FILE)
extract_parasitics {*}$::env(EXTRACT_TIMING_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $eco_out/reports/8_route_slack.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end
report_design_area
if {$failed} {
  exit 1
}
