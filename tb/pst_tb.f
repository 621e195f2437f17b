model/pst_model_pkg.sv
tb/pst_tb_pkg.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
rtl/pst_clock_gate.sv
rtl/pst_sram_256x128.sv
rtl/pst_sram_256x64.sv
rtl/pst_cell.sv
rtl/pst_tile_reduce.sv
rtl/pst_tile.sv
rtl/pst_config.sv
rtl/pst_window_store.sv
rtl/pst_stream_buffer.sv
rtl/pst_ingress.sv
rtl/pst_feeder.sv
rtl/pst_broadcast.sv
rtl/pst_reduce.sv
rtl/pst_decide.sv
rtl/pst_egress.sv
rtl/pst_top.sv
tb/pst_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
