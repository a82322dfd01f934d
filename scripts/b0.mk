# B0, the metal-only stepping of A0
# The changes stand as patches in eco/, applied in order to a copy of rtl/ and tb/ under build/b0, and
# as one script per level that rewires spare cells on A0's routed database. Every B0 file of a level
# goes to build/LEVEL_b0, so that A0's build is left as it is.
B0_PATCHES := eco/change_a.patch eco/change_b.patch
B0_SOURCE_DIR := build/b0
B0_THREADS := 4
B0_DIR = build/$(1)_b0
B0_LEVEL_DIR := $(call B0_DIR,$(LEVEL))
B0_REPORT_DIR := $(B0_LEVEL_DIR)/reports
B0_LOG_DIR := $(B0_LEVEL_DIR)/logs
B0_ABSTRACT_DIR := $(B0_LEVEL_DIR)/abstract

.PHONY: xor_case
.PHONY: b0_bench_case
.PHONY: b0 b0_sources b0_synth b0_eco b0_gds b0_views b0_handoff b0_bench b0_bench_a0 b0_equivalence b0_equivalence_a0 b0_xor b0_xor_case

# patched sources and the design descriptions that name them
# The patches also bring A0's bench runs to B0, where the queue rule keeps the destination FIFOs and
# the token window from filling in some of them, and status bit 24 is no longer spare.
B0_DESIGNS := $(B0_SOURCE_DIR)/designs/spm_partition.json $(B0_SOURCE_DIR)/designs/khulna_spm.json
$(B0_SOURCE_DIR)/sources.stamp: $(B0_PATCHES) FORCE
	@mkdir -p $(B0_SOURCE_DIR)
	@scripts/stamp $@ $(B0_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.v tb/*/*.sv) designs/spm_partition.json \
	  designs/khulna_spm.json

$(B0_SOURCE_DIR)/rtl/khulna_spm.sv $(B0_DESIGNS) &: $(B0_SOURCE_DIR)/sources.stamp scripts/b0_design
	@echo "B0 sources in $(B0_SOURCE_DIR)"
	@rm -rf $(B0_SOURCE_DIR)/rtl $(B0_SOURCE_DIR)/tb $(B0_SOURCE_DIR)/designs
	@cp -r rtl tb $(B0_SOURCE_DIR)/
	@$(foreach patch,$(B0_PATCHES),patch -s -p1 -d $(B0_SOURCE_DIR) < $(patch) &&) true
	@mkdir -p $(B0_SOURCE_DIR)/designs
	@$(foreach level,spm_partition khulna_spm,scripts/b0_design --source-dir $(B0_SOURCE_DIR) \
	  designs/$(level).json > $(B0_SOURCE_DIR)/designs/$(level).json &&) true

b0_sources: $(B0_SOURCE_DIR)/rtl/khulna_spm.sv

# ECO on A0's routed database
# The top reads the B0 partition's views in place of A0's.
B0_START := $(BUILD_DIR)/$(FINAL_STAGE).odb
B0_BLOCK_FILE = $(or $(strip $(foreach block,$(BLOCKS),$(if $(findstring build/$(block)/,$(1)),\
  $(subst build/$(block)/,$(call B0_DIR,$(block))/,$(1))))),$(1))
B0_LIBS = $(foreach file,$(1),$(call B0_BLOCK_FILE,$(file)))
B0_LIB_FILES_SLOW := $(call B0_LIBS,$(LIB_FILES_SLOW))
B0_LIB_FILES_FAST := $(call B0_LIBS,$(LIB_FILES_FAST))
B0_LIB_FILES_TYP := $(call B0_LIBS,$(LIB_FILES_TYP))
B0_LEF_FILES := $(call B0_LIBS,$(LEF_FILES))
B0_BLOCK_VIEWS := $(call B0_LIBS,$(BLOCK_VIEWS))
B0_VARS = LIB_FILES_SLOW="$(B0_LIB_FILES_SLOW)" LIB_FILES_FAST="$(B0_LIB_FILES_FAST)" \
  LIB_FILES_TYP="$(B0_LIB_FILES_TYP)" LEF_FILES="$(B0_LEF_FILES)" REPORT_DIR=$(B0_REPORT_DIR) \
  ABSTRACT_DIR=$(B0_ABSTRACT_DIR) THREADS=$(B0_THREADS)

# A0's database is read, never built, so that no B0 target starts A0's flow.
$(B0_LEVEL_DIR)/eco.stamp: $(B0_BLOCK_VIEWS) FORCE
	@mkdir -p $(B0_LEVEL_DIR) $(B0_REPORT_DIR) $(B0_LOG_DIR)
	@scripts/stamp $@ $(B0_START) eco/$(LEVEL)_b0.tcl eco/spare_wiring.tcl $(COMMON_TCL) $(LEVEL_TCL) \
	  $(CONSTRAINTS) $(B0_BLOCK_VIEWS) tools/tools.mk -- $(B0_VARS)

$(B0_LEVEL_DIR)/final.odb: $(B0_LEVEL_DIR)/eco.stamp
	@echo "B0 ECO of $(LEVEL) on $(B0_START)"
	@$(B0_VARS) IN_DB=$(B0_START) OUT_DB=$@ OUT_DEF=$(B0_LEVEL_DIR)/final.def \
	  scripts/timed $(B0_LOG_DIR)/eco $(PNR_RUN) $(call PNR_LOG,eco) eco/$(LEVEL)_b0.tcl

$(B0_LEVEL_DIR)/final.odb: private THREADS := $(B0_THREADS)
$(B0_LEVEL_DIR)/final.odb: private LOG_DIR := $(B0_LOG_DIR)

b0_eco: $(B0_LEVEL_DIR)/final.odb

# a level above takes its blocks' B0 views, which their own level builds
ifneq ($(BLOCKS),)
$(B0_BLOCK_VIEWS) $(foreach block,$(BLOCKS),$(call B0_DIR,$(block))/final.gds) &: FORCE
	@$(foreach block,$(BLOCKS),$(MAKE) --no-print-directory LEVEL=$(block) b0_handoff &&) true
endif

# hand-off views of the B0 databases, by the level's own view scripts, each corner in a session of its
# own, under A0's names
$(B0_ABSTRACT_DIR)/views.stamp: $(B0_LEVEL_DIR)/final.odb FORCE
	@mkdir -p $(B0_ABSTRACT_DIR)
	@scripts/stamp $@ $(B0_LEVEL_DIR)/final.odb flow/$(LEVEL)/views.tcl $(wildcard flow/$(LEVEL)/model.tcl) \
	  $(COMMON_TCL) $(CONSTRAINTS) tools/tools.mk -- $(B0_VARS)

$(B0_ABSTRACT_DIR)/$(LEVEL).lef: $(B0_ABSTRACT_DIR)/views.stamp
	@echo "B0 views of $(LEVEL)"
	@$(foreach corner,$(VIEW_CORNERS),$(B0_VARS) IN_DB=$(B0_LEVEL_DIR)/final.odb CORNER=$(corner) \
	  scripts/timed $(B0_LOG_DIR)/views_$(corner) $(PNR_RUN) $(call PNR_LOG,views_$(corner)) flow/$(LEVEL)/views.tcl &&) true
	@$(if $(wildcard flow/$(LEVEL)/model.tcl),$(foreach corner,$(VIEW_CORNERS),$(B0_VARS) IN_DB=$(B0_LEVEL_DIR)/final.odb \
	  CORNER=$(corner) scripts/timed $(B0_LOG_DIR)/model_$(corner) $(PNR_RUN) $(call PNR_LOG,model_$(corner)) \
	  flow/$(LEVEL)/model.tcl &&)) true

$(B0_ABSTRACT_DIR)/$(LEVEL).lef: private THREADS := $(B0_THREADS)
$(B0_ABSTRACT_DIR)/$(LEVEL).lef: private LOG_DIR := $(B0_LOG_DIR)

b0_views: $(B0_ABSTRACT_DIR)/$(LEVEL).lef

# GDS with the kit's cells and, at the top, the B0 partition's GDS
B0_GDS_FILES := $(filter-out %/final.gds,$(GDS_FILES)) $(foreach block,$(BLOCKS),$(call B0_DIR,$(block))/final.gds)
$(B0_LEVEL_DIR)/final.gds: $(B0_LEVEL_DIR)/final.odb scripts/def2gds.py $(filter %/final.gds,$(B0_GDS_FILES))
	@echo "B0 GDS of $(LEVEL)"
	@scripts/timed $(B0_LOG_DIR)/gds $(PYTHON_EXE) scripts/def2gds.py --def $(B0_LEVEL_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(B0_LEF_FILES),--lef $(abspath $(lef))) \
	  $(foreach gds,$(B0_GDS_FILES),--gds $(gds)) --allow-empty 'fakeram.*' --out $@

b0_gds: $(B0_LEVEL_DIR)/final.gds

# every hand-off view: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
b0_handoff: b0_gds b0_views

# bench runs on the B0 RTL: B0's own runs and A0's, and B0's runs on A0's RTL, where each must fail
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
B0_TOP_RTL := $(addprefix $(B0_SOURCE_DIR)/,$(call json_files,designs/khulna_spm.json))
B0_BENCH_DIR := $(B0_SOURCE_DIR)/bench
B0_BENCH_RUNS := queue stall stall_resets
B0_MODELS := $(wildcard tb/models/*.v)
B0_RUN_FILES := $(B0_TOP_RTL) $(B0_SOURCE_DIR)/tb/spm_ref_model.sv $(B0_SOURCE_DIR)/tb/tb_b0_khulna_spm.sv $(B0_MODELS)
A0_RUN_FILES := $(B0_TOP_RTL) $(B0_SOURCE_DIR)/tb/spm_ref_model.sv $(B0_SOURCE_DIR)/tb/tb_khulna_spm.sv $(B0_MODELS)
B0_ON_A0_FILES := $(call json_files,designs/khulna_spm.json) tb/spm_ref_model.sv \
  $(B0_SOURCE_DIR)/tb/tb_b0_khulna_spm.sv $(B0_MODELS)
B0_A0_RUNS := $(patsubst +test=%,%,\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/khulna_spm.json))

# bench_run(folder, top, files, run, expected): a run passes on its last line BENCH PASS with no
# error printed; expected is pass or fail
define bench_run
	@scripts/timed $(1)/$(4) $(SIM_RUN) $(call SIM_TOP,$(2)) $(3) +test=$(4) > /dev/null; \
	if grep -q '^BENCH PASS$$' $(1)/$(4).out && ! grep -q '^ERROR\|^BENCH FAIL' $(1)/$(4).out; then result=pass; \
	else result=fail; fi; \
	echo "$(2) +test=$(4): $$result ($$(cat $(1)/$(4).time)), $(1)/$(4).out"; [ $$result = $(5) ]

endef

b0_bench: $(B0_SOURCE_DIR)/rtl/khulna_spm.sv
	@mkdir -p $(B0_BENCH_DIR)/b0 $(B0_BENCH_DIR)/a0
	$(foreach run,$(B0_BENCH_RUNS),$(call bench_run,$(B0_BENCH_DIR)/b0,tb_b0_khulna_spm,$(B0_RUN_FILES),$(run),pass))
	$(foreach run,$(B0_A0_RUNS),$(call bench_run,$(B0_BENCH_DIR)/a0,tb_khulna_spm,$(A0_RUN_FILES),$(run),pass))

# B0's runs on A0's RTL: the queue rule is broken there and bit 24 never sets
b0_bench_a0: $(B0_SOURCE_DIR)/rtl/khulna_spm.sv
	@mkdir -p $(B0_BENCH_DIR)/b0_on_a0
	$(foreach run,$(B0_BENCH_RUNS),$(call bench_run,$(B0_BENCH_DIR)/b0_on_a0,tb_b0_khulna_spm,$(B0_ON_A0_FILES),$(run),fail))

# B0's queue run on a copy of the B0 RTL that the sed script B0_BENCH_EDIT changes, for the bad inputs
B0_CASE_DIR = $(B0_BENCH_DIR)/case_$(basename $(notdir $(B0_BENCH_EDIT)))
B0_CASE_FILES = $(addprefix $(B0_CASE_DIR)/rtl/,$(notdir $(B0_TOP_RTL))) $(B0_SOURCE_DIR)/tb/spm_ref_model.sv \
  $(B0_SOURCE_DIR)/tb/tb_b0_khulna_spm.sv $(B0_MODELS)

b0_bench_case: $(B0_SOURCE_DIR)/rtl/khulna_spm.sv $(B0_BENCH_EDIT)
	@[ -n "$(B0_BENCH_EDIT)" ] || { echo "B0_BENCH_EDIT names no sed script" >&2; exit 1; }
	@rm -rf $(B0_CASE_DIR) && mkdir -p $(B0_CASE_DIR)/rtl
	@changed=0; for source in $(B0_TOP_RTL); do \
	  copy=$(B0_CASE_DIR)/rtl/$$(basename $$source); \
	  sed -f $(B0_BENCH_EDIT) $$source > $$copy || exit 1; \
	  cmp -s $$source $$copy || changed=1; \
	done; \
	[ $$changed -eq 1 ] || { echo "$(B0_BENCH_EDIT) changes nothing in the B0 RTL" >&2; exit 1; }
	@scripts/timed $(B0_CASE_DIR)/queue $(SIM_RUN) $(call SIM_TOP,tb_b0_khulna_spm) $(B0_CASE_FILES) +test=queue \
	  > /dev/null || true
	@grep -m 2 '^ERROR' $(B0_CASE_DIR)/queue.out || true
	@grep -m 1 '^FATAL' $(B0_CASE_DIR)/queue.out || true
	@grep -q '^BENCH PASS$$' $(B0_CASE_DIR)/queue.out && ! grep -q '^ERROR\|^BENCH FAIL' $(B0_CASE_DIR)/queue.out || \
	  { echo "  FAIL queue: $$(grep -m 1 '^ERROR\|^FATAL\|^BENCH FAIL' $(B0_CASE_DIR)/queue.out | cut -c1-160)" >&2; \
	    exit 1; }

# synthesis of the B0 RTL, the reference of sign-off's equivalence check and the hints of the proof
B0_RTL_FILES := $(addprefix $(B0_SOURCE_DIR)/,$(RTL_FILES))
B0_NETLIST := $(B0_LEVEL_DIR)/synth.v
B0_STAGES_DIR := $(B0_LEVEL_DIR)/synth_stages
B0_SYNTH_VARS = SYNTH_LIBS="$(B0_LIB_FILES_SLOW)" SYNTH_BLACKBOXES="$(BLOCKS)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
  RTL_FILES="$(B0_RTL_FILES)" STAGES_DIR=$(B0_STAGES_DIR) NETLIST=$(B0_NETLIST) REPORT_DIR=$(B0_REPORT_DIR) \
  THREADS=$(B0_THREADS)

$(B0_LEVEL_DIR)/synth.stamp: $(B0_SOURCE_DIR)/rtl/khulna_spm.sv $(B0_BLOCK_VIEWS) FORCE
	@mkdir -p $(B0_REPORT_DIR) $(B0_LOG_DIR)
	@scripts/stamp $@ $(B0_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS) \
	  $(filter $(foreach block,$(BLOCKS),%/$(block)_slow.lib),$(B0_LIB_FILES_SLOW)) -- $(B0_SYNTH_VARS)

$(B0_NETLIST): $(B0_LEVEL_DIR)/synth.stamp
	@echo "synthesis of the B0 RTL of $(LEVEL)"
	@$(B0_SYNTH_VARS) scripts/timed $(B0_LOG_DIR)/synth $(SYNTH_RUN)

$(B0_NETLIST): private LOG_DIR := $(B0_LOG_DIR)

b0_synth: $(B0_NETLIST)

# equivalence of each B0 netlist with its patched RTL, and with A0's RTL, which must differ
include tools/b0_equivalence.mk

# XOR of every layer below M1 between A0's and B0's GDS of the level, which must find nothing
b0_xor: $(B0_LEVEL_DIR)/final.gds
	@echo "XOR below M1 of $(LEVEL): $(BUILD_DIR)/final.gds and $(B0_LEVEL_DIR)/final.gds"
	@scripts/timed $(B0_LOG_DIR)/xor $(PYTHON_EXE) scripts/gds_xor.py --a $(BUILD_DIR)/final.gds \
	  --b $(B0_LEVEL_DIR)/final.gds --report $(B0_REPORT_DIR)/xor.rpt --threads $(B0_THREADS)

# the same XOR on a copy of B0's GDS with one spare cell moved, which must fail
B0_XOR_CASE_DIR := $(B0_LEVEL_DIR)/xor_case
b0_xor_case: $(B0_LEVEL_DIR)/final.gds tests/cases/b0_xor_spare_moved.py
	@mkdir -p $(B0_XOR_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/b0_xor_spare_moved.py --gds $(B0_LEVEL_DIR)/final.gds --def $(B0_LEVEL_DIR)/final.def \
	  --out $(B0_XOR_CASE_DIR)/final.gds
	@status=0; scripts/timed $(B0_XOR_CASE_DIR)/xor $(PYTHON_EXE) scripts/gds_xor.py --a $(BUILD_DIR)/final.gds \
	  --b $(B0_XOR_CASE_DIR)/final.gds --report $(B0_XOR_CASE_DIR)/xor.rpt --threads $(B0_THREADS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the moved spare cell was not reported (exit $$status)" >&2; exit 1; fi

# the XOR on A0's own GDS against a copy with one spare cell moved, which the XOR must report: the
# bad input of the XOR script, which needs no B0 build (bad_inputs runs it)
A0_XOR_CASE_DIR := $(BUILD_DIR)/xor_case
xor_case: $(BUILD_DIR)/final.gds tests/cases/b0_xor_spare_moved.py
	@mkdir -p $(A0_XOR_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/b0_xor_spare_moved.py --gds $(BUILD_DIR)/final.gds --def $(BUILD_DIR)/final.def \
	  --out $(A0_XOR_CASE_DIR)/final.gds
	@scripts/timed $(A0_XOR_CASE_DIR)/xor $(PYTHON_EXE) scripts/gds_xor.py --a $(BUILD_DIR)/final.gds \
	  --b $(A0_XOR_CASE_DIR)/final.gds --report $(A0_XOR_CASE_DIR)/xor.rpt --threads $(B0_THREADS)

# all of B0: both levels in order, the XOR case and the bench runs
b0:
	$(MAKE) LEVEL=spm_partition b0_handoff b0_equivalence b0_equivalence_a0 b0_xor b0_xor_case
	$(MAKE) LEVEL=khulna_spm b0_handoff b0_equivalence b0_equivalence_a0 b0_xor
	$(MAKE) b0_bench b0_bench_a0
