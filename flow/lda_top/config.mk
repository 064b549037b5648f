export DESIGN_NAME = lda_top
export DESIGN_NICKNAME = lda_top
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL)
# scan_en, test_mode and the BIST enable stay free in the flow's own mode, which the signoff modes never read
export SDC_FILE = constraints/lda_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# each pipe's spine station stays a module of its own, so that its registers drive one slice alone. flat synthesis
# merged the four stations' equal registers into one, whose outputs then crossed the spine into all four slices
export SYNTH_KEEP_MODULES = $(foreach pipe,0 1 2 3,lda_spine_station$$lda_top.g_pipe[$(pipe)].u_station)
# the slices are hardened blocks: their Liberty makes them black boxes in synthesis
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_LIB)

# floorplan
# the outline is fixed at RTL freeze: the core that 52% with the slices counted and 1.3:1 gave on the first
# synthesis, with a margin of 2.16 um
export DIE_AREA = 0 0 337.485 260.591
export CORE_AREA = 2.16 2.16 335.286 258.39
export FOOTPRINT_TCL = flow/lda_top/pins.tcl
export TOP_PIN_ORDER = flow/lda_top/south_pins.txt
export MACRO_PLACEMENT_TCL = flow/lda_top/floorplan.tcl
# slice origins snap to 2.16 um, so the channel between stacked slices is the least gap of at least this value that
# keeps both on that grid, 3.78 um for a slice 82.62 um high, inside the row halos so that no row forms in it
export TOP_SLICE_CHANNEL = 3.78
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = flow/lda_top/pdn.tcl
export POST_FLOORPLAN_TCL = flow/lda_top/scan_swap.tcl

# timing corners
# both corners take the slice views of their own corner, so hold is repaired at the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_FAST_LIB)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/lda_top/place_before.tcl
export POST_GLOBAL_PLACE_TCL = flow/lda_top/scan_stitch.tcl
export SCAN_CHAINS = $(shell sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/lda_pkg.sv)
export SCAN_CHAIN_LIMIT = 300

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and GDS
include flow/lda_top/backend.mk
