# clock tree
# the macros' clock pins leave the tree builder and join the register tree afterwards, and the flow's own
# timing repair follows the SDC sourced again on the built tree
export PRE_CTS_TCL = flow/lda_top/cts_before.tcl
export POST_CTS_TCL = flow/lda_top/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the register tree is built of SLVT buffers, whose delay scales between the slow and the fast corner about as the
# slices' own trees do, so that the slices can stand level with the top's registers at both corners
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
	BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export TOP_FLOW_SDC = constraints/lda_top/flow.sdc

# final
export PRE_FINAL_REPORT_TCL = flow/lda_top/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
# the slice's GDS, and GDS_ALLOW_EMPTY, come from flow/lda_top/top.mk
export ADDITIONAL_GDS = $(SLICE_GDS)
