# first stages of the synchronizers (omb_sync) clocked by one clock
proc first_stages {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match *first_stage*/D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# clk and clk_aon are asynchronous and meet only at two-flip-flop synchronizers
set into_fabric [first_stages clk]
set into_always_on [first_stages clk_aon]

# a crossing keeps a bound of one fabric period, so that the first stage sits near its source
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_aon] -to $into_fabric
# the edges of the two clocks are unrelated, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk_aon] -to $into_fabric
# a crossing keeps a bound of one fabric period, so that the first stage sits near its source
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to $into_always_on
# the edges of the two clocks are unrelated, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk] -to $into_always_on
