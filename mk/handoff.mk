# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and one SDC a mode
HANDOFF := build/handoff
HANDOFF_MODES := func bist shift

.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

# the slice's LEF and Liberty are the views that the top was built with
HANDOFF_SLICE := $(HANDOFF)/lda_slice
handoff-slice: slice-abstract
	$(STAMP) $(SLICE_STAMPS)/handoff --inputs $(SLICE_PRODUCT_STAMP) $(SLICE_STAMPS)/abstract scripts/handoff_views.tcl \
		--outputs $(addprefix $(HANDOFF_SLICE)/lda_slice,.gds .spef .v .lef _slow.lib _typ.lib _fast.lib \
		$(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES)))) -- \
		sh -c "rm -rf $(HANDOFF_SLICE) && mkdir -p $(HANDOFF_SLICE) && \
		cp $(SLICE_PRODUCT_RESULTS)/6_final.gds $(HANDOFF_SLICE)/lda_slice.gds && \
		cp $(SLICE_PRODUCT_RESULTS)/6_final.spef $(HANDOFF_SLICE)/lda_slice.spef && \
		cp $(SLICE_ABSTRACT)/lda_slice_slow.lib $(SLICE_ABSTRACT)/lda_slice_typ.lib $(SLICE_ABSTRACT)/lda_slice_fast.lib $(HANDOFF_SLICE)/ && \
		$(SLICE_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_netlist \
			HANDOFF_TASK=netlist HANDOFF_DIR=$(HANDOFF_SLICE) CORNER=WC CORNERS= && \
		$(foreach mode,$(HANDOFF_MODES),$(SLICE_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl \
			RUN_LOG_NAME_STEM=handoff_$(mode) HANDOFF_TASK=sdc HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF_SLICE) \
			CORNER=WC CORNERS= &&) \
		! grep -E '^(\[ERROR|Error)' $(SLICE_PRODUCT_LOGS)/handoff_*.log"

# the top's timing views read the slice's view of the same corner
HANDOFF_TOP := $(HANDOFF)/lda_top
TOP_LOGS := $(TOP_WORK)/logs/asap7/lda_top/$(TOP_ECO3_VARIANT)
handoff-top: $(TOP_PRODUCT)
	$(STAMP) $(TOP_STAMPS)/handoff --inputs $(TOP_PRODUCT_STAMP) $(SLICE_STAMPS)/abstract scripts/handoff_views.tcl \
		--outputs $(addprefix $(HANDOFF_TOP)/lda_top,.gds .spef .v .lef _slow.lib _typ.lib _fast.lib \
		$(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES)))) -- \
		sh -c "rm -rf $(HANDOFF_TOP) && mkdir -p $(HANDOFF_TOP) && \
		cp $(TOP_PRODUCT_RESULTS)/6_final.gds $(HANDOFF_TOP)/lda_top.gds && \
		cp $(TOP_PRODUCT_RESULTS)/6_final.spef $(HANDOFF_TOP)/lda_top.spef && \
		$(TOP_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_netlist \
			HANDOFF_TASK=netlist HANDOFF_DIR=$(HANDOFF_TOP) CORNER=WC CORNERS= && \
		$(foreach mode,$(HANDOFF_MODES),$(TOP_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl \
			RUN_LOG_NAME_STEM=handoff_$(mode) HANDOFF_TASK=sdc HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF_TOP) \
			CORNER=WC CORNERS= &&) \
		$(TOP_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_slow HANDOFF_TASK=view \
			HANDOFF_DIR=$(HANDOFF_TOP) CORNER=WC CORNERS= VIEW=slow SLICE_LIB=$(SLICE_VIEWS)/lda_slice_slow.lib && \
		$(TOP_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_typ HANDOFF_TASK=view \
			HANDOFF_DIR=$(HANDOFF_TOP) CORNER=TC CORNERS= VIEW=typ SLICE_LIB=$(SLICE_VIEWS)/lda_slice_typ.lib && \
		$(TOP_PRODUCT_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_fast HANDOFF_TASK=view \
			HANDOFF_DIR=$(HANDOFF_TOP) CORNER=BC CORNERS= VIEW=fast SLICE_LIB=$(SLICE_VIEWS)/lda_slice_fast.lib && \
		! grep -E '^(\[ERROR|Error)' $(TOP_LOGS)/handoff_*.log"
