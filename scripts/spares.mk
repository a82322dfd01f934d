# spare cells of the routed level
# The top core spans the die, so its squares start at the die corner. The partitions count as macros
# there, and their routed DEFs are read for the listing of their own groups.
SPARE_DEF ?= $(BUILD_DIR)/final.def
SPARE_DEF_EDIT ?=
SPARE_BLOCK_DEFS ?= $(foreach block,$(BLOCKS),$(block)=build/$(block)/final.def)
SPARE_BLOCK_LEFS ?= $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block).lef)
SPARE_LEFS = $(filter-out $(BLOCK_VIEWS),$(LEF_FILES)) \
  $(foreach block,$(BLOCKS),$(foreach macro,$(MACROS_$(block)),$(LEF_DIR)/$(macro).lef)) $(SPARE_BLOCK_LEFS)
SPARE_CORE_spm_partition := rows
SPARE_CORE_khulna_spm := die
SPARE_REPORT ?= $(REPORT_DIR)/spare_cells$(if $(SPARE_DEF_EDIT),_edited).rpt

.PHONY: spare_cells
spare_cells: $(SPARE_DEF_EDIT)
	@mkdir -p $(dir $(SPARE_REPORT))
	$(if $(SPARE_DEF_EDIT),sed -f $(SPARE_DEF_EDIT) $(SPARE_DEF) |) scripts/spare_cells \
	  --def $(if $(SPARE_DEF_EDIT),-,$(SPARE_DEF)) --settings flow/$(LEVEL)/settings.tcl \
	  --core $(SPARE_CORE_$(LEVEL)) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  $(foreach block,$(SPARE_BLOCK_DEFS),--block $(block)) --report $(SPARE_REPORT)
