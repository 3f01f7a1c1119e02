# the first response clamp on the source of the second
set_isolation iso_sw_outputs -domain PD_SW -update \
  -instance {{u_aon/u_clamp_rsp/g_bit[0]/u_and u_core/mesh_rsp_data[1]}}
