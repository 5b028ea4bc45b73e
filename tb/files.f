model/ref_model.sv
tb/hinnoya_tb.sv
