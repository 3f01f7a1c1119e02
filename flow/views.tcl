source flow/setup.tcl
set views $out/views
set design $::env(DESIGN)
file mkdir $views
read_db $out/8_route.odb
set block [ord::get_db_block]

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# M8 and M9 carry only the supplies, so the abstract gives their straps as supply pins and leaves
# them unobstructed, so that the chip's tools can reach the straps and its bumps can land on them.
# Signals stay below, and M1 to M7 remain obstructed over the whole outline.
set power_layers {M8 M9}
set dbu [$block getDbUnitsPerMicron]
set ports [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $power_layers} {
        continue
      }
      set rect [format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
      dict lappend ports [$net getName] [list [[$box getTechLayer] getName] $rect]
    }
  }
}

set channel [open $views/$design.lef]
set lef [read $channel]
close $channel
set lines {}
set pin ""
set skip 0
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  }
  if {$pin ne "" && [dict exists $ports $pin]} {
    # the supply pin's own ports are replaced by every strap on the power layers
    if {[regexp {^    PORT} $line]} {
      set skip 1
    }
    if {[regexp "^  END $pin\$" $line]} {
      foreach layer $power_layers {
        lappend lines "    PORT" "      LAYER $layer ;"
        foreach shape [dict get $ports $pin] {
          lassign $shape shape_layer rect
          if {$shape_layer eq $layer} {
            lappend lines "        $rect"
          }
        }
        lappend lines "    END"
      }
      set skip 0
      set pin ""
    }
    if {$skip} {
      continue
    }
  }
  if {[regexp {^    LAYER (\S+) ;} $line -> layer] && $layer in $power_layers} {
    set skip_obs 1
    continue
  }
  if {[info exists skip_obs] && $skip_obs} {
    set skip_obs 0
    if {[regexp {^     RECT} $line]} {
      continue
    }
  }
  lappend lines $line
}
set channel [open $views/$design.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
dict for {net shapes} $ports {
  puts "abstract: $net pins on $power_layers, [llength $shapes] shapes"
}

# parasitics
# The rules hold one model, so one SPEF serves both corners. A full extraction keeps nothing of a
# layout with shorts or opens unless told to, and the views are also wanted from a layout that
# sign-off has yet to judge.
extract_parasitics {*}$::env(EXTRACT_SPEF_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef

# netlist
write_verilog $views/$design.v

# supply of each instance
# The net of the power pin decides, not the name, so that a buffer added on either supply stays
# in its domain in the hierarchical netlist. Names are written as in the netlist.
set channel [open $views/supplies.txt w]
set counts [dict create]
foreach inst [$block getInsts] {
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  if {$supply eq ""} {
    puts "Error: [$inst getName] has no power pin on a net"
    exit 1
  }
  puts $channel "[string map {\\ {}} [$inst getName]] $supply"
  dict incr counts $supply
}
close $channel
puts "instances by supply: $counts"

# mode constraints
set ::clock_tree_built 1
read_spef $views/$design.spef
foreach mode {func sw_off shift} {
  read_sdc -mode $mode constraints/$mode.sdc
  write_mode_sdc $mode $views/${design}_$mode.sdc
}
