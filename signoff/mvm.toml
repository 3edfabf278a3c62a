# Sign-off of the block mvm
include = "signoff/mvm.limits.toml"
design = "design.json"

# The layout that sign-off reads. The fill-parasitics comparison names the
# unfilled routing with -D final_def=...
[vars]
final_def = "build/backend/final.def"

[files]
synth = "build/synth/mvm.v"
def = "$final_def"
# The hand-off GDS: the block prefix on its own cells and the kit's own SRAM top cells
gds = "build/handoff/mvm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Cell Liberty of the kit, revision 0.1.4, at every corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Both macros simulate as the testbench's own models, which behave as the
# kit's and can hold a stuck bit for the memory BIST run. The 64x64 macro takes
# the kit's own Liberty: the platform's copy gives A_DOUT a capacitance limit of
# 6.4e-14 pF, a million times below the kit's 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/mvm_tb_sram_array.sv", "tb/mvm_tb_sram_64x64.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/mvm_tb_sram_array.sv", "tb/mvm_tb_sram_256x32.sv"]

# Power of each macro's enabled clock edges, averaged over the masters'
# instances (make macro-access on the workload, over the power check's whole
# run), added to the check's own figure for their other pins. The check gives
# an edge only the clock's toggle rate times the probability of its enables.
# The 256x32 figure is shared by the collocated macros (0.187 mW each) and the
# staging macros (0.060 mW each).
[power]
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.0901
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.1238

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Each reset is asserted at any time and released through the two-stage
# synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset inputs, released through mvm_reset_sync"

# In scan test the synchronizers are bypassed and the tester drives each reset
# like a data input.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan, by design"

# Event handshakes, commit request and acknowledge, the BIST start and the
# BIST's running level, and the committed flags each cross as one level
# through mvm_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_axr_error.acknowledge", "u_control.u_axr_error.request", "u_control.u_axw_error.acknowledge", "u_control.u_axw_error.request", "u_control.u_bist.running", "u_control.u_bist_ring.start_request", "u_control.u_capture.cfg_committed", "u_control.u_capture.commit_acknowledge", "u_control.u_pending.commit_request", "u_control.u_wb_dropped.acknowledge", "u_control.u_wb_dropped.request"]
reason = "single-bit levels of four-phase handshakes and status, each through a two-stage synchronizer"

# The pending bank and its stream are held while the commit request is up, and
# the core loads them through clock gates enabled by the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_control.u_pending.cdist0", "u_control.u_pending.cdist1", "u_control.u_pending.dist0", "u_control.u_pending.dist1", "u_control.u_pending.mode", "u_control.u_pending.rbase", "u_control.u_pending.wbase", "u_control.u_pending.commit_stream"]
reason = "configuration bank held stable during the commit handshake, captured on the synchronized request"

# The completed flag and the fail bits are still from the end of a run to the
# next start, and the ring side loads them when the synchronized running falls.
[[crossing]]
scheme = "qualified"
from = ["u_col_fetch.u_l0.bist_fail", "u_col_fetch.u_l1.bist_fail", "u_compressor.u_stage0.bist_fail", "u_compressor.u_stage1.bist_fail", "u_control.u_bist.completed", "u_xbar.g_bank[*].u_bank.u_sram.bist_fail"]
reason = "BIST result and its completed flag, read on the synchronized fall of running at the end of the same run"

# Fields that the interface fixes: AXI lengths, sizes, burst types and strobes.
[[allow]]
what = "constant_output"
names = ["axr_arlen", "axr_arsize", "axr_arburst", "axw_awlen", "axw_awsize", "axw_awburst", "axw_wstrb"]
reason = "bursts are always 15 beats of 16 bytes, INCR, with every strobe set"

# The cost field of the first PU's motion is not part of its motion.
[[allow]]
what = "unread_input"
names = ["md_req_motion[54]", "md_req_motion[55]", "md_req_motion[56]", "md_req_motion[57]", "md_req_motion[58]", "md_req_motion[59]", "md_req_motion[60]", "md_req_motion[61]", "md_req_motion[62]", "md_req_motion[63]"]
reason = "completion requests ignore the cost field of the motion entry"

# The memory BIST run must fail on an inverted BIST write enable
[[fault]]
patch = "tests/faults/bist_write_inverted.patch"
fails = "bench:run/test=mbist"

# The axi run must fail when W of a burst starts before its AW is valid
[[fault]]
patch = "tests/faults/w_before_aw.patch"
fails = "bench:run/test=axi"

# The config run must fail when a STATUS read's clear wins over a set on its edge
[[fault]]
patch = "tests/faults/status_clear_wins.patch"
fails = "bench:run/test=config"

# The memory BIST run must fail when the controller drops A_BIST_EN right
# after its last access, which the macros' models count against the BIST access rule
[[fault]]
patch = "tests/faults/bist_wait_cut.patch"
fails = "bench:run/test=mbist"
