set "::so::activity(core_clk)" {2.66028e+08 0.499998}
