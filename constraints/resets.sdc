# Asynchronous resets

# Each reset is asserted at any time and released through its own synchronizer, so
# it has no clock of its own. A bound of one core period keeps the two stages of
# each synchronizer within reach of the same edge. In shift the synchronizers are
# bypassed, but the tester holds both resets off while it shifts and changes them
# only between patterns, so the same bound serves.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# The synchronizers absorb a release at any phase, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
