# hand-off views of both levels, written by scripts/handoff.sh
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bist shift
HANDOFF_SCRIPTS := scripts/handoff.sh scripts/handoff_views.tcl
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .spef .v .lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
# the stamp checks only that its outputs exist, so the target checks them for data every time, and drops the stamp
# on a miss so that the next run writes them again
check_nonempty = for file in $(2); do test -s $$file || { echo "handoff: $$file is missing or empty" >&2; rm -f $(1); exit 1; }; done

.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

# the slice's LEF and Liberty are copied from the abstract that the top was built with
HANDOFF_SLICE_FILES := $(call handoff_files,lda_slice)
HANDOFF_SLICE_INPUTS = $(SLICE_PRODUCT_STAMP) $(SLICE_ABSTRACT)/lda_slice.lef \
	$(HANDOFF_CORNERS:%=$(SLICE_ABSTRACT)/lda_slice_%.lib) $(HANDOFF_CORNERS:%=$(SLICE_ABSTRACT)/lda_slice_%.clock) \
	$(SLICE_SETTINGS) $(HANDOFF_SCRIPTS)
handoff-slice: slice-abstract
	$(STAMP) $(SLICE_STAMPS)/handoff --inputs $(HANDOFF_SLICE_INPUTS) --outputs $(HANDOFF_SLICE_FILES) -- \
		scripts/handoff.sh lda_slice $(SLICE_PRODUCT_RESULTS) $(SLICE_ABSTRACT) $(HANDOFF)/lda_slice $(SLICE_WORK)
	$(call check_nonempty,$(SLICE_STAMPS)/handoff,$(HANDOFF_SLICE_FILES))

# the top's timing views are written with the slice's view of the same corner
HANDOFF_TOP_FILES := $(call handoff_files,lda_top)
HANDOFF_TOP_INPUTS = $(TOP_PRODUCT_STAMP) $(SLICE_VIEWS)/lda_slice.lef \
	$(HANDOFF_CORNERS:%=$(SLICE_VIEWS)/lda_slice_%.lib) $(TOP_SETTINGS) $(HANDOFF_SCRIPTS)
handoff-top: $(TOP_PRODUCT)
	$(STAMP) $(TOP_STAMPS)/handoff --inputs $(HANDOFF_TOP_INPUTS) --outputs $(HANDOFF_TOP_FILES) -- \
		scripts/handoff.sh lda_top $(TOP_PRODUCT_RESULTS) $(SLICE_VIEWS) $(HANDOFF)/lda_top $(TOP_WORK)
	$(call check_nonempty,$(TOP_STAMPS)/handoff,$(HANDOFF_TOP_FILES))
