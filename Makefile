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
BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block).lef \
                 $(foreach corner,slow typ fast,$(call block_lib,$(block),$(corner))))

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
STAGES_spm_partition := floorplan scan pdn place_global place_repair place_detail cts route eco finish
STAGES_khulna_spm ?= floorplan pdn place_global place_repair place_detail cts route finish
STAGES := $(STAGES_$(LEVEL))
PLACE_STAGE := place_detail
ABSTRACT_STAGE ?= $(PLACE_STAGE)
FINAL_STAGE := $(lastword $(STAGES))

COMMON_TCL := $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS)
# Scripts that no stage sources (views, pictures) stay out of the stamps.
LEVEL_TCL := $(filter-out $(STAGES:%=flow/$(LEVEL)/%.tcl) flow/$(LEVEL)/views.tcl flow/$(LEVEL)/model.tcl \
               flow/$(LEVEL)/congestion_map.tcl,\
               $(sort $(wildcard flow/$(LEVEL)/*.tcl)))
CONSTRAINTS := $(sort $(wildcard constraints/$(LEVEL)*.sdc))
STAGE_VARS := PLATFORM_DIR="$(PLATFORM_DIR)" LIB_FILES_SLOW="$(LIB_FILES_SLOW)" LIB_FILES_FAST="$(LIB_FILES_FAST)" \
              LEF_FILES="$(LEF_FILES)" DONT_USE="$(DONT_USE)" THREADS="$(THREADS)" PNR="$(PNR_RUN)"

.PHONY: all synth floorplan place abstract check check_floorplan vt_share clean clean_stages versions $(STAGES) signoff outline \
        gds views pictures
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
	@scripts/stamp $$@ $(2) flow/$(LEVEL)/$(1).tcl $(COMMON_TCL) $(LEVEL_TCL) $(CONSTRAINTS) $(BLOCK_VIEWS) tools/tools.mk \
	  -- $(STAGE_VARS)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	@echo "$(1) of $(LEVEL)"
	@IN_DB=$(2) OUT_DB=$$@ OUT_DEF=$(BUILD_DIR)/$(1).def \
	  scripts/timed $(LOG_DIR)/$(1) $(PNR_RUN) $(call PNR_LOG,$(1)) flow/$(LEVEL)/$(1).tcl

$(1): $(BUILD_DIR)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage),$(or $(previous),$(NETLIST))))$(eval previous := $(BUILD_DIR)/$(stage).odb))

floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/$(PLACE_STAGE).odb

# the placed netlist, written by the last placement stage
$(BUILD_DIR)/$(PLACE_STAGE).v: $(BUILD_DIR)/$(PLACE_STAGE).odb ;

# timing views (slow, fast and typical) and LEF for the level above, each corner in a session of its own
ABSTRACT_SOURCE := $(BUILD_DIR)/$(ABSTRACT_STAGE).odb
ABSTRACT_STAMP = scripts/stamp $(ABSTRACT_DIR)/$(LEVEL).stamp $(ABSTRACT_SOURCE) $(COMMON_TCL) $(LEVEL_TCL) \
  $(CONSTRAINTS) tools/tools.mk -- $(STAGE_VARS) LIB_FILES_TYP="$(LIB_FILES_TYP)"
$(ABSTRACT_DIR)/$(LEVEL).stamp: $(ABSTRACT_SOURCE) FORCE
	@mkdir -p $(ABSTRACT_DIR) $(LOG_DIR)
	@$(ABSTRACT_STAMP)

$(ABSTRACT_DIR)/$(LEVEL).lef: $(ABSTRACT_DIR)/$(LEVEL).stamp
	@echo "abstract of $(LEVEL)"
	@IN_DB=$(ABSTRACT_SOURCE) CORNER=slow \
	  scripts/timed $(LOG_DIR)/abstract_slow $(PNR_RUN) $(call PNR_LOG,abstract_slow) flow/common/abstract.tcl
	@IN_DB=$(ABSTRACT_SOURCE) CORNER=fast \
	  scripts/timed $(LOG_DIR)/abstract_fast $(PNR_RUN) $(call PNR_LOG,abstract_fast) flow/common/abstract.tcl
	@IN_DB=$(ABSTRACT_SOURCE) CORNER=typ \
	  scripts/timed $(LOG_DIR)/abstract_typ $(PNR_RUN) $(call PNR_LOG,abstract_typ) flow/common/abstract.tcl

abstract: $(ABSTRACT_DIR)/$(LEVEL).lef

# routed views for the level above, each corner in a session of its own, under the same names
# The abstract's stamp is brought up to date with them, so that `make abstract` keeps the routed
# views until placement changes.
VIEW_CORNERS := slow typ fast
VIEWS_SOURCE := $(BUILD_DIR)/$(FINAL_STAGE).odb
$(ABSTRACT_DIR)/views.stamp: $(VIEWS_SOURCE) FORCE
	@mkdir -p $(ABSTRACT_DIR) $(LOG_DIR)
	@scripts/stamp $@ $(VIEWS_SOURCE) flow/$(LEVEL)/views.tcl $(wildcard flow/$(LEVEL)/model.tcl) $(COMMON_TCL) $(CONSTRAINTS) tools/tools.mk -- $(STAGE_VARS) \
	  LIB_FILES_TYP="$(LIB_FILES_TYP)"

$(ABSTRACT_DIR)/$(LEVEL)_fast.spef: $(ABSTRACT_DIR)/views.stamp
	@echo "views of $(LEVEL)"
	@$(foreach corner,$(VIEW_CORNERS),IN_DB=$(VIEWS_SOURCE) CORNER=$(corner) \
	  scripts/timed $(LOG_DIR)/views_$(corner) $(PNR_RUN) $(call PNR_LOG,views_$(corner)) flow/$(LEVEL)/views.tcl &&) true
	@$(if $(wildcard flow/$(LEVEL)/model.tcl),$(foreach corner,$(VIEW_CORNERS),IN_DB=$(VIEWS_SOURCE) CORNER=$(corner) \
	  scripts/timed $(LOG_DIR)/model_$(corner) $(PNR_RUN) $(call PNR_LOG,model_$(corner)) flow/$(LEVEL)/model.tcl &&)) true
	@$(ABSTRACT_STAMP) && if [ -f $(ABSTRACT_DIR)/$(LEVEL).lef ]; then touch $(ABSTRACT_DIR)/$(LEVEL).lef; fi

views: $(ABSTRACT_DIR)/$(LEVEL)_fast.spef

# GDS of the routed level with the kit's cell layouts
# The SRAMs have no layout in the platform, and a block whose GDS is not built yet stays an empty
# cell too. KLayout looks for a LEF from the DEF's folder, so every LEF goes by its full path.
PYTHON_EXE ?= python3
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
             $(wildcard $(foreach block,$(BLOCKS),build/$(block)/final.gds))
GDS_ALLOW_EMPTY := fakeram.*$(foreach block,$(BLOCKS),$(if $(wildcard build/$(block)/final.gds),,|$(block)))
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/$(FINAL_STAGE).odb scripts/def2gds.py
	@echo "gds of $(LEVEL)"
	@scripts/timed $(LOG_DIR)/gds $(PYTHON_EXE) scripts/def2gds.py --def $(BUILD_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(LEF_FILES),--lef $(abspath $(lef))) \
	  $(foreach gds,$(GDS_FILES),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

gds: $(BUILD_DIR)/final.gds

# pictures, drawn by OpenROAD because the layout tool draws none
# The routed picture and the congestion map are drawn only where routing has been built. OpenROAD
# leaves out cells smaller than a pixel, so a layout is drawn at twice the width and scaled down
# by ImageMagick. Every picture is cut to 64 colours to keep it small.
PICTURE_DIR := doc/pictures
PICTURE_WIDTH := 800
CONGESTION_DEF_spm_partition := route_global.def
CONGESTION_DEF_khulna_spm := route.def
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4
PALETTE = convert $@ +dither -colors 64 PNG8:$@

$(PICTURE_DIR)/$(LEVEL)_placed.png: $(BUILD_DIR)/$(PLACE_STAGE).odb scripts/layout_picture.tcl
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	IN_DEF=$(BUILD_DIR)/$(PLACE_STAGE).def OUT_PNG=$@ WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  $(DRAW) scripts/layout_picture.tcl > $(LOG_DIR)/picture_placed.out 2>&1
	convert $@ -resize 50% $@
	$(PALETTE)

$(PICTURE_DIR)/$(LEVEL)_routed.png: $(BUILD_DIR)/$(FINAL_STAGE).odb scripts/layout_picture.tcl
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	IN_DEF=$(BUILD_DIR)/final.def OUT_PNG=$@ WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  $(DRAW) scripts/layout_picture.tcl > $(LOG_DIR)/picture_routed.out 2>&1
	convert $@ -resize 50% $@
	$(PALETTE)

$(PICTURE_DIR)/$(LEVEL)_congestion.png: $(BUILD_DIR)/route.odb flow/$(LEVEL)/congestion_map.tcl
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	IN_DEF=$(BUILD_DIR)/$(CONGESTION_DEF_$(LEVEL)) OUT_PNG=$@ WIDTH=$(PICTURE_WIDTH) \
	  scripts/timed $(LOG_DIR)/picture_congestion $(DRAW) flow/$(LEVEL)/congestion_map.tcl
	$(PALETTE)

pictures: $(PICTURE_DIR)/$(LEVEL)_placed.png \
  $(if $(wildcard $(BUILD_DIR)/$(FINAL_STAGE).odb),$(PICTURE_DIR)/$(LEVEL)_routed.png $(PICTURE_DIR)/$(LEVEL)_congestion.png)

# own checks
# CHECK_SETTINGS adds a settings file and CHECK_DEF_EDIT a sed script run on a copy of the DEF,
# so that a faulty case can be shown to fail.
CHECK_SETTINGS ?=
CHECK_DEF_EDIT ?=
# Both read the routed level, whose cells count as placed.
CHECK_DEF := $(BUILD_DIR)/final.def
check_floorplan: $(BUILD_DIR)/$(FINAL_STAGE).odb $(CHECK_DEF_EDIT)
	$(if $(CHECK_DEF_EDIT),sed -f $(CHECK_DEF_EDIT) $(CHECK_DEF) |) scripts/check_floorplan \
	  --def $(if $(CHECK_DEF_EDIT),-,$(CHECK_DEF)) \
	  $(foreach settings,flow/$(LEVEL)/settings.tcl $(CHECK_SETTINGS),--settings $(settings)) \
	  $(foreach lef,$(LEF_FILES),--lef $(lef))

vt_share: $(BUILD_DIR)/$(FINAL_STAGE).odb
	scripts/vt_share $(CHECK_DEF)

check: check_floorplan vt_share

# outlines that the utilization and aspect targets give from the routed areas of both levels
outline:
	scripts/outline --partition-def build/spm_partition/final.def --top-def build/khulna_spm/final.def \
	  --top-settings flow/khulna_spm/settings.tcl \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef \
	    build/spm_partition/abstract/spm_partition.lef,--lef $(lef))

# Every level to GDS, sign-off of each, and the own checks. Outside CI.
signoff:
	scripts/signoff_all

versions:
	@$(TOOL_VERSIONS)

clean_stages:
	rm -f $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).odb $(BUILD_DIR)/$(stage).def $(BUILD_DIR)/$(stage).stamp) \
	  $(BUILD_DIR)/$(PLACE_STAGE).v $(BUILD_DIR)/route_global.* $(BUILD_DIR)/final.*

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# The equivalence check proves the placed netlist, the last that `make place` writes.
# FINAL_NETLIST=build/LEVEL/final.v proves the routed one.
FINAL_NETLIST ?= $(BUILD_DIR)/$(PLACE_STAGE).v

-include tools/equivalence.mk

# own checks that have make rules of their own
-include $(wildcard scripts/*.mk)
