# Builder as the mutant check reads it, renamed to sit beside its RTL

yosys read_slang --top mvm_builder --single-unit --ignore-timing --ignore-assertions {*}$::env(READER_RTL)
yosys proc
yosys flatten
yosys bwmuxmap
yosys opt_clean

yosys rename mvm_builder mvm_builder_read
yosys write_verilog -noattr $::env(READER_NETLIST)
