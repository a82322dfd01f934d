# gate on the routed level's slack and router faults, less what signoff/pending lists
# FLOW_GATE_EDIT is a sed script run on copies of the finish reports, so that a faulty case can be
# shown to fail. Such a case is judged with no listed miss.
FLOW_GATE_EDIT ?=
FLOW_GATE_REPORTS := $(if $(FLOW_GATE_EDIT),$(BUILD_DIR)/flow_gate_case,$(REPORT_DIR))
.PHONY: flow_gate

flow_gate: $(BUILD_DIR)/$(FINAL_STAGE).odb $(FLOW_GATE_EDIT)
	$(if $(FLOW_GATE_EDIT),mkdir -p $(FLOW_GATE_REPORTS) && \
	  for report in $(wildcard $(REPORT_DIR)/finish_timing.rpt $(REPORT_DIR)/finish_route.rpt); do \
	    sed -f $(FLOW_GATE_EDIT) $$report > $(FLOW_GATE_REPORTS)/$$(basename $$report) || exit 2; done &&) \
	scripts/flow_gate $(LEVEL) --reports $(FLOW_GATE_REPORTS) $(if $(FLOW_GATE_EDIT),--pending /dev/null)
