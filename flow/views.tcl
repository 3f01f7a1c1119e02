source flow/setup.tcl
set views $out/views
set design $::env(DESIGN)
file mkdir $views
read_db $out/8_route.odb
set block [ord::get_db_block]

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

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
