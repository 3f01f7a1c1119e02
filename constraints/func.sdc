set here [file dirname [info script]]
set clk_period 1176
source $here/clocks.sdc

# scan is off in functional operation, so both scan controls are held low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source $here/ports.sdc
source $here/crossings.sdc
