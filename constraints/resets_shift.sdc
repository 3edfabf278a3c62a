# Resets during shift

# The bypass hands each reset straight to its registers, so the tester drives
# it like any other input at half the period.
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
