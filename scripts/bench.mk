# one run of the testbench in the simulator on the RTL, named by its test
# BENCH_EDIT names a sed script that is run on a copy of every RTL file, so that a faulty case can be
# shown to fail. The run passes only when it exits 0 with BENCH PASS as the bench's last line and
# no line of the run starts with ERROR, the bench's own misses and the RTL's assertions alike.
BENCH_TEST ?= workload
BENCH_EDIT ?=
BENCH_PERIOD_NS := 0.8138
BENCH_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               designs/khulna_spm.json)
BENCH_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                   designs/khulna_spm.json)
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_CASE := $(basename $(notdir $(BENCH_EDIT)))
BENCH_DIR := build/bench/$(BENCH_TEST)$(if $(BENCH_CASE),_$(BENCH_CASE))

.PHONY: bench_sim

bench_sim: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_EDIT)
	@echo "testbench run $(BENCH_TEST)$(if $(BENCH_EDIT), with $(BENCH_EDIT))"
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)/rtl
	@changed=0; for source in $(BENCH_RTL); do \
	  copy=$(BENCH_DIR)/rtl/$$(basename $$source); \
	  sed $(if $(BENCH_EDIT),-f $(BENCH_EDIT),-n p) $$source > $$copy || exit 1; \
	  cmp -s $$source $$copy || changed=1; \
	done; \
	if [ -n "$(BENCH_EDIT)" ] && [ $$changed -eq 0 ]; then \
	  echo "$(BENCH_EDIT) changes nothing in the RTL" >&2; exit 1; fi
	@printf '%s\n' $(BENCH_MODELS) $(addprefix $(BENCH_DIR)/rtl/,$(notdir $(BENCH_RTL))) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/files.f
	@scripts/timed $(BENCH_DIR)/sim timeout 600 $(SIM_RUN) $(call SIM_TOP,tb_khulna_spm) \
	  $(call SIM_FILES,$(BENCH_DIR)/files.f) +test=$(BENCH_TEST) +period_ns=$(BENCH_PERIOD_NS)
	@grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/sim.out | tail -n 1 | grep -qx 'BENCH PASS' || \
	  { echo "no BENCH PASS in $(BENCH_DIR)/sim.out" >&2; exit 1; }
	@! grep -q '^ERROR' $(BENCH_DIR)/sim.out || \
	  { echo "  FAIL $(BENCH_TEST): $$(grep -m 1 '^ERROR' $(BENCH_DIR)/sim.out | cut -c1-160)" >&2; exit 1; }
	@cat $(BENCH_DIR)/sim.time
