# equivalence at the partition's ports of a mutant that its mutant check left, about half an hour
# MUTANT_EDIT names another edit of the same file, such as tests/mutants/mutant_dist_load.sed, and
# the target must then fail.
MUTANT_FILE ?= rtl/spm_dn_dist.sv
MUTANT_EDIT ?= tests/mutants/mutant_dist_hold.sed
MUTANT_FREE ?= tests/mutants/mutant_dist_hold.free
PARTITION_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    designs/spm_partition.json)

.PHONY: mutant_proof

mutant_proof: $(MUTANT_FILE) $(MUTANT_EDIT) $(MUTANT_FREE)
	scripts/mutant_proof build/mutant_proof/$(basename $(notdir $(MUTANT_EDIT))) $(MUTANT_FILE) \
	  $(MUTANT_EDIT) $(MUTANT_FREE) -- $(PARTITION_FILES)

# reachability from reset of the condition under which a survivor of the top's or the partition's
# check differs, in the whole top: make mutant_reach MUTANT=top26 (tests/mutants/reach_top26.sv)
# REACH_OUTPUT=occurs checks a condition that the fabric does produce, and the target must then fail.
# REACH_ENGINE=bmc:DEPTH searches only the first DEPTH cycles after the reset.
MUTANT ?= top26
REACH_OUTPUT ?= condition
REACH_ENGINE ?= pdr
REACH_SECONDS ?= 3600
TOP_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              designs/khulna_spm.json)

.PHONY: mutant_reach

mutant_reach: tests/mutants/reach_$(MUTANT).sv
	timeout $$(($(REACH_SECONDS) + 900)) scripts/mutant_reach \
	  build/mutant_reach/$(MUTANT)_$(REACH_OUTPUT)_$(subst :,,$(REACH_ENGINE)) \
	  tests/mutants/reach_$(MUTANT).sv $(REACH_OUTPUT) $(REACH_ENGINE) $(REACH_SECONDS) -- $(TOP_FILES)
