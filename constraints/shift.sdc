set here [file dirname [info script]]
set clk_period 10000
source $here/clocks.sdc

# scan shift holds both scan controls high, which also holds the isolation enable low
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source $here/ports.sdc
source $here/crossings.sdc
