set here [file dirname [info script]]
set clk_period 1176
source $here/clocks.sdc

# scan_mode is static in every test and low in operation. scan_en stays free here, unlike in the sign-off
# modes, so that layout builds and times its tree to every scan flip-flop and clock gate.
set_case_analysis 0 [get_ports scan_mode]

source $here/ports.sdc
source $here/crossings.sdc

# scan_en is timed on clk here, and its paths into the clk_aon chain would compare edges of two
# unrelated clocks. In shift both clocks come from the tester at 10 ns, and mode shift times them.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_aon]
