.PHONY: signoff own-checks

OWN_CHECKS := trunk-layers trunk-routing padding reserved-tracks utilization clock-skew spare-check unloaded-cells xprop vt-mix scan-shift idle-power

# Every stage is rebuilt to GDS with the hand-off views, then the whole sign-off run and every
# own script. Each check runs even when an earlier one fails, and any failure fails the target.
signoff: views power-views
	@status=0; \
	signoff run signoff/icb.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status
