# Power of one scan flop and one line store macro under the activity that sign-off's power check sets

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog tests/power_trace/one_flop_one_macro.v
link_design power_trace

# No clock is defined, as in sign-off's power check, so that every pin takes
# the activity set on it. A defined clock would override a clock pin's own.
set_load 0.005 [get_ports q]
set_load 0.01 [get_ports macro_rdata*]
set core_hz [expr {1.0 / 7.518e-9}]

proc activity {pin density duty} {
  sta::set_power_pin_activity [get_pins $pin] $density $duty
}

proc internal_power {instance} {
  return [lindex [sta::instance_power [get_cells $instance] [sta::cmd_scene]] 0]
}

# Flop cases: CLK toggles per second, D and Q toggles per second and
# probability of 1
set flop_cases {
  "free-running, D and Q held at 1"           2.66028e8 0     0.999757 0.999757
  "free-running, D at 1 and Q at 0"           2.66028e8 0     1.0      0.0
  "free-running, D and Q at 0.5"              2.66028e8 0     0.5      0.5
  "free-running, Q toggling on 1 in 10 edges" 2.66028e8 1.33e7 0.5     0.5
  "capture flop, CLK 8469 toggles a second"   8469.3    0     0.999757 0.999757
  "stopped clock"                             0         0     0.999757 0.999757
}

puts "flop sg13g2_sdfrbpq_1, internal power and energy per core cycle"
foreach slew {0.05 0.1 0.2 0.4} {
  set_input_transition $slew [get_ports clk]
  foreach {label clock toggles d_duty q_duty} $flop_cases {
    activity u_flop/CLK $clock 0.5
    activity u_flop/D $toggles $d_duty
    activity u_flop/Q $toggles $q_duty
    activity u_flop/RESET_B 1058.66 0.999773
    activity u_flop/SCD $toggles $q_duty
    activity u_flop/SCE 0 0
    set power [internal_power u_flop]
    puts [format "  slew %.2f ns  %-42s %8.4f uW %7.2f fJ" $slew $label [expr {$power * 1e6}] [expr {$power / $core_hz * 1e15}]]
  }
}

# Macro: every pin quiet but A_CLK and its enables, so that the figure is the
# clock pin's own
foreach pin [get_pins u_macro/*] {
  if {[get_property $pin direction] eq "input"} { sta::set_power_pin_activity $pin 0 0 }
}
set_input_transition 0.1 [get_ports macro_clk]

proc macro_case {label clock clock_duty enable enable_duty write write_duty read read_duty} {
  activity u_macro/A_CLK $clock $clock_duty
  activity u_macro/A_MEN $enable $enable_duty
  activity u_macro/A_WEN $write $write_duty
  activity u_macro/A_REN $read $read_duty
  puts [format "  %-58s %9.4f uW" $label [expr {[internal_power u_macro] * 1e6}]]
}

# Bank 0 of run r59 over its 944.588 us window: 1917 reads and 480 writes
set window 944.588e-6
puts "macro RM_IHPSG13_1P_64x64_c2_bm_bist, bank 0, internal power"
macro_case "sign-off's annotation of run r59" \
  5.07523e6 0.00953889 4.08432e6 0.0190778 1.01632e6 0.00382033 3.068e6 0.0152574
macro_case "the same with A_CLK stopped" \
  0 0 4.08432e6 0.0190778 1.01632e6 0.00382033 3.068e6 0.0152574
macro_case "1917 read edges, each with its enables" \
  [expr {2 * 1917 / $window}] 0.5 0 1 0 0 0 1
macro_case "480 write edges, each with its enables" \
  [expr {2 * 480 / $window}] 0.5 0 1 0 1 0 0
