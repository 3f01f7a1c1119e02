# The clamp of scan chain 3 under a name that the power intent does not give: the netlist then
# holds an isolation cell that the power intent does not name, and one that it names is missing.
s/AND2x2_ASAP7_75t_R scan_out_clamp_3 (/AND2x2_ASAP7_75t_R spare_clamp_3 (/
