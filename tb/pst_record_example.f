model/pst_model_pkg.sv
tb/pst_tb_pkg.sv
tb/pst_record_example.sv
