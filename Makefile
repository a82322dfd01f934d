LEVEL ?= spm_partition
THREADS_spm_partition := 8
THREADS_khulna_spm := 4
THREADS ?= $(THREADS_$(LEVEL))

include tools/tools.mk

export LEVEL THREADS

# kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# folders
BUILD_DIR := build/$(LEVEL)
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
ABSTRACT_DIR := $(BUILD_DIR)/abstract

# cell libraries
# Logic takes every Vt and flip-flops come from LVT alone. The RVT sequential view is read for the
# kit cells that the RTL instantiates, such as the clock gate.
VTS := LVT RVT SLVT
LOGIC_GROUPS := AO_%_211120 OA_%_211120 SIMPLE_%_211120 INVBUF_%_220122
cell_libs = $(foreach group,$(LOGIC_GROUPS),$(foreach vt,$(VTS),\
              $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)).lib.gz))
seq_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R

# macros and hardened blocks of each level
MACROS_spm_partition := fakeram_256x64
MACROS_khulna_spm := fakeram7_256x32
BLOCKS_khulna_spm := spm_partition
MACROS := $(MACROS_$(LEVEL))
BLOCKS := $(BLOCKS_$(LEVEL))

# Macro views are typical only, so one file serves every corner.
block_lib = build/$(1)/abstract/$(1)_$(2).lib
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES_SLOW := $(call seq_libs,SS) $(call cell_libs,SS) $(MACRO_LIBS) $(foreach block,$(BLOCKS),$(call block_lib,$(block),slow))
LIB_FILES_FAST := $(call seq_libs,FF) $(call cell_libs,FF) $(MACRO_LIBS) $(foreach block,$(BLOCKS),$(call block_lib,$(block),fast))
LIB_FILES_TYP := $(call seq_libs,TT) $(call cell_libs,TT) $(MACRO_LIBS) $(foreach block,$(BLOCKS),$(call block_lib,$(block),typ))
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) \
             $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block).lef)

