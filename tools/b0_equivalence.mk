# equivalence of each B0 netlist with its patched RTL, and the same proof against A0's RTL, which must
# find a difference (exit 1) rather than pass or give no answer
# Both proofs rename the spare flip-flops that hold new registers in their copy of the netlist, by
# the script that the ECO writes (empty where it used none).
B0_EQCHECK_DIR := $(B0_LEVEL_DIR)/eqcheck
B0_NAMES := $(B0_LEVEL_DIR)/register_names.sed
b0_names = $$([ -s $(B0_NAMES) ] && echo $(B0_NAMES))

b0_equivalence: $(B0_LEVEL_DIR)/final.odb $(B0_NETLIST)
	@echo "equivalence of $(LEVEL): $(B0_LEVEL_DIR)/final.v against the B0 RTL"
	@scripts/timed $(B0_EQCHECK_DIR)/b0 $(EQCHECK_RUN) $(B0_EQCHECK_DIR)/b0 $(LEVEL) $(B0_LEVEL_DIR)/final.v \
	  $(B0_STAGES_DIR) $(EQCHECK_JOB) $(b0_names) -- $(B0_RTL_FILES)

b0_equivalence_a0: $(B0_LEVEL_DIR)/final.odb
	@echo "equivalence of $(LEVEL): $(B0_LEVEL_DIR)/final.v against the A0 RTL, which must differ"
	@status=0; scripts/timed $(B0_EQCHECK_DIR)/a0 $(EQCHECK_RUN) $(B0_EQCHECK_DIR)/a0 $(LEVEL) $(B0_LEVEL_DIR)/final.v \
	  $(STAGES_DIR) $(EQCHECK_JOB) $(b0_names) -- $(RTL_FILES) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected a difference (exit 1), got exit $$status" >&2; exit 1; fi
