# lda_top
TOP_WORK := build/lda_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/lda_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
# four threads unless NUM_CORES is given on make's command line
TOP_CORES := $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),4)
# the slice's own RTL stays out: yosys-slang fails to black-box a module that it has also read
# (lda_slice "does not have a parameter named 'r'"), and the slice's Liberty defines it instead
TOP_RTL ?= $(filter-out rtl/lda_slice.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_RTL

# the slices enter as hardened blocks from slice-abstract, or from the folder that SLICE_VIEWS names
SLICE_VIEWS ?= $(SLICE_ABSTRACT)
SLICE_LEF := $(SLICE_VIEWS)/lda_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/lda_slice_slow.lib
export SLICE_LEF SLICE_LIB
TOP_VIEWS := $(if $(filter $(SLICE_ABSTRACT),$(SLICE_VIEWS)),slice-abstract)

TOP_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' DESIGN_CONFIG=flow/lda_top/config.mk WORK_HOME=$(TOP_WORK)
TOP_SETTINGS := Makefile flow/lda_top/top.mk flow/lda_top/config.mk $(wildcard constraints/lda_top/*)
TOP_FLOORPLAN := $(wildcard flow/lda_top/*.tcl flow/lda_top/*.txt)

.PHONY: top-synth top-floorplan top-place top-bumps top-check-floorplan

top-synth: $(TOP_VIEWS)
	$(STAMP) $(TOP_STAMPS)/synth --inputs $(TOP_RTL) $(TOP_SETTINGS) $(SLICE_LEF) $(SLICE_LIB) \
		--outputs $(TOP_RESULTS)/1_synth.odb -- \
		$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAMP) $(TOP_STAMPS)/floorplan --inputs $(TOP_STAMPS)/synth $(TOP_SETTINGS) $(TOP_FLOORPLAN) \
		--outputs $(TOP_RESULTS)/2_floorplan.odb -- \
		$(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAMP) $(TOP_STAMPS)/place --inputs $(TOP_STAMPS)/floorplan $(TOP_SETTINGS) $(TOP_FLOORPLAN) \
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
