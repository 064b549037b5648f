export DESIGN_NAME = lda_slice
export DESIGN_NICKNAME = lda_slice
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = constraints/lda_slice/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# the pipelines, pairing, queue and port stage stay modules, so the floorplan fences them by name.
# flat synthesis also merged the equal digest registers of the two hash rows' pipelines, which tied
# the channels together across the macros
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
# from placement on, repair sees the slow, typical and fast corners in one session, as sign-off times
# them. the macro has only its typical view, which serves all three
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# slew and capacitance are repaired on estimated wires, short of the limits that sign-off reads on the
# extracted ones. a broadcast net to all eight banks, repaired 10% short at global route, read 320.02 ps
# against 320 once extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = flow/lda_slice/set_rc.tcl

# floorplan
# core 123.12 x 82.08 um (2280 sites by 304 rows). one row of margin north and south keeps the vias of the
# outer supply rails inside the outline, which pdngen otherwise removes
export DIE_AREA = 0 0 123.12 82.62
export CORE_AREA = 0 0.27 123.12 82.35
export POST_FLOORPLAN_TCL = flow/lda_slice/floorplan.tcl
export SLICE_PIN_ORDER = flow/lda_slice/pin_order.txt
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
# a pipeline of 318 um^2 fills a 14 um channel to 79% and spills east of its macros, so the channels
# are widened, which leaves the eastern logic at about 40%
export MACRO_CHANNEL = 18.0
export PDN_TCL = flow/lda_slice/pdn.tcl
export FASTROUTE_TCL = flow/lda_slice/fastroute.tcl
export POST_PDN_TCL = flow/lda_slice/pdn_corridor.tcl

# placement
# the eastern half is about 40% full. at a target of 0.68 the placer packed the queue into the middle of the
# east edge at 65 to 95% in 5.4 um bins, with empty rows above and below, and three fifths of the detailed
# router's violations after its second pass lay there. the fences keep the density that the placer derives
# from their own free area (0.76)
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/lda_slice/scan.tcl
export PRE_DETAIL_PLACE_TCL = flow/lda_slice/fences.tcl
# improve_placement moves cells across fence edges (DPL-0008)
export ENABLE_DPO = 0
export SCAN_CHAINS = 20
export SCAN_CHAIN_LIMIT = 300

# clock tree
# the port budgets count from the registers' mean clock arrival, so timing is repaired only once the tree
# is built and the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
# a leaf cluster of 50 um took registers on both sides of a macro column, and its wire went round through the
# corridor (clock slew up to 115 ps). sinks on either side of one column stand at least 10.4 um apart
export CTS_CLUSTER_DIAMETER = 9
export PRE_CTS_TCL = flow/lda_slice/cts_before.tcl
export POST_CTS_TCL = flow/lda_slice/cts_after.tcl
export SLICE_FLOW_SDC = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = flow/lda_slice/route_check.tcl
# a report after every pass of the detailed router shows where its violations stand
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# final
export POST_FINAL_REPORT_TCL = flow/lda_slice/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
