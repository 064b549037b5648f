# lda_top
TOP_WORK := build/lda_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/lda_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
# the Makefile's NUM_CORES (6 unless given), as every other stage takes it: each stamp holds its command line, so a
# make without NUM_CORES ran the top's stages again with four threads
TOP_CORES := $(NUM_CORES)
# the slice's own RTL stays out: yosys-slang fails to black-box a module that it has also read
# (lda_slice "does not have a parameter named 'r'"), and the slice's Liberty defines it instead
TOP_RTL ?= $(filter-out rtl/lda_slice.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_RTL

# the slices enter as hardened blocks from slice-abstract, or from the folder that SLICE_VIEWS names
SLICE_VIEWS ?= $(SLICE_ABSTRACT)
SLICE_LEF := $(SLICE_VIEWS)/lda_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/lda_slice_slow.lib
SLICE_FAST_LIB := $(SLICE_VIEWS)/lda_slice_fast.lib
export SLICE_LEF SLICE_LIB SLICE_FAST_LIB
# TOP_ONLY=1 takes the views as they stand, without running the slice's stages
TOP_VIEWS := $(if $(TOP_ONLY),,$(if $(filter $(SLICE_ABSTRACT),$(SLICE_VIEWS)),slice-abstract))

# the top's GDS takes the routed slice's GDS once it exists, merged by flow/lda_top/merge_slice.py after the flow's
# own merge, which is given no ADDITIONAL_GDS and leaves the slice cells empty; until then they stay empty
SLICE_GDS := $(wildcard $(SLICE_PRODUCT_RESULTS)/6_final.gds)
TOP_GDS_ALLOW_EMPTY := fake.*|lda_slice
TOP_MERGE_SLICE := $(if $(SLICE_GDS),&& $(or $(PYTHON_EXE),python3) flow/lda_top/merge_slice.py \
	$(TOP_RESULTS)/6_final.gds $(SLICE_GDS))
export SLICE_GDS

TOP_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' DESIGN_CONFIG=flow/lda_top/config.mk WORK_HOME=$(TOP_WORK)
# each stamp also holds its command, so a setting given on the command line reruns its stage
TOP_SETTINGS := flow/lda_top/config.mk $(wildcard constraints/lda_top/*)
TOP_FLOORPLAN := flow/lda_top/floorplan.tcl flow/lda_top/pins.tcl flow/lda_top/pdn.tcl \
	flow/lda_top/scan_swap.tcl flow/lda_top/south_pins.txt scripts/check_grid.py
TOP_PLACE := flow/lda_top/place_before.tcl flow/lda_top/scan_stitch.tcl
TOP_BACKEND := flow/lda_top/backend.mk
# the slices' mean register latency beside their views, by which the tree levels them
SLICE_CLOCK := $(SLICE_VIEWS)/lda_slice_slow.clock $(SLICE_VIEWS)/lda_slice_fast.clock
TOP_CLOCK := flow/lda_top/cts_before.tcl flow/lda_top/cts_after.tcl flow/lda_top/scan_order.tcl flow/lda_top/slice_view.tcl \
	flow/lda_top/clock_report.tcl $(SLICE_CLOCK)
TOP_ROUTE := flow/lda_top/route_report.tcl
TOP_FINAL := flow/lda_top/layer_rc.tcl flow/lda_top/final_report.tcl flow/lda_top/slice_view.tcl \
	flow/lda_top/clock_report.tcl flow/lda_top/merge_slice.py $(SLICE_CLOCK) $(SLICE_GDS)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/lda_top/base

.PHONY: top-synth top-floorplan top-place top-bumps top-check-floorplan top-cts top-route top-final

top-synth: $(TOP_VIEWS)
	$(STAMP) $(TOP_STAMPS)/synth --inputs $(TOP_RTL) $(TOP_SETTINGS) $(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) \
		--outputs $(TOP_RESULTS)/1_synth.odb -- \
		$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAMP) $(TOP_STAMPS)/floorplan --inputs $(TOP_STAMPS)/synth $(TOP_SETTINGS) $(TOP_FLOORPLAN) \
		--outputs $(TOP_RESULTS)/2_floorplan.odb -- \
		sh -c "$(TOP_ORFS) do-floorplan && \
		openroad -no_init -exit -threads $(TOP_CORES) -python scripts/check_grid.py -- --odb $(TOP_RESULTS)/2_floorplan.odb"

top-place: top-floorplan
	$(STAMP) $(TOP_STAMPS)/place --inputs $(TOP_STAMPS)/floorplan $(TOP_SETTINGS) $(TOP_PLACE) \
		--outputs $(TOP_RESULTS)/3_place.odb -- \
		$(TOP_ORFS) do-place
	$(STAMP) $(TOP_STAMPS)/report --inputs $(TOP_STAMPS)/place flow/lda_top/report.tcl \
		--outputs $(TOP_WORK)/reports/asap7/lda_top/base/place_timing.txt -- \
		$(TOP_ORFS) run RUN_SCRIPT=flow/lda_top/report.tcl RUN_LOG_NAME_STEM=report_place

# supply bumps for the drop check, from the floorplan's M9 straps
top-bumps: top-floorplan
	$(STAMP) $(TOP_STAMPS)/bumps --inputs $(TOP_STAMPS)/floorplan flow/lda_top/bumps.py \
		--outputs flow/lda_top/bumps.toml -- \
		openroad -no_init -exit -threads $(TOP_CORES) -python flow/lda_top/bumps.py -- \
		$(TOP_RESULTS)/2_floorplan.odb flow/lda_top/bumps.toml

top-check-floorplan: top-place
	openroad -no_init -exit -threads $(TOP_CORES) -python scripts/check_floorplan_top.py -- \
		--odb $(TOP_RESULTS)/3_place.odb --config flow/lda_top/config.mk --pins flow/lda_top/south_pins.txt

# the same check fails on a copy of the placed top with one chain cut
TOP_FLOORPLAN_FAULT := $(TOP_WORK)/faults
.PHONY: top-check-floorplan-fault
top-check-floorplan-fault: top-place
	mkdir -p $(TOP_FLOORPLAN_FAULT)
	openroad -no_init -exit -python scripts/fault_targets.py cut_chain $(TOP_RESULTS)/3_place.odb \
		$(TOP_FLOORPLAN_FAULT)/3_place.odb
	openroad -no_init -exit -threads $(TOP_CORES) -python scripts/check_floorplan_top.py -- \
		--odb $(TOP_FLOORPLAN_FAULT)/3_place.odb --floorplan $(TOP_RESULTS)/2_floorplan.odb \
		--config flow/lda_top/config.mk --pins flow/lda_top/south_pins.txt >$(TOP_FLOORPLAN_FAULT)/check.txt 2>&1; \
	cat $(TOP_FLOORPLAN_FAULT)/check.txt; grep -q '^FAIL scan_chains:' $(TOP_FLOORPLAN_FAULT)/check.txt

# clock trees, with the macros' clock pins on the register tree, and their skew and insertion delay
top-cts: top-place
	$(STAMP) $(TOP_STAMPS)/cts --inputs $(TOP_STAMPS)/place $(TOP_SETTINGS) $(TOP_BACKEND) $(TOP_CLOCK) \
		--outputs $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/clock_cts.txt -- \
		sh -c "$(TOP_ORFS) do-cts && \
		$(TOP_ORFS) run RUN_SCRIPT=flow/lda_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_cts TOP_STAGE=cts"

# global and detailed routing, antenna repair and fill
top-route: top-cts
	$(STAMP) $(TOP_STAMPS)/route --inputs $(TOP_STAMPS)/cts $(TOP_SETTINGS) $(TOP_BACKEND) $(TOP_ROUTE) \
		--outputs $(TOP_RESULTS)/5_route.odb $(TOP_REPORTS)/route.txt -- \
		sh -c "$(TOP_ORFS) do-route && \
		$(TOP_ORFS) run RUN_SCRIPT=flow/lda_top/route_report.tcl RUN_LOG_NAME_STEM=route_report"

# final database and GDS with the slice's GDS merged, then timing and clocks on the extracted layout
top-final: top-route
	$(STAMP) $(TOP_STAMPS)/final --inputs $(TOP_STAMPS)/route $(TOP_SETTINGS) $(TOP_BACKEND) $(TOP_FINAL) \
		--outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/final_timing.txt \
		$(TOP_REPORTS)/clock_final.txt -- \
		sh -c "$(TOP_ORFS) do-final && $(TOP_ORFS) GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' ADDITIONAL_GDS= do-gds $(TOP_MERGE_SLICE) && \
		$(TOP_ORFS) run RUN_SCRIPT=flow/lda_top/final_report.tcl RUN_LOG_NAME_STEM=final_timing && \
		$(TOP_ORFS) run RUN_SCRIPT=flow/lda_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final TOP_STAGE=final"

# eco on the routed top: pins within 5% of the transition limit and the last hold misses on the flow's extraction at
# both corners, mended by threshold swaps of the same footprint so that no wire is routed again, into the flow
# variant eco, then the final stage there. the hold margin counts under the flow's SDC, whose inputs already carry
# 20 ps more than sign-off's
TOP_ECO_VARIANT := eco
TOP_ECO_HOLD_MARGIN ?= 6
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/lda_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/lda_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS := $(TOP_WORK)/reports/asap7/lda_top/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)
TOP_ECO_MERGE := $(if $(SLICE_GDS),&& $(or $(PYTHON_EXE),python3) flow/lda_top/merge_slice.py \
	$(TOP_ECO_RESULTS)/6_final.gds $(SLICE_GDS))

.PHONY: top-eco
top-eco: top-final
	$(STAMP) $(TOP_STAMPS)/eco --inputs $(TOP_STAMPS)/final $(TOP_SETTINGS) $(TOP_BACKEND) $(TOP_FINAL) \
		flow/lda_top/eco.tcl \
		--outputs $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_REPORTS)/final_timing.txt \
		$(TOP_ECO_REPORTS)/clock_final.txt -- \
		sh -c "rm -f $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/6_* && mkdir -p $(TOP_ECO_RESULTS) && \
		$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/lda_top/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_SOURCE=$(TOP_RESULTS) \
		TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) && \
		test -f $(TOP_ECO_RESULTS)/5_route.odb && ! grep -E '^Error' $(TOP_ECO_LOGS)/5_eco.log && \
		$(TOP_ECO_ORFS) do-final && \
		$(TOP_ECO_ORFS) GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' ADDITIONAL_GDS= do-gds $(TOP_ECO_MERGE) && \
		$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/lda_top/final_report.tcl RUN_LOG_NAME_STEM=final_timing && \
		$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/lda_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final TOP_STAGE=final"

# the product is the top's eco stage: sign-off, the hand-off views and the layout checks read it
TOP_PRODUCT := top-eco
TOP_PRODUCT_STAMP := $(TOP_STAMPS)/eco
TOP_PRODUCT_RESULTS := $(TOP_ECO_RESULTS)
TOP_PRODUCT_ORFS = $(TOP_ECO_ORFS)
