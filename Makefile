FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME NUM_CORES

# a stage reruns when the content of its inputs changes, since dates do not survive a fresh checkout
STAMP := python3 flow/common/stamp.py

# the platform overwrites DONT_USE_CELLS in its own config, so it is given on the flow's command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all ci test
all: slice-place

ci:
	bash scripts/ci.sh

test:
	python3 -m pytest -q -p no:cacheprovider tests

# lda_slice
SLICE_WORK := build/lda_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/lda_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/lda_slice/base
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lda_slice/config.mk WORK_HOME=$(SLICE_WORK)
SLICE_RTL ?= $(sort $(wildcard rtl/*.sv))
export SLICE_RTL

# each stamp also holds its command, so a setting given on the command line reruns its stage
SLICE_SETTINGS := flow/lda_slice/config.mk flow/lda_slice/set_rc.tcl $(wildcard constraints/lda_slice/*.sdc)
SLICE_FLOORPLAN := $(wildcard flow/common/*.tcl) flow/lda_slice/floorplan.tcl flow/lda_slice/pins.tcl \
	flow/lda_slice/pdn.tcl flow/lda_slice/pdn_corridor.tcl flow/lda_slice/pin_edges.tcl flow/lda_slice/fences.tcl flow/lda_slice/pin_order.txt \
	flow/lda_slice/fastroute.tcl
SLICE_PLACE := flow/lda_slice/scan.tcl
SLICE_CTS := flow/lda_slice/cts_before.tcl flow/lda_slice/cts_after.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-abstract \
	slice-abstract-place slice-check-floorplan

slice-synth:
	$(STAMP) $(SLICE_STAMPS)/synth --inputs $(SLICE_RTL) $(SLICE_SETTINGS) \
		--outputs $(SLICE_RESULTS)/1_synth.odb -- \
		$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: slice-synth
	$(STAMP) $(SLICE_STAMPS)/floorplan --inputs $(SLICE_STAMPS)/synth $(SLICE_SETTINGS) $(SLICE_FLOORPLAN) \
		--outputs $(SLICE_RESULTS)/2_floorplan.odb -- \
		$(SLICE_ORFS) do-floorplan

slice-place: slice-floorplan
	$(STAMP) $(SLICE_STAMPS)/place --inputs $(SLICE_STAMPS)/floorplan $(SLICE_SETTINGS) $(SLICE_FLOORPLAN) $(SLICE_PLACE) \
		--outputs $(SLICE_RESULTS)/3_place.odb -- \
		$(SLICE_ORFS) do-place
	$(STAMP) $(SLICE_STAMPS)/report --inputs $(SLICE_STAMPS)/place flow/lda_slice/report.tcl \
		--outputs $(SLICE_WORK)/reports/place_timing.txt -- \
		sh -c "$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/report.tcl RUN_LOG_NAME_STEM=report_place && \
		! grep -v STA-1111 $(SLICE_LOGS)/report_place.log | grep -E 'not found|STA-0(366|367|368|369|370)'"

slice-cts: slice-place
	$(STAMP) $(SLICE_STAMPS)/cts --inputs $(SLICE_STAMPS)/place $(SLICE_SETTINGS) $(SLICE_CTS) \
		--outputs $(SLICE_RESULTS)/4_cts.odb -- \
		$(SLICE_ORFS) do-cts

slice-route: slice-cts
	$(STAMP) $(SLICE_STAMPS)/route --inputs $(SLICE_STAMPS)/cts $(SLICE_SETTINGS) flow/lda_slice/route_check.tcl \
		--outputs $(SLICE_RESULTS)/5_route.odb -- \
		$(SLICE_ORFS) do-route

# the flow's run target ends in tee, so each script's report is the proof that it ran
slice-final: slice-route
	$(STAMP) $(SLICE_STAMPS)/final --inputs $(SLICE_STAMPS)/route $(SLICE_SETTINGS) flow/lda_slice/final_report.tcl \
		--outputs $(addprefix $(SLICE_RESULTS)/6_final,.odb .gds .spef .v) $(SLICE_WORK)/reports/final_summary.txt -- \
		sh -c "$(SLICE_ORFS) do-finish && $(SLICE_ORFS) do-gds"
	$(STAMP) $(SLICE_STAMPS)/clock --inputs $(SLICE_STAMPS)/final flow/lda_slice/clock_report.tcl \
		--outputs $(SLICE_WORK)/reports/clock_slow.txt $(SLICE_WORK)/reports/clock_fast.txt -- \
		sh -c "$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/clock_report.tcl RUN_LOG_NAME_STEM=clock_slow CORNER=WC CORNERS= VIEW=slow && \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/clock_report.tcl RUN_LOG_NAME_STEM=clock_fast CORNER=BC CORNERS= VIEW=fast && \
		! grep -E '^(\[ERROR|Error)' $(SLICE_LOGS)/clock_slow.log $(SLICE_LOGS)/clock_fast.log"

# eco on the routed slice: port buffers, slew, setup, hold and clock slew repair, then the whole slice routed again,
# into the flow variant eco (runs/slice_eco.rst). it was the product while the base route overflowed and skipped the
# global route's repairs, and it still runs on the base variant. the router's result follows its thread count, so
# the eco runs on six threads whatever NUM_CORES says. the eco session also loads the typical corner
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/lda_slice/eco
SLICE_ECO_LOGS := $(SLICE_WORK)/logs/asap7/lda_slice/eco
SLICE_ECO_ORFS = $(SLICE_ORFS) FLOW_VARIANT=eco NUM_CORES=6
SLICE_ECO_CORNERS = CORNERS='slow typ fast' TYP_LIB_FILES='\$$(TC_NLDM_LIB_FILES) \$$(ADDITIONAL_LIBS)'
slice-eco: slice-final
	$(STAMP) $(SLICE_STAMPS)/eco --inputs $(SLICE_STAMPS)/final $(SLICE_SETTINGS) flow/lda_slice/eco.tcl \
		flow/lda_slice/eco_report.tcl \
		--outputs $(addprefix $(SLICE_ECO_RESULTS)/6_final,.odb .gds .spef .v) $(SLICE_WORK)/reports/eco_summary.txt -- \
		sh -c "rm -f $(SLICE_ECO_RESULTS)/5_route.odb $(SLICE_ECO_RESULTS)/6_final.* && \
		$(SLICE_ECO_ORFS) run RUN_SCRIPT=flow/lda_slice/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_SOURCE=$(SLICE_RESULTS) \
		$(SLICE_ECO_CORNERS) && \
		test -f $(SLICE_ECO_RESULTS)/5_route.odb && ! grep -E '^Error' $(SLICE_ECO_LOGS)/5_eco.log && \
		$(SLICE_ECO_ORFS) do-finish POST_FINAL_REPORT_TCL=flow/lda_slice/eco_report.tcl && $(SLICE_ECO_ORFS) do-gds"

# the slice's product is its base variant, routed without overflow after the global route's own repairs
# (runs/slice_base_route.rst): its views, GDS, sign-off, hand-off, scan and four-state checks read it
SLICE_PRODUCT := slice-final
SLICE_PRODUCT_STAMP := $(SLICE_STAMPS)/final
SLICE_PRODUCT_RESULTS := $(SLICE_RESULTS)
SLICE_PRODUCT_LOGS := $(SLICE_LOGS)
SLICE_PRODUCT_ORFS = $(SLICE_ORFS)

# timing views of the routed slice for the top, written one corner per session
SLICE_ABSTRACT := $(SLICE_WORK)/abstract
slice-abstract: $(SLICE_PRODUCT)
	$(STAMP) $(SLICE_STAMPS)/abstract --inputs $(SLICE_PRODUCT_STAMP) $(SLICE_SETTINGS) flow/lda_slice/abstract.tcl \
		--outputs $(SLICE_ABSTRACT)/lda_slice.lef $(SLICE_ABSTRACT)/lda_slice_slow.lib \
		$(SLICE_ABSTRACT)/lda_slice_typ.lib $(SLICE_ABSTRACT)/lda_slice_fast.lib \
		$(SLICE_ABSTRACT)/lda_slice_slow.clock $(SLICE_ABSTRACT)/lda_slice_fast.clock -- \
		sh -c "rm -f $(SLICE_STAMPS)/abstract_place && \
		$(SLICE_PRODUCT_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNER=WC CORNERS= VIEW=slow && \
		$(SLICE_PRODUCT_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ CORNER=TC CORNERS= VIEW=typ && \
		$(SLICE_PRODUCT_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNER=BC CORNERS= VIEW=fast && \
		! grep -E '^(\[ERROR|Error)' $(SLICE_PRODUCT_LOGS)/abstract_slow.log $(SLICE_PRODUCT_LOGS)/abstract_typ.log $(SLICE_PRODUCT_LOGS)/abstract_fast.log"

# views of the placed slice, estimates that let the top be synthesized and checked early without routing the
# slice. they take the routed views' place, so the routed views' stamp goes
slice-abstract-place: slice-place
	rm -f $(SLICE_STAMPS)/abstract
	$(STAMP) $(SLICE_STAMPS)/abstract_place --inputs $(SLICE_STAMPS)/place flow/lda_slice/abstract.tcl \
		--outputs $(SLICE_ABSTRACT)/lda_slice.lef $(SLICE_ABSTRACT)/lda_slice_slow.lib \
		$(SLICE_ABSTRACT)/lda_slice_typ.lib $(SLICE_ABSTRACT)/lda_slice_fast.lib \
		$(SLICE_ABSTRACT)/lda_slice_slow.clock $(SLICE_ABSTRACT)/lda_slice_fast.clock -- \
		sh -c "$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_place_slow CORNER=WC CORNERS= VIEW=slow ABSTRACT_STAGE=3_place && \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_place_typ CORNER=TC CORNERS= VIEW=typ ABSTRACT_STAGE=3_place && \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_place_fast CORNER=BC CORNERS= VIEW=fast ABSTRACT_STAGE=3_place && \
		! grep -E '^(\[ERROR|Error)' $(SLICE_LOGS)/abstract_place_slow.log $(SLICE_LOGS)/abstract_place_typ.log $(SLICE_LOGS)/abstract_place_fast.log"

slice-check-floorplan: slice-place
	openroad -no_init -exit -python scripts/check_floorplan.py -- \
		--odb $(SLICE_RESULTS)/3_place.odb --config flow/lda_slice/config.mk \
		--pending signoff/pending --prefix slice_floorplan

-include flow/lda_top/top.mk
-include $(sort $(wildcard mk/*.mk))
