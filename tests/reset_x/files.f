-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-y rtl/plane
-y rtl/group
-y rtl/common
-y rtl/mem
-y sim
+libext+.sv
rtl/plane/xbs_plane.sv
tests/reset_x/xbs_plane_reset_tb.sv
