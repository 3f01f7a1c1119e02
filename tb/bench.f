-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-v rtl/macros/fakeram7_64x256.v
-v rtl/macros/fakeregfile_128x64.v
-y rtl
+libext+.sv
rtl/omb_pkg.sv
tb/omb_tb_pkg.sv
tb/omb_tb_mesh.sv
tb/omb_tb_fabric.sv
tb/omb_tb_ahb.sv
tb/omb_tb_scoreboard.sv
tb/luffa_omb_tb.sv
