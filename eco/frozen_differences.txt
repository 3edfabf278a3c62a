# Registers whose next state differs between release 1.1 and the ECO, one a
# line as the netlists name them: every register that reads the ring-side BIST
# busy or done. Busy gates a start, so the start request and the clearing of
# BIST_FAIL change; busy and done are read by BIST_CTRL (ring output data bits 0
# and 1) and by the test access port's capture (bits 0 and 1).
u_control.u_bist_ring.fail[0]$_DFFE_PP0P_
u_control.u_bist_ring.fail[10]$_DFFE_PP0P_
u_control.u_bist_ring.fail[11]$_DFFE_PP0P_
u_control.u_bist_ring.fail[1]$_DFFE_PP0P_
u_control.u_bist_ring.fail[2]$_DFFE_PP0P_
u_control.u_bist_ring.fail[3]$_DFFE_PP0P_
u_control.u_bist_ring.fail[4]$_DFFE_PP0P_
u_control.u_bist_ring.fail[5]$_DFFE_PP0P_
u_control.u_bist_ring.fail[6]$_DFFE_PP0P_
u_control.u_bist_ring.fail[7]$_DFFE_PP0P_
u_control.u_bist_ring.fail[8]$_DFFE_PP0P_
u_control.u_bist_ring.fail[9]$_DFFE_PP0P_
u_control.u_bist_ring.start_request$_DFFE_PP_
u_control.u_node.ring_out_data[0]$_DFF_PP0_
u_control.u_node.ring_out_data[1]$_DFF_PP0_
u_control.u_tap.dr_shift[0]$_DFFE_PP0P_
u_control.u_tap.dr_shift[1]$_DFFE_PP0P_
