r04: first routed layout and the first whole sign-off
=====================================================

The placed design of r03 went through the clock tree, routing, antenna
repair, fill, one ECO round and the hand-off views (``make signoff``), and
sign-off ran whole on the result in the func, mbist and shift modes at the
slow, typical and fast corners. RTL and flow were those of commit e744df3.
The run took about an hour, of which DRC took 57 minutes.

Sign-off slack, with extracted parasitics, 5% OCV and propagated clocks:

====== ===================== ========= ========
Mode   Corner                Setup ns  Hold ns
====== ===================== ========= ========
func   slow_1p08V_125C          +0.056   +0.344
func   typ_1p20V_25C            +0.914   +0.192
func   fast_1p32V_m40C          +1.401   +0.072
mbist  slow_1p08V_125C          +0.056   +0.344
mbist  typ_1p20V_25C            +0.914   +0.192
mbist  fast_1p32V_m40C          +1.401   +0.072
shift  slow_1p08V_125C          +1.414   +0.344
shift  typ_1p20V_25C            +3.629   +0.192
shift  fast_1p32V_m40C          +4.862   +0.072
====== ===================== ========= ========

Other figures of the run: 91,811 placed cells, 1,589,785 um2 of cell area,
64.8% utilization of the core, 57.3 mW in the sustained run (typical
corner), static drop 5.9 mV (0.50% of 1.2 V against 1.44%), clock latency
2.61 ns and skew 0.43 ns, port register skew 0.17 ns, 0 router violations,
DRC and LVS clean.

What failed, and the cause:

=============== ==================================================================== ==================================
Check           Items                                                                Cause and next step
=============== ==================================================================== ==================================
structure       42 constant outputs, 10 unread inputs                                fixed AXI fields and the ignored
                                                                                     cost bits of ``md_req_motion``;
                                                                                     listed under [[allow]] with reasons
crossings       1,668 crossings without an entry                                     the control unit's schemes were
                                                                                     not listed yet; now listed
electrical      slew on SRAM address pins (2.18 ns against 0.60 ns at the slow       the ECO stage repairs timing but
                corner on ``u_xbar.g_bank[2]...A_ADDR[0]``), 23 outputs over 300 fF  not slew and capacitance
clocks          clock-pin slew at the typical corner, 172 ps against 150 ps on       leaf buffers of the response
                5 of 13,850 pins                                                     stages drive too long a leaf
coverage,       the workload run fails in the coverage and mutant builds while it    an RTL result that depends on
mutants         passes in the plain bench build                                      event order in the simulator
record          no row in runs/signoff.csv yet                                       recorded once the run passes
=============== ==================================================================== ==================================

The lines of the sign-off log are in ``r04_signoff_report.txt``.
