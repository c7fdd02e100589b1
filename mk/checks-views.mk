.PHONY: sdc-readback check-sdc-readback-bad

SDC_READBACK_DIR ?= $(BUILD)/checks/sdc_readback
SDC_READBACK_BAD ?= $(BUILD)/checks/bad
READBACK_OPENROAD = BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(THREADS)

# $(call readback,FOLDER,ENVIRONMENT,LOG,VERDICT): one session of the readback, which passes
# only on exit status 0 with a last verdict line that begins with VERDICT, so a crash or a
# missing line fails.
define readback
mkdir -p $(1) && \
REPORT_DIR=$(1) $(2) $(READBACK_OPENROAD) -log $(1)/$(3).log scripts/sdc_readback.tcl > /dev/null; \
session=$$?; \
verdict=$$(grep -h '^sdc_readback: ' $(1)/$(3).log | tail -n 1); \
echo "$${verdict:-sdc_readback: FAIL no verdict, openroad exit status $$session}"; \
[ $$session -eq 0 ] && case "$$verdict" in "$(4)"*) true ;; *) false ;; esac
endef

# the project's constraints first, then the hand-off SDC of the same mode and corner
define readback_corner
{ $(call readback,$(SDC_READBACK_DIR),MODE=$(1) CORNER=$(2) ROLE=project,project_$(1)_$(2),sdc_readback: figures); } || failed=1; \
{ $(call readback,$(SDC_READBACK_DIR),MODE=$(1) CORNER=$(2),icb_$(1)_$(2),sdc_readback: PASS); } || failed=1;
endef

# Every session runs, and any failure fails the target. The views are named in the recipe,
# since flow.mk, which lists them, is read after this file.
sdc-readback:
	@$(MAKE) --no-print-directory $(SDC_VIEWS)
	@rm -rf $(SDC_READBACK_DIR)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(call readback_corner,$(mode),$(corner)))) \
	[ $$failed -eq 0 ]

# $(call readback_bad,CASE,MODE,CORNER): the case script plants one fault in a copy of the
# corner's hand-off SDC and names the lines that the report must then hold.
define readback_bad
mkdir -p $(SDC_READBACK_BAD)/$(1)
tclsh tests/cases/$(1).tcl $(BUILD)/final/icb_$(2)_$(3).sdc $(SDC_READBACK_BAD)/$(1)/$(1).sdc $(SDC_READBACK_BAD)/$(1)/$(1).expect
@$(call readback,$(SDC_READBACK_BAD)/$(1),MODE=$(2) CORNER=$(3) ROLE=project,project_$(2)_$(3),sdc_readback: figures)
@! { $(call readback,$(SDC_READBACK_BAD)/$(1),MODE=$(2) CORNER=$(3) HANDOFF_SDC=$(SDC_READBACK_BAD)/$(1)/$(1).sdc,$(1),sdc_readback: PASS); }
@while read -r line; do \
  grep -qF -- "$$line" $(SDC_READBACK_BAD)/$(1)/sdc_readback_$(1).rpt || { echo "check-sdc-readback-bad: report lacks '$$line'"; exit 1; }; \
done < $(SDC_READBACK_BAD)/$(1)/$(1).expect
@echo "$(1): failed as expected, with the planted fault in $(SDC_READBACK_BAD)/$(1)/sdc_readback_$(1).rpt"
endef

check-sdc-readback-bad: $(BUILD)/final/icb_func_SS.sdc
	$(call readback_bad,sdc_readback_period,func,SS)
	$(call readback_bad,sdc_readback_port,func,SS)
