# supply ports and nets
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports {VDD_AON}
connect_supply_net VDD_SW -ports {VDD_SW}
connect_supply_net VSS -ports {VSS}

# domain supplies
# PD_AON fills three placement strips. Their cells take VDD_AON from PD_AON.primary, and so do the
# buffers that repair adds on always-on nets and the eight scan-out clamps at the top.
create_supply_set PD_AON.primary -update -function {power VDD_AON} -function {ground VSS}
create_supply_set PD_SW.primary -update -function {power VDD_SW} -function {ground VSS}

# port states
add_supply_state VDD_AON -state {ON 0.70}
add_supply_state VDD_SW -state {ON 0.70} -state {OFF off}
add_supply_state VSS -state {ON 0.00}
