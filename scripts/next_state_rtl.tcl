# The RTL read to single-bit gates and flip-flops, for the next state check.
# Kit cells (the clock gate cell and the macros) stay as boxes, so that the
# check finds each register's clock gates and the macros' outputs by name.
foreach liberty $::env(NEXT_STATE_LIBS) {
    yosys read_liberty -lib $liberty
}
yosys read_slang --top mvm --single-unit --ignore-assertions --ignore-timing -Irtl \
    -GLANES=$::env(NEXT_STATE_LANES) {*}$::env(NEXT_STATE_RTL)
yosys hierarchy -top mvm
yosys proc
yosys flatten
yosys memory_map
yosys opt_clean
yosys techmap
yosys opt_clean
yosys write_json $::env(NEXT_STATE_JSON)
