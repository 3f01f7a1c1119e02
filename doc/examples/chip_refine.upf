# supply range of the sign-off corners
add_power_state PD_AON.primary -supply -update \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.00}}}

add_power_state PD_SW.primary -supply -update \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.00}}}

# south-edge inputs read by the always-on region
# Their drivers on the chip stay powered while the package removes VDD_SW, so they are tied to the
# always-on supply set, which lets the chip's power-aware checks follow them.
set_port_attributes -ports {clk clk_aon rst_n aon_rst_n pwr_req pwr_good scan_en scan_mode
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready} \
  -driver_supply PD_AON.primary
