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
