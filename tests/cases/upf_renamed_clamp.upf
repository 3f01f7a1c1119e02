# the first response clamp under a name that the netlist does not have
set_isolation iso_sw_outputs -domain PD_SW -update \
  -instance {{u_aon/u_clamp_resp/g_bit[0]/u_and u_core/mesh_rsp_data[0]}}
