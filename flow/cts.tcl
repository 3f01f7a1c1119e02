set corners {slow fast}
source flow/setup.tcl
open_stage 7_place
source $platform/setRC.tcl

# The platform's clock wire value is about M5's resistance times 2.7; the tree is routed on M5 and up.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set netlist [names_of_cells]

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well before the registers. Their
# clock pins leave the net for the build and are hung on the register tree after it.
set macro_nets [dict create]
foreach pin [all_registers -clock_pins] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> name pin_name
  set inst [$block findInst $name]
  if {[$inst isBlock]} {
    dict set macro_nets [[$inst findITerm $pin_name] getNet] 1
  }
}
set macro_clocks {}
foreach net [dict keys $macro_nets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend macro_clocks $iterm $net
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# trees
# clk feeds the always-on registers and the switched root gate; clk_aon only always-on
# registers. Gates stay single, since copies of the root gate would end its equivalence.
# The smaller buffers are left out: on the long branches across the SRAM columns BUFx6f drove
# up to 38 fF at 89 ps of slew, and those branches arrived 50 ps after the rest.
estimate_parasitics -placement
set buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
build_clock_tree $buffers BUFx12f_ASAP7_75t_L 40

# tree cells to the region of their supply
# A buffer that reaches an always-on register and is fed by no switched cell is always-on and
# goes into its strip; the rest stay switched.
assign_new_cells $netlist
detailed_placement

# SRAM clock pins back on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the net that feeds the
# nearest leaf buffer of registers (not of clock gates), so that its clock arrives with the
# registers' and its pins' load stays off the leaves.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $::netlist [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffered [dict create]
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  if {[dict exists $buffered [$inst getName]]} {
    continue
  }
  dict set buffered [$inst getName] 1
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [dict exists $netlist [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no register tree on [$net getName] for [$inst getName]"
    exit 1
  }
  set feed [[$best findITerm A] getNet]
  set name [$inst getName]_clock
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach {other other_net} $macro_clocks {
    if {[$other getInst] eq $inst} {
      $other connect $clock_net
    }
  }
  # beside the pins, on the side away from the macro
  set box [$inst getBBox]
  set width [$sram_buffer getWidth]
  set bx [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $width - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
}
puts "SRAM clock buffers: [dict size $buffered]"
assign_new_cells $netlist
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
balance_clock_tree 40
assign_new_cells $netlist
detailed_placement

# A macro buffer whose clock comes later than the registers' mean at the slow corner is fed
# from one level further up, since the macro pins' load makes it slower than a leaf buffer.
set moved_up [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set mean [mean_arrival [leaf_arrivals [clock_tree clk] clk slow mid]]
  set moved 0
  foreach {iterm net} $macro_clocks {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lassign [clock_arrival $pin clk slow] early late
    set late [expr {($early + $late) / 2 - $mean}]
    puts [format "round %d: %s clocked %.1f ps after the registers' mean" $round $pin $late]
    if {$round == 3 || $late < 15 || [dict exists $moved_up $round,[$buffer getName]]} {
      continue
    }
    set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {[dict exists $netlist [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    dict set moved_up $round,[$buffer getName] 1
    incr moved
  }
  if {$moved == 0} {
    break
  }
}

# setup, then hold at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
assign_new_cells $netlist
detailed_placement
check_placement -verbose

set failed [check_design]
if {[check_regions]} {
  set failed 1
}
save_stage 8_1_cts
if {$failed} {
  exit 1
}

# functional timing, skew and latency after the tree
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_corner_slack $out/reports/8_1_cts_slack.txt
with_output_to_variable clocks {
  foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
  }
}
puts $clocks
set channel [open $out/reports/8_1_cts_clocks.txt w]
puts $channel $clocks
close $channel
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end
report_design_area
