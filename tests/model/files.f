model/mvm_model_pkg.sv
tests/model/mvm_model_test.sv
