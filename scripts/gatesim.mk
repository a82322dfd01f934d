# scan shift and reset simulations of the routed netlist, with the hardened blocks' routed netlists
# SCAN_SHIFT_EDIT and RESET_SIM_EDIT name a sed script that is run on a copy of the level's netlist,
# so that a faulty case can be shown to fail. Its run has a folder of its own.
include tools/sim.mk

SCAN_SHIFT_EDIT ?=
RESET_SIM_EDIT ?=

# GATESIM_BUILD can point at a copy of the build folders, laid out alike.
GATESIM_BUILD ?= build
GATESIM_DIR := $(BUILD_DIR)/gatesim
GATESIM_NETLIST := $(GATESIM_BUILD)/$(LEVEL)/final.v
GATESIM_BLOCK_NETLISTS := $(foreach block,$(BLOCKS),$(GATESIM_BUILD)/$(block)/final.v)
GATESIM_TIMEOUT := 900

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                 SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) $(CELL_MODEL_DIR)/empty.v
GATESIM_MACROS := $(MACROS) $(foreach block,$(BLOCKS),$(MACROS_$(block)))
GATESIM_MACRO_MODELS := $(sort $(GATESIM_MACROS:%=tb/models/%.v))
# the RTL takes the bench's models, its clock gate's among them
RTL_MODELS := $(sort $(wildcard tb/models/*.v))

scan_report = $(GATESIM_BUILD)/$(1)/reports/scan_chains.rpt
SCAN_REPORTS := $(foreach level,$(LEVEL) $(BLOCKS),$(call scan_report,$(level)))

.PHONY: scan_shift reset_sim reset_sim_netlist reset_sim_rtl

# gatesim_prepare(folder, edit): the netlist under test, the LVT and SLVT cell models and the file list
# An edit that leaves the netlist unchanged fails, because its case would then show nothing.
gatesim_netlist = $(if $(2),$(1)/$(LEVEL).v,$(GATESIM_NETLIST))
define gatesim_prepare
	@rm -rf $(1) && mkdir -p $(1)
	@if [ -n "$(2)" ]; then sed -f $(2) $(GATESIM_NETLIST) > $(1)/$(LEVEL).v && \
	  if cmp -s $(GATESIM_NETLIST) $(1)/$(LEVEL).v; then \
	    echo "$(2) changes nothing in $(GATESIM_NETLIST)" >&2; exit 1; fi; fi
	@scripts/cell_aliases $(CELL_MODELS:%=--model %) --out $(1)/cell_aliases.v \
	  $(GATESIM_BLOCK_NETLISTS) $(call gatesim_netlist,$(1),$(2)) > $(1)/cell_aliases.out
	@printf '%s\n' $(CELL_MODELS) $(1)/cell_aliases.v $(GATESIM_MACRO_MODELS) $(GATESIM_BLOCK_NETLISTS) \
	  $(call gatesim_netlist,$(1),$(2)) > $(1)/files.f
endef

# gatesim_run(folder, top, more arguments, result line)
# The run must end on its result line with 0 failed, so that a run cut short or a changed bench fails.
define gatesim_run
	@scripts/timed $(1)/sim timeout $(GATESIM_TIMEOUT) $(SIM_RUN) $(call SIM_TOP,$(2)) $(3)
	@grep -q '^$(4): [1-9][0-9]* passed, 0 failed$$' $(1)/sim.out || \
	  { echo "no passing result line in $(1)/sim.out" >&2; exit 1; }
	@cat $(1)/sim.time
endef

SCAN_SHIFT_CASE := $(basename $(notdir $(SCAN_SHIFT_EDIT)))
SCAN_SHIFT_DIR := $(GATESIM_DIR)/scan_shift$(if $(SCAN_SHIFT_CASE),_$(SCAN_SHIFT_CASE))

scan_shift: $(GATESIM_NETLIST) $(GATESIM_BLOCK_NETLISTS) $(GATESIM_MACRO_MODELS) $(SCAN_REPORTS) $(SCAN_SHIFT_EDIT)
	@echo "scan shift of $(LEVEL): $(GATESIM_NETLIST)$(if $(SCAN_SHIFT_EDIT), with $(SCAN_SHIFT_EDIT))"
	$(call gatesim_prepare,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_EDIT))
	@scripts/scan_plan --report $(call scan_report,$(LEVEL)) \
	  $(foreach block,$(BLOCKS),--block $(block)=$(call scan_report,$(block))) \
	  $(if $(BLOCKS),--netlist $(GATESIM_NETLIST)) --out $(SCAN_SHIFT_DIR)/plan.f > $(SCAN_SHIFT_DIR)/plan.txt
	@cat $(SCAN_SHIFT_DIR)/plan.txt
	@printf '%s\n' tb/scan/scan_shift_check.sv tb/scan/tb_scan_$(LEVEL).sv >> $(SCAN_SHIFT_DIR)/files.f
	$(call gatesim_run,$(SCAN_SHIFT_DIR),tb_scan_$(LEVEL),$(SIM_NETLIST_FLAGS) \
	  $(call SIM_FILES,$(SCAN_SHIFT_DIR)/files.f) $(call SIM_FILES,$(SCAN_SHIFT_DIR)/plan.f),scan shift)

# The RTL runs as well unless an edit is given, since the edit applies to the netlist alone.
RESET_SIM_CASE := $(basename $(notdir $(RESET_SIM_EDIT)))
RESET_SIM_DIR := $(GATESIM_DIR)/reset_sim$(if $(RESET_SIM_CASE),_$(RESET_SIM_CASE))
RESET_RTL_DIR := $(GATESIM_DIR)/reset_rtl

reset_sim: reset_sim_netlist $(if $(RESET_SIM_EDIT),,reset_sim_rtl)

reset_sim_netlist: $(GATESIM_NETLIST) $(GATESIM_BLOCK_NETLISTS) $(GATESIM_MACRO_MODELS) $(RESET_SIM_EDIT)
	@echo "reset of $(LEVEL): $(GATESIM_NETLIST)$(if $(RESET_SIM_EDIT), with $(RESET_SIM_EDIT))"
	$(call gatesim_prepare,$(RESET_SIM_DIR),$(RESET_SIM_EDIT))
	@echo tb/reset/tb_reset_$(LEVEL).sv >> $(RESET_SIM_DIR)/files.f
	$(call gatesim_run,$(RESET_SIM_DIR),tb_reset_$(LEVEL),$(SIM_NETLIST_FLAGS) \
	  $(call SIM_FILES,$(RESET_SIM_DIR)/files.f),reset)

reset_sim_rtl: $(RTL_FILES) $(RTL_MODELS)
	@echo "reset of $(LEVEL): RTL"
	@rm -rf $(RESET_RTL_DIR) && mkdir -p $(RESET_RTL_DIR)
	@printf '%s\n' $(RTL_FILES) $(RTL_MODELS) tb/reset/tb_reset_$(LEVEL).sv > $(RESET_RTL_DIR)/files.f
	$(call gatesim_run,$(RESET_RTL_DIR),tb_reset_$(LEVEL),$(call SIM_FILES,$(RESET_RTL_DIR)/files.f),reset)
