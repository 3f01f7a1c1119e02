set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 8_1_cts
source $platform/setRC.tcl

# The tree builder balances on placement estimates, which miss the routed arrival of some
# branches by 25 ps. So the tree is routed on trial and extracted, and each BUFx8 whose
# registers arrive more than late_margin after their mean at SS becomes a BUFx12f. A second
# round of sizing gained nothing on R4, so the second round only measures.
set late_margin 18
set small BUFx8_ASAP7_75t_L
set large [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set rounds 2

set block [ord::get_db_block]
# arrivals as the clock report takes them
read_sdc $::env(FUNC_SDC_FILE)
unset_timing_derate
set_routing_resources

proc drop_routes {} {
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

file mkdir $out/reports
set trimmed 0
for {set round 0} {$round < $rounds} {incr round} {
  global_route
  detailed_route -output_drc $out/reports/8_1_trim_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_parasitics {*}$::env(EXTRACT_TIMING_OPTIONS) -ext_model_file $platform/rcx_patterns.rules

  set tree [clock_tree clk]
  set arrivals [leaf_arrivals $tree clk slow late]
  set mean [mean_arrival $arrivals]
  set low ""
  set high ""
  # registers and the sum of their arrivals below each tree cell
  set below [dict create]
  dict for {net pair} $arrivals {
    lassign $pair value registers
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
    set cell [dict get $tree driver $net]
    while {$cell ne ""} {
      lassign {0 0.0} count sum
      if {[dict exists $below $cell]} {
        lassign [dict get $below $cell] count sum
      }
      dict set below $cell [list [expr {$count + $registers}] [expr {$sum + $value * $registers}]]
      set cell [dict get $tree parent $cell]
    }
  }
  puts [format "trim round %d: clk at the registers at SS from %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    $round $low $high $mean [expr {$high - $low}]]

  set late {}
  dict for {name entry} $below {
    lassign $entry count sum
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $small} {
      continue
    }
    set offset [expr {$sum / $count - $mean}]
    if {$offset > $late_margin} {
      lappend late $inst
      puts [format "  %s: %d registers, %.1f ps after the mean" $name $count $offset]
    }
  }
  drop_routes
  if {[llength $late] == 0 || $round == $rounds - 1} {
    break
  }
  foreach inst $late {
    $inst swapMaster $large
  }
  incr trimmed [llength $late]
  detailed_placement
}
puts "tree buffers sized up: $trimmed"

check_placement -verbose
set failed [check_design]
if {[check_regions]} {
  set failed 1
}
save_stage 8_1_trim
if {$failed} {
  exit 1
}
