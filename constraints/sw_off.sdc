set here [file dirname [info script]]
set clk_period 1176
source $here/clocks.sdc

# scan is off in functional operation, so both scan controls are held low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# with VDD_SW off the isolation enable is high, and every clamp holds its output at the idle value
set_case_analysis 1 [get_pins {u_aon/u_seq.u_iso_gate.g_bit[0].u_and/Y}]

source $here/ports.sdc
source $here/crossings.sdc
