-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-y rtl/plane
-y rtl/common
+libext+.sv
rtl/plane/xbs_scheduler.sv
rtl/plane/xbs_credit.sv
tb/xbs_ref_scheduler.sv
tests/sched/xbs_scheduler_tb.sv
