# clock tree
# the macros' clock pins leave the tree builder and join the register tree afterwards, and the flow's own
# timing repair follows the SDC sourced again on the built tree
export PRE_CTS_TCL = flow/lda_top/cts_before.tcl
export POST_CTS_TCL = flow/lda_top/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = constraints/lda_top/flow.sdc

# final
export PRE_FINAL_REPORT_TCL = flow/lda_top/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
# the slice's GDS, and GDS_ALLOW_EMPTY, come from flow/lda_top/top.mk
export ADDITIONAL_GDS = $(SLICE_GDS)
