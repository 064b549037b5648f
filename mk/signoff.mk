# whole sign-off of both levels from a clean checkout, then the project's own checks
SIGNOFF_JOBS ?= 4
OWN_CHECKS := check-targets-slice check-targets-top flat-sta scan-shift-slice scan-shift-top four-state four-state-layout march-netlist \
	march-netlist-fault

.PHONY: signoff signoff-slice signoff-top own-checks handoff

# the top's levels check reads the slice's whole run from build/signoff/lda_slice
signoff-slice: $(SLICE_PRODUCT)
	signoff run signoff/lda_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_PRODUCT)
	signoff run signoff/lda_top.toml -j $(SIGNOFF_JOBS)

# every check runs even when an earlier one fails, and the target fails at the end
own-checks:
	status=0; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# the slice's sign-off runs beside the top's flow and eco, which need only the slice's views. two makes run side by
# side rather than one with -j2, whose job slots reached the flow's own make and ran its synthesis steps out of order
signoff:
	status=0; \
	$(MAKE) --no-print-directory slice-abstract || status=1; \
	$(MAKE) --no-print-directory signoff-slice & slice_job=$$!; \
	$(MAKE) --no-print-directory $(TOP_PRODUCT) || status=1; \
	wait $$slice_job || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
