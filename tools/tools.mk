# Team tools, and how each step of the Makefile calls them

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTH) $(SYNTH_SCRIPT)
# Synthesis summary lines: the estimate of the layout and the self-check
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"
SYNTH_REFERENCE = $(SYNTH) ref

# place and route
PNR = laypnr -no_splash -exit
# its repair settings, read by the routed ECO
PNR_SETTINGS = tools/pnr_settings.tcl

# simulation; a netlist runs with the cell models and no timing checks
SIM = poppy
NETLIST_SIM = $(SIM) sim -f {files} --top {top} -nospecify

# Verilator's options. With --poppy-as-verilator it reads code such as a select
# past the end of its vector as Verilator does, because sign-off simulates in
# Verilator.
SIM_VERILATE = $(SIM) verilate --poppy-as-verilator

# equivalence
EQUIV = eqcheck
EQUIV_JOB = tools/equiv_job.sh
EQUIV_VERDICT = tools/equiv_verdict.sh
EQUIV_DIFF = tools/equiv_diff.sh
# the same, with each clock gate read as the load enable of its registers
EQUIV_GATED_DIFF = $(EQUIV_DIFF) --gates-as-enables

# open tools
OPENROAD = openroad -no_splash -exit
SIGNOFF = signoff
