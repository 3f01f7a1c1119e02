# domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_SW -elements {u_core}

# isolation requirement
set_isolation iso_sw_outputs -domain PD_SW \
  -applies_to outputs \
  -clamp_value 0

# every block output is driven from PD_AON, through a clamp or by always-on logic
set_port_attributes -elements {.} -applies_to outputs -driver_supply PD_AON.primary

# supply states
add_power_state PD_AON.primary -supply \
  -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL}

# VDD_SW has no switch on the die. The package removes it, so PD_SW.primary.power goes off
# at its supply port and no layer adds a power switch for it.
add_power_state PD_SW.primary -supply \
  -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL} \
  -state {OFF -supply_expr {power == OFF && ground == FULL_ON} -simstate CORRUPT}

# domain states
add_power_state PD_AON -domain \
  -state {ON -logic_expr {primary == ON}}

add_power_state PD_SW -domain \
  -state {ON -logic_expr {primary == ON}} \
  -state {OFF -logic_expr {primary == OFF}}

# block states
create_power_state_group block_states

add_power_state block_states -group \
  -state {ON -logic_expr {PD_AON == ON && PD_SW == ON}} \
  -state {SW_OFF -logic_expr {PD_AON == ON && PD_SW == OFF}}
