.PHONY: handoff

RUN ?=
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(addprefix $(BUILD)/final/,icb.odb icb.gds icb.lef icb.v icb.spef \
  icb_SS.lib icb_TT.lib icb_FF.lib icb_shift_SS.lib icb_shift_TT.lib icb_shift_FF.lib \
  icb_func_SS.sdc icb_func_TT.sdc icb_func_FF.sdc icb_shift_SS.sdc icb_shift_TT.sdc icb_shift_FF.sdc)
HANDOFF_REPORTS := trunk_layers padding reserved_tracks

# the final stage writes the abstract, netlist and parasitics beside the database, and the
# hand-off SDC are read back once into OpenSTA against the project's constraints
$(BUILD)/final/icb.lef $(BUILD)/final/icb.v $(BUILD)/final/icb.spef: $(BUILD)/final/icb.odb ;

# Each report is collected whatever its verdict. A check that writes no report in this run, or
# ends without a verdict, fails the target. A report is taken as new only when it is newer than the
# marker, so that an old one is never collected in place of a crash.
handoff: views $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	@status=0; \
	mkdir -p $(CHECK_REPORTS) && touch $(CHECK_REPORTS)/handoff.started && : > $(CHECK_REPORTS)/handoff.verdicts; \
	if $(MAKE) --no-print-directory sdc-readback > $(CHECK_REPORTS)/handoff.readback 2>&1; then \
	  echo "sdc_readback: PASS, $$(grep -c '^sdc_readback: PASS' $(CHECK_REPORTS)/handoff.readback) hand-off SDC read back" | tee -a $(CHECK_REPORTS)/handoff.verdicts; \
	else \
	  cat $(CHECK_REPORTS)/handoff.readback; echo "handoff: sdc-readback failed"; status=1; \
	fi; \
	for check in $(HANDOFF_REPORTS); do \
	  output=$$($(MAKE) --no-print-directory $$(echo $$check | tr _ -) 2>&1); result=$$?; \
	  verdict=$$(printf '%s\n' "$$output" | grep "^$$check: " | tail -n 1); \
	  echo "$${verdict:-$$check: no verdict}"; \
	  case "$$verdict" in \
	    "$$check: PASS") [ $$result -eq 0 ] || { echo "handoff: $$check passed, but its target failed"; status=1; } ;; \
	    "$$check: FAIL no verdict"*) status=1 ;; \
	    "$$check: FAIL "*) ;; \
	    *) echo "handoff: $$check ended without a verdict"; status=1 ;; \
	  esac; \
	  if [ $(CHECK_REPORTS)/$$check.rpt -nt $(CHECK_REPORTS)/handoff.started ]; then \
	    cp $(CHECK_REPORTS)/$$check.rpt $(HANDOFF)/; \
	    echo "$$verdict" >> $(CHECK_REPORTS)/handoff.verdicts; \
	  else \
	    echo "handoff: $$check wrote no report"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || { rm -f $(CHECK_REPORTS)/handoff.started $(CHECK_REPORTS)/handoff.verdicts $(CHECK_REPORTS)/handoff.readback; exit 1; }; \
	{ \
	  echo "commit $$(git rev-parse HEAD)$$(if [ -n "$$(git status --porcelain)" ]; then echo ', with uncommitted changes in the checkout'; else echo ', clean checkout'; fi)"; \
	  echo "run $(or $(RUN),not named)"; \
	  echo; \
	  echo "files (bytes, sha256):"; \
	  for file in $(notdir $(HANDOFF_FILES)) $(addsuffix .rpt,$(HANDOFF_REPORTS)); do \
	    printf '  %-22s %10s  %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1); \
	  done; \
	  echo; \
	  echo "verdicts:"; \
	  sed 's/^/  /' $(CHECK_REPORTS)/handoff.verdicts; \
	} > $(HANDOFF)/FILES
	@rm $(CHECK_REPORTS)/handoff.started $(CHECK_REPORTS)/handoff.verdicts $(CHECK_REPORTS)/handoff.readback
	@cat $(HANDOFF)/FILES
