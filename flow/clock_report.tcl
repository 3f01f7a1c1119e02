set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(CLOCK_DATABASE)
read_sdc $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl

# The tree is measured as built, so the constraints' OCV derates are taken off.
unset_timing_derate
extract_parasitics {*}$::env(EXTRACT_TIMING_OPTIONS) -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set boxes [always_on_boxes]

# early and late arrival of the clock's rising edge at a pin
proc rise_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {- -}
}

# group, supply net and place of a cell: inside a strip, in the switched rows, or across
proc region {inst} {
  set group [$inst getGroup]
  set supply -
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  set box [$inst getBBox]
  set place rows
  foreach {strip area} $::boxes {
    lassign $area lx ly ux uy
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
      set place strip
      break
    }
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      set place across
    }
  }
  return [list [expr {$group eq "NULL" ? "-" : [$group getName]}] $supply $place]
}

# the cell that drives a net, or its port
proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [$driver getInst]
  }
  return port:[join [lmap bterm [$net getBTerms] {$bterm getName}] ,]
}

# the input that a tree cell passes on: CLK of a clock gate, the first input of any other cell
proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input ne "NULL"} {
    return $input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock pins of registers and SRAMs, with the read clocks of the register files, which clock
# no register
set pins [dict create]
foreach clock {clk clk_aon} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] [list $clock $pin]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin is_clock] && ![dict exists $pins [get_full_name $pin]]} {
      dict set pins [get_full_name $pin] [list [get_name [lindex [get_property $pin clocks] 0]] $pin]
    }
  }
}

# arrivals at those pins
set sinks {}
foreach {name entry} $pins {
  lassign $entry clock pin
  set arrivals {}
  foreach scene {slow fast} {
    lappend arrivals {*}[rise_arrival $pin $clock $scene]
  }
  lappend sinks [list $clock [sta::sta_to_db_pin $pin] $arrivals]
}

# Damage for the check's own test: the first buffer above the first always-on register of clk
# goes into the switched rows above the south strip and onto VDD_SW.
set damage [expr {[info exists ::env(CLOCK_DAMAGE)] ? $::env(CLOCK_DAMAGE) : ""}]
if {$damage ni {"" aon-buffer}} {
  puts "Error: unknown damage $damage"
  exit 1
}
if {$damage eq "aon-buffer"} {
  set registers {}
  foreach sink $sinks {
    lassign $sink clock iterm
    if {$clock eq "clk" && [always_on [$iterm getInst]]} {
      lappend registers [list [[$iterm getInst] getName] $iterm]
    }
  }
  set iterm [lindex [lsort -index 0 $registers] 0 1]
  set damaged [driver_of [$iterm getNet]]
  while {![string match port:* $damaged] && ![string match BUF* [[$damaged getMaster] getName]]} {
    set damaged [driver_of [[clock_input $damaged] getNet]]
  }
  if {[string match port:* $damaged] || ![always_on $damaged]} {
    puts "Error: no always-on buffer of clk to damage"
    exit 1
  }
  lassign [dict get $boxes aon_south] lx ly ux uy
  lassign [$damaged getLocation] x y
  [$damaged getGroup] removeInst $damaged
  $damaged setLocation $x [expr {$uy + 2 * [[$damaged getMaster] getHeight]}]
  [$damaged findITerm VDD] connect [$block findNet VDD_SW]
  puts "damaged: [$damaged getName] moved into the switched rows and onto VDD_SW"
}

# each tree cell with the cell that drives its clock input, walked up from every sink
set channel [open $::env(CLOCK_ARRIVALS) w]
set cells [dict create]
foreach sink $sinks {
  lassign $sink clock iterm arrivals
  set inst [$iterm getInst]
  set kind [expr {[$inst isBlock] ? "sram" : "register"}]
  set parent [driver_of [$iterm getNet]]
  set parent_name [expr {[string match port:* $parent] ? $parent : [$parent getName]}]
  puts $channel [join [list sink $clock $kind [$inst getName]/[[$iterm getMTerm] getName] $parent_name \
    {*}[region $inst] {*}$arrivals] \t]
  while {![string match port:* $parent] && ![dict exists $cells $clock,[$parent getName]]} {
    set next [driver_of [[clock_input $parent] getNet]]
    set next_name [expr {[string match port:* $next] ? $next : [$next getName]}]
    dict set cells $clock,[$parent getName] 1
    puts $channel [join [list cell $clock [[$parent getMaster] getName] [$parent getName] $next_name \
      {*}[region $parent]] \t]
    set parent $next
  }
}
close $channel
puts "clock report: [llength $sinks] clock pins and [dict size $cells] tree cells in $::env(CLOCK_ARRIVALS)"
