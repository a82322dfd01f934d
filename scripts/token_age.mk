# Token-age study
# The bench's token-age phase runs on copies of the RTL of A0, of A0 without the bank's priority for
# the write that the pending head waits for (the sed case of the bench), and of B0 (the patches of
# eco/). tests/studies/token_age_bench.patch adds a monitor that reads the largest age of a known
# pending head against the sequencer's next token inside the design, which the ports do not show.
# The study measures and judges nothing, but fails when a run cannot run or leaves no figure.
TOKEN_AGE_DIR := build/token_age
TOKEN_AGE_VARIANTS := a0 a0_without_rule b0
TOKEN_AGE_RULE_REMOVED := tests/cases/bench_head_bank_rule_removed.sed
TOKEN_AGE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   designs/khulna_spm.json)

.PHONY: token_age_study

token_age_study: tests/studies/token_age_bench.patch $(TOKEN_AGE_RULE_REMOVED) $(B0_PATCHES)
	@rm -rf $(TOKEN_AGE_DIR) && mkdir -p $(TOKEN_AGE_DIR)
	@printf '%-16s %-12s %s\n' variant bench "largest pending-head age, partitions 0 to 3" > $(TOKEN_AGE_DIR)/study.txt
	@set -e; for variant in $(TOKEN_AGE_VARIANTS); do \
	  dir=$(TOKEN_AGE_DIR)/$$variant; mkdir -p $$dir; cp -r rtl tb $$dir/; \
	  case $$variant in \
	    a0_without_rule) sed -i -f $(TOKEN_AGE_RULE_REMOVED) $$dir/rtl/spm_bank.sv; \
	      cmp -s rtl/spm_bank.sv $$dir/rtl/spm_bank.sv && { echo "token-age study: the sed case changes nothing" >&2; exit 1; };; \
	    b0) for patch in $(B0_PATCHES); do patch -s -p1 -d $$dir < $$patch; done;; \
	  esac; \
	  patch -s -p1 -d $$dir < tests/studies/token_age_bench.patch; \
	  printf '%s\n' $(BENCH_MODELS) $(addprefix $$dir/,$(TOKEN_AGE_RTL)) $$dir/tb/spm_ref_model.sv $$dir/tb/tb_khulna_spm.sv \
	    > $$dir/files.f; \
	  scripts/timed $$dir/age_study timeout 600 $(SIM_RUN) $(call SIM_TOP,tb_khulna_spm) \
	    $(call SIM_FILES,$$dir/files.f) +test=age_study +period_ns=$(BENCH_PERIOD_NS) || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$dir/age_study.out | tail -n 1); \
	  figure=$$(sed -n 's/^STUDY token_age //p' $$dir/age_study.out); \
	  [ -n "$$verdict" ] && [ -n "$$figure" ] \
	    || { echo "token-age study: run $$variant left no verdict or figure, see $$dir/age_study.out" >&2; exit 1; }; \
	  printf '%-16s %-12s %s\n' $$variant "$${verdict#BENCH }" "$$figure" >> $(TOKEN_AGE_DIR)/study.txt; \
	done
	@cat $(TOKEN_AGE_DIR)/study.txt
