# flat timing of the top, each partition linked from its own routed netlist and SPEF
# One session for each mode and corner. The modes and their SDC files are those of the sign-off
# configuration. FLAT_TIMING_CASE names a bad input, either an SDC that takes the place of every
# mode's or a sed script run on a copy of the partition's SPEF, so that a faulty case can be shown
# to fail. Its reports and logs carry the case's name.
FLAT_TIMING_CASE ?=

.PHONY: flat_timing

ifeq ($(LEVEL),khulna_spm)

comma := ,
FLAT_PARTITION := spm_partition
FLAT_CORNERS := slow fast
FLAT_CONFIG := signoff/$(LEVEL).toml
FLAT_MODE_SDCS := $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(m["name"] + ":" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(FLAT_CONFIG))
FLAT_MODES := $(foreach item,$(FLAT_MODE_SDCS),$(firstword $(subst :, ,$(item))))
FLAT_NAME := $(if $(FLAT_TIMING_CASE),$(basename $(notdir $(FLAT_TIMING_CASE))),flat)
FLAT_CASE_SDC := $(filter %.sdc,$(FLAT_TIMING_CASE))
FLAT_CASE_SED := $(filter %.sed,$(FLAT_TIMING_CASE))

FLAT_NETLISTS := build/$(FLAT_PARTITION)/final.v $(BUILD_DIR)/final.v
flat_top_spef = $(ABSTRACT_DIR)/$(LEVEL)_$(1).spef
flat_partition_spef = build/$(FLAT_PARTITION)/abstract/$(FLAT_PARTITION)_$(1).spef
flat_session_spef = $(if $(FLAT_CASE_SED),$(BUILD_DIR)/$(FLAT_NAME)/$(FLAT_PARTITION)_$(1).spef,$(call flat_partition_spef,$(1)))
flat_sdc = $(or $(FLAT_CASE_SDC),$(subst $(comma), ,$(patsubst $(1):%,%,$(filter $(1):%,$(FLAT_MODE_SDCS)))))
# the partition's own libraries in place of its timing view
flat_libs = $(filter-out $(BLOCK_VIEWS),$(LIB_FILES_$(1))) $(foreach macro,$(MACROS_$(FLAT_PARTITION)),$(LIB_DIR)/$(macro).lib)
flat_report = $(REPORT_DIR)/$(FLAT_NAME)_$(1)_$(2).rpt
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_report,$(mode),$(corner))))

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(LEVEL) FLAT_PARTITION=$(FLAT_PARTITION) \
  FLAT_LIBS="$(call flat_libs,$(call uppercase,$(2)))" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_PARTITION_SPEF=$(call flat_session_spef,$(2)) \
  FLAT_SDC="$(call flat_sdc,$(1))" FLAT_REPORT=$(call flat_report,$(1),$(2)) \
  scripts/timed $(LOG_DIR)/$(FLAT_NAME)_$(1)_$(2) $(PNR_RUN) $(call PNR_LOG,$(FLAT_NAME)_$(1)_$(2)) scripts/flat_timing.tcl
uppercase = $(subst slow,SLOW,$(subst fast,FAST,$(1)))

FLAT_STAMP := $(BUILD_DIR)/$(FLAT_NAME).stamp
FLAT_SUMMARY := $(REPORT_DIR)/$(FLAT_NAME).rpt

# The sessions are pinned to four threads whatever THREADS the command line gives.
$(FLAT_STAMP) $(FLAT_SUMMARY): override THREADS := 4

$(FLAT_STAMP): FORCE
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@scripts/stamp $@ $(FLAT_NETLISTS) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) \
	  $(call flat_partition_spef,$(corner))) $(CONSTRAINTS) $(FLAT_CASE_SDC) $(FLAT_CASE_SED) $(FLAT_CONFIG) \
	  $(SIGNOFF_SDC_DIR)/sdc.tcl scripts/flat_timing.tcl tools/tools.mk \
	  -- PNR="$(PNR_RUN)" MODES="$(FLAT_MODE_SDCS)" $(foreach corner,$(FLAT_CORNERS),LIBS="$(call flat_libs,$(call uppercase,$(corner)))")

# Every session runs, and the target fails after them if any failed. The summary is written only
# when all pass.
$(FLAT_SUMMARY): $(FLAT_STAMP)
	@echo "flat timing of $(LEVEL)$(if $(FLAT_TIMING_CASE), with $(FLAT_TIMING_CASE))"$(if $(FLAT_MODES),,$(error no modes in $(FLAT_CONFIG)))
	@rm -f $@ $(FLAT_REPORTS)
	$(if $(FLAT_CASE_SED),@mkdir -p $(BUILD_DIR)/$(FLAT_NAME) && $(foreach corner,$(FLAT_CORNERS),\
	  sed -f $(FLAT_CASE_SED) $(call flat_partition_spef,$(corner)) > $(call flat_session_spef,$(corner)) &&) true)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)) || status=1;)) \
	grep -h '^flat \|^fault ' $(FLAT_REPORTS); \
	$(if $(FLAT_CASE_SED),rm -rf $(BUILD_DIR)/$(FLAT_NAME);) \
	if [ $$status -eq 0 ]; then grep -h '^flat ' $(FLAT_REPORTS) > $@; fi; \
	exit $$status

flat_timing: $(FLAT_SUMMARY)

else

flat_timing:
	@echo "flat timing runs at the top: make LEVEL=khulna_spm flat_timing" >&2
	@exit 1

endif
