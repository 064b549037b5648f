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
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lda_slice/config.mk WORK_HOME=$(SLICE_WORK)
SLICE_RTL ?= $(sort $(wildcard rtl/*.sv))
export SLICE_RTL

SLICE_SETTINGS := Makefile flow/lda_slice/config.mk $(wildcard constraints/lda_slice/*.sdc)
SLICE_FLOORPLAN := $(wildcard flow/common/*.tcl flow/lda_slice/*.tcl flow/lda_slice/*.txt)

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-abstract slice-check-floorplan

slice-synth:
	$(STAMP) $(SLICE_STAMPS)/synth --inputs $(SLICE_RTL) $(SLICE_SETTINGS) \
		--outputs $(SLICE_RESULTS)/1_synth.odb -- \
		$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: slice-synth
	$(STAMP) $(SLICE_STAMPS)/floorplan --inputs $(SLICE_STAMPS)/synth $(SLICE_SETTINGS) $(SLICE_FLOORPLAN) \
		--outputs $(SLICE_RESULTS)/2_floorplan.odb -- \
		$(SLICE_ORFS) do-floorplan

slice-place: slice-floorplan
	$(STAMP) $(SLICE_STAMPS)/place --inputs $(SLICE_STAMPS)/floorplan $(SLICE_SETTINGS) $(SLICE_FLOORPLAN) \
		--outputs $(SLICE_RESULTS)/3_place.odb -- \
		$(SLICE_ORFS) do-place
	$(STAMP) $(SLICE_STAMPS)/report --inputs $(SLICE_STAMPS)/place flow/lda_slice/report.tcl \
		--outputs $(SLICE_WORK)/reports/place_timing.txt -- \
		sh -c "$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/report.tcl RUN_LOG_NAME_STEM=report_place && \
		! grep -E 'not found|STA-0(366|367|368|369|370)' $(SLICE_WORK)/logs/asap7/lda_slice/base/report_place.log"

# timing views of the placed slice for the top, written one corner per session
SLICE_ABSTRACT := $(SLICE_WORK)/abstract
slice-abstract: slice-place
	$(STAMP) $(SLICE_STAMPS)/abstract --inputs $(SLICE_STAMPS)/place flow/lda_slice/abstract.tcl \
		--outputs $(SLICE_ABSTRACT)/lda_slice.lef $(SLICE_ABSTRACT)/lda_slice_slow.lib \
		$(SLICE_ABSTRACT)/lda_slice_typ.lib $(SLICE_ABSTRACT)/lda_slice_fast.lib -- \
		sh -c "$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNER=WC VIEW=slow && \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ CORNER=TC VIEW=typ && \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/lda_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNER=BC VIEW=fast"

slice-check-floorplan: slice-place
	openroad -no_init -exit -python scripts/check_floorplan.py -- \
		--odb $(SLICE_RESULTS)/3_place.odb --config flow/lda_slice/config.mk \
		--pending signoff/pending --prefix slice_floorplan

-include flow/lda_top/top.mk
-include $(sort $(wildcard mk/*.mk))
