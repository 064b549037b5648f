# project targets that sign-off does not measure, and flat timing across both levels
CHECKS_WORK := build/checks
CHECKS_CORES ?= 3

# targets are judged on each level's final database (after each level's eco) unless another stage is named
TARGETS_STAGE ?= 6_final
SLICE_TARGETS_ODB ?= $(if $(filter 6_final,$(TARGETS_STAGE)),$(SLICE_PRODUCT_RESULTS),$(SLICE_RESULTS))/$(TARGETS_STAGE).odb
TOP_TARGETS_ODB ?= $(if $(filter 6_final,$(TARGETS_STAGE)),$(TOP_PRODUCT_RESULTS),$(TOP_RESULTS))/$(TARGETS_STAGE).odb
CHECK_TARGETS = openroad -no_init -exit -threads 1 -python scripts/check_targets.py -- --pending signoff/pending

.PHONY: check-targets-slice check-targets-top check-targets-faults flat-sta flat-sta-place flat-sta-faults

# the eco's database has no floorplan or synthesized database beside it, so the base variant's are named
SLICE_TARGET_INPUTS = --floorplan $(SLICE_RESULTS)/2_floorplan.odb --synth $(SLICE_RESULTS)/1_synth.odb
check-targets-slice:
	$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS)

# the eco's database has no floorplan or synthesized database beside it, so the base variant's are named
check-targets-top:
	$(CHECK_TARGETS) --level top --odb $(TOP_TARGETS_ODB) --slice-odb $(SLICE_TARGETS_ODB) \
		--floorplan $(TOP_RESULTS)/2_floorplan.odb --synth $(TOP_RESULTS)/1_synth.odb

# every target fails once on a bad input: a tightened limit, or a doctored copy of the database
FAULTS := $(CHECKS_WORK)/faults
SLICE_FAULT_INPUTS = $(SLICE_TARGET_INPUTS)
TOP_FAULT_INPUTS = --floorplan $(TOP_RESULTS)/2_floorplan.odb --synth $(TOP_RESULTS)/1_synth.odb \
	--slice-odb $(SLICE_TARGETS_ODB)
expect_fail = $(1) >$(FAULTS)/$(2).txt 2>&1; \
	if grep -q '^FAIL $(3):' $(FAULTS)/$(2).txt; then echo "$(2): FAIL $(3) as expected"; \
	else cat $(FAULTS)/$(2).txt; echo "$(2): $(3) did not fail"; exit 1; fi

check-targets-faults:
	mkdir -p $(FAULTS)
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS) --limit utilization=60,slice_utilization,utilization)
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS) --limit aspect_ratio=1.55,slice_aspect_ratio,aspect_ratio)
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS) --limit slvt_pct=20,slice_slvt,slvt)
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS) --limit chain_flops=200,slice_chain_flops,scan_chains)
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS) --limit chains=21,slice_chain_count,scan_chains)
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(SLICE_TARGETS_ODB) $(SLICE_TARGET_INPUTS) --limit cell_estimate=10000,slice_cells,cells)
	openroad -no_init -exit -python scripts/fault_targets.py cut_chain $(SLICE_TARGETS_ODB) $(FAULTS)/slice_cut_chain.odb
	@$(call expect_fail,$(CHECK_TARGETS) --level slice --odb $(FAULTS)/slice_cut_chain.odb $(SLICE_FAULT_INPUTS),slice_cut_chain,scan_chains)
	openroad -no_init -exit -python scripts/fault_targets.py lower_slice $(TOP_TARGETS_ODB) $(FAULTS)/top_lower_slice.odb
	@$(call expect_fail,$(CHECK_TARGETS) --level top --odb $(FAULTS)/top_lower_slice.odb $(TOP_FAULT_INPUTS),top_lower_slice,channels)
	@$(call expect_fail,$(CHECK_TARGETS) --level top --odb $(TOP_TARGETS_ODB) $(TOP_FAULT_INPUTS) \
		--limit utilization=48,top_utilization,utilization)
	@$(call expect_fail,$(CHECK_TARGETS) --level top --odb $(TOP_TARGETS_ODB) $(TOP_FAULT_INPUTS) \
		--limit aspect_ratio=1.33,top_aspect_ratio,aspect_ratio)
	@$(call expect_fail,$(CHECK_TARGETS) --level top --odb $(TOP_TARGETS_ODB) $(TOP_FAULT_INPUTS) \
		--limit slvt_pct=2,top_slvt,slvt)
	@$(call expect_fail,$(CHECK_TARGETS) --level top --odb $(TOP_TARGETS_ODB) $(TOP_FAULT_INPUTS) \
		--limit cell_estimate=12000,top_cells,cells)

# flat timing on the routed levels, from the views that a sign-off run with layout and timing writes
FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/lda_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/lda_slice/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/lda_top/parasitics/{process}.spef
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF)/lda_slice/parasitics/{process}.spef

flat-sta:
	python3 scripts/flat_sta.py --out $(CHECKS_WORK)/flat_sta --jobs $(CHECKS_CORES) --pending signoff/pending \
		--top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
		--top-spef '$(FLAT_TOP_SPEF)' --slice-spef '$(FLAT_SLICE_SPEF)' --clocks propagated

# the same on the placed levels, with ideal clocks and parasitics estimated from placement
flat-sta-place:
	python3 scripts/flat_sta.py --out $(CHECKS_WORK)/flat_sta_place --jobs $(CHECKS_CORES) --pending signoff/pending \
		--top-odb $(TOP_RESULTS)/3_place.odb --slice-odb $(SLICE_RESULTS)/3_place.odb --clocks ideal

# flat timing fails on an unread SPEF line, a cell without a timing view and a net without parasitics, shown on
# doctored copies of the placed views in one mode and corner
FLAT_VIEWS := $(CHECKS_WORK)/flat_sta_place/views
FLAT_FAULT = python3 scripts/flat_sta.py --jobs 1 --modes func --corners slow --clocks ideal

flat-sta-faults:
	mkdir -p $(FAULTS)
	sed '0,/^\*D_NET /s//*D_NET no_such_net_/' $(FLAT_VIEWS)/lda_slice.spef >$(FAULTS)/unread_line.spef
	@$(call expect_fail,$(FLAT_FAULT) --out $(FAULTS)/flat_unread_line --top-netlist $(FLAT_VIEWS)/lda_top.v \
		--slice-netlist $(FLAT_VIEWS)/lda_slice.v --top-spef $(FLAT_VIEWS)/lda_top.spef \
		--slice-spef $(FAULTS)/unread_line.spef,flat_unread_line,func slow log)
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_NO_VIEW /' $(FLAT_VIEWS)/lda_top.v >$(FAULTS)/unlinked.v
	@$(call expect_fail,$(FLAT_FAULT) --out $(FAULTS)/flat_unlinked --top-netlist $(FAULTS)/unlinked.v \
		--slice-netlist $(FLAT_VIEWS)/lda_slice.v --top-spef $(FLAT_VIEWS)/lda_top.spef \
		--slice-spef $(FLAT_VIEWS)/lda_slice.spef,flat_unlinked,func slow link)
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
		$(FLAT_VIEWS)/lda_slice.spef >$(FAULTS)/missing_net.spef
	@$(call expect_fail,$(FLAT_FAULT) --out $(FAULTS)/flat_missing_net --top-netlist $(FLAT_VIEWS)/lda_top.v \
		--slice-netlist $(FLAT_VIEWS)/lda_slice.v --top-spef $(FLAT_VIEWS)/lda_top.spef \
		--slice-spef $(FAULTS)/missing_net.spef,flat_missing_net,func slow parasitics)
