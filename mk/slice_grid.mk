# the slice's power grid at floorplan: every rail reaches a strap, no VDD shape meets a VSS shape, and every rail
# end at a macro's halo has a cut within 0.6 um
.PHONY: slice-check-grid slice-check-grid-fault
SLICE_GRID_CHECK = openroad -no_init -exit -threads 1 -python scripts/check_rail_ends.py -- \
	--odb $(SLICE_RESULTS)/2_floorplan.odb

slice-check-grid: slice-floorplan
	openroad -no_init -exit -threads 1 -python scripts/check_grid.py -- --odb $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_GRID_CHECK)

# the rail-end check must fail at a reach shorter than the edge straps' inset, naming the rail ends
slice-check-grid-fault: slice-floorplan
	mkdir -p $(SLICE_WORK)/reports
	$(SLICE_GRID_CHECK) --reach 0.3 >$(SLICE_WORK)/reports/rail_ends_fault.txt 2>&1; test $$? -eq 1
	grep -q '^  rail end at' $(SLICE_WORK)/reports/rail_ends_fault.txt