# sources and constraints
# the level's own sources, as its design description lists them
DESIGN_JSON := designs/$(LEVEL).json
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),\
  rtl/spm_pkg.sv $(sort $(filter-out rtl/spm_pkg.sv,$(wildcard rtl/*.sv))))
endif
# top parameters for a trial, as NAME=VALUE words
SYNTH_PARAMETERS ?=
SDC_FILE := constraints/$(LEVEL).sdc
ABSTRACT_SDC := constraints/$(LEVEL)_abstract.sdc
SIGNOFF_SDC_DIR := /opt/signoff
NETLIST := $(BUILD_DIR)/synth.v
STAGES_DIR := $(BUILD_DIR)/synth_stages

export PLATFORM_DIR LIB_FILES_SLOW LIB_FILES_FAST LIB_FILES_TYP LEF_FILES DONT_USE SDC_FILE ABSTRACT_SDC
export SIGNOFF_SDC_DIR NETLIST REPORT_DIR LOG_DIR ABSTRACT_DIR

# Physical stages in order. Each reads the database of the one before (the netlist for the first).
STAGES_spm_partition := floorplan scan pdn place_global place_repair place_detail
STAGES_khulna_spm ?= floorplan pdn place_global place_repair place_detail
STAGES := $(STAGES_$(LEVEL))
ABSTRACT_STAGE ?= $(lastword $(STAGES))

COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
LEVEL_TCL := $(filter-out $(STAGES:%=flow/$(LEVEL)/%.tcl),$(sort $(wildcard flow/$(LEVEL)/*.tcl)))
CONSTRAINTS := $(sort $(wildcard constraints/$(LEVEL)*.sdc))
STAGE_VARS := PLATFORM_DIR="$(PLATFORM_DIR)" LIB_FILES_SLOW="$(LIB_FILES_SLOW)" LIB_FILES_FAST="$(LIB_FILES_FAST)" \
              LEF_FILES="$(LEF_FILES)" DONT_USE="$(DONT_USE)" THREADS="$(THREADS)" PNR="$(PNR_RUN)"

.PHONY: all synth floorplan place abstract check check_floorplan vt_share clean clean_stages versions $(STAGES)
.DELETE_ON_ERROR:

all: place

# Stamps hold the hashes of a step's inputs and change only when these do, so a step
# reruns on a change of content, not of time.
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) FORCE
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@scripts/stamp $@ $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS) \
	  $(foreach block,$(BLOCKS),$(call block_lib,$(block),slow)) \
	  -- $(STAGE_VARS) SYNTH="$(SYNTH_RUN)" RTL="$(RTL_FILES)" PARAMETERS="$(SYNTH_PARAMETERS)"

$(NETLIST): $(BUILD_DIR)/synth.stamp
	@echo "synthesis of $(LEVEL)"
	@SYNTH_LIBS="$(LIB_FILES_SLOW)" SYNTH_BLACKBOXES="$(BLOCKS)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  RTL_FILES="$(RTL_FILES)" STAGES_DIR=$(STAGES_DIR) \
	  scripts/timed $(LOG_DIR)/synth $(SYNTH_RUN)
	@scripts/count_cells $(NETLIST) $(LEVEL) > $(REPORT_DIR)/synth_count.rpt

synth: $(NETLIST)

define stage_rules
$(BUILD_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@scripts/stamp $$@ $(2) flow/$(LEVEL)/$(1).tcl $(COMMON_TCL) $(LEVEL_TCL) $(CONSTRAINTS) tools/tools.mk -- $(STAGE_VARS)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	@echo "$(1) of $(LEVEL)"
	@IN_DB=$(2) OUT_DB=$$@ OUT_DEF=$(BUILD_DIR)/$(1).def \
	  scripts/timed $(LOG_DIR)/$(1) $(PNR_RUN) $(call PNR_LOG,$(1)) flow/$(LEVEL)/$(1).tcl

$(1): $(BUILD_DIR)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage),$(or $(previous),$(NETLIST))))$(eval previous := $(BUILD_DIR)/$(stage).odb))

floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/$(ABSTRACT_STAGE).odb

# timing views (slow, fast and typical) and LEF for the level above, each corner in a session of its own
ABSTRACT_SOURCE := $(BUILD_DIR)/$(ABSTRACT_STAGE).odb
$(ABSTRACT_DIR)/$(LEVEL).stamp: $(ABSTRACT_SOURCE) FORCE
	@mkdir -p $(ABSTRACT_DIR) $(LOG_DIR)
	@scripts/stamp $@ $(ABSTRACT_SOURCE) $(COMMON_TCL) $(LEVEL_TCL) $(CONSTRAINTS) tools/tools.mk -- $(STAGE_VARS) \
	  LIB_FILES_TYP="$(LIB_FILES_TYP)"

$(ABSTRACT_DIR)/$(LEVEL).lef: $(ABSTRACT_DIR)/$(LEVEL).stamp
	@echo "abstract of $(LEVEL)"
	@IN_DB=$(ABSTRACT_SOURCE) CORNER=slow \
	  scripts/timed $(LOG_DIR)/abstract_slow $(PNR_RUN) $(call PNR_LOG,abstract_slow) flow/common/abstract.tcl
	@IN_DB=$(ABSTRACT_SOURCE) CORNER=fast \
	  scripts/timed $(LOG_DIR)/abstract_fast $(PNR_RUN) $(call PNR_LOG,abstract_fast) flow/common/abstract.tcl
	@IN_DB=$(ABSTRACT_SOURCE) CORNER=typ \
	  scripts/timed $(LOG_DIR)/abstract_typ $(PNR_RUN) $(call PNR_LOG,abstract_typ) flow/common/abstract.tcl

abstract: $(ABSTRACT_DIR)/$(LEVEL).lef

# own checks
CHECK_SETTINGS ?=
check_floorplan: $(BUILD_DIR)/$(ABSTRACT_STAGE).odb
	scripts/check_floorplan --def $(BUILD_DIR)/$(ABSTRACT_STAGE).def \
	  $(foreach settings,flow/$(LEVEL)/settings.tcl $(CHECK_SETTINGS),--settings $(settings)) \
	  $(foreach lef,$(LEF_FILES),--lef $(lef))

vt_share: $(BUILD_DIR)/$(ABSTRACT_STAGE).odb
	scripts/vt_share $(BUILD_DIR)/$(ABSTRACT_STAGE).def

check: check_floorplan vt_share

versions:
	@$(TOOL_VERSIONS)

clean_stages:
	rm -f $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).odb $(BUILD_DIR)/$(stage).def $(BUILD_DIR)/$(stage).stamp)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

-include tools/eqcheck.mk
