model/mvm_model_pkg.sv
tb/mvm_tb_pkg.sv
tb/mvm_tb_client.sv
tb/mvm_tb_writeback.sv
tb/mvm_tb_axi_read.sv
tb/mvm_tb_axi_write.sv
tb/mvm_tb_ring.sv
tb/mvm_tb_tap.sv
tb/mvm_tb_stuck_bit.sv
tb/mvm_tb.sv
