read_db $::env(SUPPLY_DATABASE)

# supply net of each instance's power pin, "-" where the pin is unconnected or missing
set channel [open $::env(SUPPLY_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "POWER"} {
      continue
    }
    set net [$iterm getNet]
    lappend supplies [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  set supplies [lsort -unique $supplies]
  puts $channel "[$inst getName] [expr {[llength $supplies] ? [join $supplies ,] : "-"}]"
  incr count
}
close $channel
puts "supply list: $count instances written to $::env(SUPPLY_LIST)"
