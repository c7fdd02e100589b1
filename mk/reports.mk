.PHONY: reports pin-edges reserved-grid gate-depth window-density column-congestion clock-latency ir-budget power-table \
  signoff-notes

# figures for the documents, read from a finished build without starting a stage
GRT_REPORT_DB ?= $(BUILD)/grt/icb.odb
SIGNOFF_REPORTS ?= $(BUILD)/signoff/icb
REPORTS_DIR ?= $(BUILD)/reports

# $(call db_report,SCRIPT,DATABASE): prints the script's own lines, and fails on a failed
# session or on none of its lines
define db_report
mkdir -p $(REPORTS_DIR) && \
CHECK_DB=$(2) $(OPENROAD) -log $(REPORTS_DIR)/$(1).log scripts/$(1).tcl > /dev/null; \
status=$$?; \
grep -h '^$(1): ' $(REPORTS_DIR)/$(1).log || { echo "$(1): FAIL no report, openroad exit status $$status"; exit 1; }; \
exit $$status
endef

reports: pin-edges reserved-grid gate-depth window-density column-congestion clock-latency ir-budget power-table \
  signoff-notes

pin-edges:
	@$(call db_report,pin_edges,$(REPORT_DB))

reserved-grid:
	@$(call db_report,reserved_grid,$(REPORT_DB))

gate-depth:
	@$(call db_report,gate_depth,$(REPORT_DB))

window-density:
	@$(call db_report,window_density,$(REPORT_DB))

column-congestion:
	@$(call db_report,column_congestion,$(GRT_REPORT_DB))

clock-latency:
	@$(PYTHON_EXE) scripts/clock_latency.py $(SIGNOFF_REPORTS)/timing --skew $(CHECK_REPORTS)
	@$(PYTHON_EXE) scripts/clock_latency.py $(SIGNOFF_REPORTS)/timing --mode shift

ir-budget:
	@$(PYTHON_EXE) scripts/ir_budget.py $(SIGNOFF_REPORTS)/ir

power-table:
	@$(PYTHON_EXE) scripts/power_table.py $(CHECKS_DIR)/idle_power

signoff-notes:
	@$(PYTHON_EXE) scripts/signoff_notes.py $(SIGNOFF_REPORTS)/report.json
