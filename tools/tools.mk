# Team tools, and how each step of the Makefile calls them

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REFERENCE = $(SYNTH) ref

# place and route
PNR = laypnr -no_splash -exit

# simulation; a netlist runs with the cell models and no timing checks
SIM = poppy
NETLIST_SIM = $(SIM) sim -f {files} --top {top} -nospecify

# equivalence
EQUIV = eqcheck
EQUIV_JOB = tools/equiv_job.sh

# open tools
OPENROAD = openroad -no_splash -exit
SIGNOFF = signoff
