# equivalence of the level's last netlist with the RTL
# The check proves FINAL_NETLIST, the last netlist that the flow writes, or the synthesized one
# while the flow sets none.
EQCHECK_NETLIST ?= $(or $(FINAL_NETLIST),$(NETLIST))
EQCHECK_DIR := $(BUILD_DIR)/eqcheck
EQCHECK_JOB := tools/eqcheck/$(LEVEL).yaml
EQCHECK_SCRIPTS := tools/eqcheck/run tools/eqcheck/drop_ports.py
EQCHECK_THREADS := 4
EQCHECK_REMOVE_PORTS := scan_out
EQCHECK_LIBS = $(filter-out $(foreach block,$(BLOCKS),$(call block_lib,$(block),slow)),$(LIB_FILES_SLOW))
EQUIVALENCE_PATCH ?=

EQCHECK_VARS = EQCHECK_LIBS="$(EQCHECK_LIBS)" EQCHECK_BLOCKS="$(BLOCKS)" \
               EQCHECK_REMOVE_PORTS="$(EQCHECK_REMOVE_PORTS)" EQCHECK_THREADS="$(EQCHECK_THREADS)"
EQCHECK_RUN = env $(EQCHECK_VARS) tools/eqcheck/run

.PHONY: equivalence

$(EQCHECK_DIR)/eqcheck.stamp: $(EQCHECK_NETLIST) FORCE
	@mkdir -p $(EQCHECK_DIR)
	@scripts/stamp $@ $(EQCHECK_NETLIST) $(RTL_FILES) $(EQCHECK_JOB) $(EQCHECK_SCRIPTS) tools/equivalence.mk \
	  $(EQCHECK_LIBS) -- $(EQCHECK_VARS) STAGES="$(STAGES_DIR)"

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/eqcheck.stamp
	@rm -f $@
	@echo "equivalence of $(LEVEL): $(EQCHECK_NETLIST) against the RTL"
	@scripts/timed $(EQCHECK_DIR)/eqcheck $(EQCHECK_RUN) $(EQCHECK_DIR) $(LEVEL) $(EQCHECK_NETLIST) \
	  $(STAGES_DIR) $(EQCHECK_JOB) -- $(RTL_FILES)
	@touch $@

# A patch makes a faulty copy of the netlist in a folder of its own, and the target must then fail.
ifeq ($(EQUIVALENCE_PATCH),)
equivalence: $(EQCHECK_DIR)/passed
else
EQCHECK_CASE := $(basename $(notdir $(EQUIVALENCE_PATCH)))
EQCHECK_CASE_DIR := $(EQCHECK_DIR)/case_$(EQCHECK_CASE)
equivalence: $(EQCHECK_NETLIST) $(EQUIVALENCE_PATCH)
	@echo "equivalence of $(LEVEL): $(EQCHECK_NETLIST) with $(EQUIVALENCE_PATCH) against the RTL"
	@scripts/timed $(EQCHECK_DIR)/$(EQCHECK_CASE) $(EQCHECK_RUN) $(EQCHECK_CASE_DIR) $(LEVEL) $(EQCHECK_NETLIST) \
	  $(STAGES_DIR) $(EQCHECK_JOB) $(EQUIVALENCE_PATCH) -- $(RTL_FILES)
endif
