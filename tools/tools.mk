# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(LOG_DIR)/synth.record.json $(SYNTH_SCRIPT)

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log $(LOG_DIR)/$(1).log
# the layout tool's own commands, which the stage scripts call by plain names
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# equivalence and simulation
EQUIV := eqcheck
SIM := poppy

# tool versions, for the run record
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIM) --version
