set here [file dirname [info script]]
set clk_period 1176
source $here/clocks.sdc

# scan_mode is static in every test and low in operation. scan_en stays free here, unlike in the sign-off
# modes, so that layout builds and times its tree to every scan flip-flop and clock gate.
set_case_analysis 0 [get_ports scan_mode]

source $here/ports.sdc
source $here/crossings.sdc
