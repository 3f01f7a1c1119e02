# a mesh pin under an AXI name: it stays on the west edge, where no AXI pin may stand
s/PIN mesh_req_valid$/PIN axi_req_valid/
s/END mesh_req_valid$/END axi_req_valid/
