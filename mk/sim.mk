SIM_WORK := build/sim

# the final databases once they exist, the placed ones before
SCAN_SLICE_ODB ?= $(firstword $(wildcard $(SLICE_PRODUCT_RESULTS)/6_final.odb) $(SLICE_RESULTS)/3_place.odb)
SCAN_TOP_ODB ?= $(firstword $(wildcard $(TOP_PRODUCT_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
SCAN_FAULT_CHAIN ?= 6
FOUR_STATE_NETLISTS ?= $(TOP_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.v

.PHONY: scan-shift-slice scan-shift-top scan-shift-fault four-state four-state-netlist four-state-layout four-state-fault

scan-shift-slice:
	python3 scripts/scan_shift.py --odb $(SCAN_SLICE_ODB) --work $(SIM_WORK)/scan_slice

scan-shift-top:
	python3 scripts/scan_shift.py --odb $(SCAN_TOP_ODB) --block lda_slice=$(SCAN_SLICE_ODB) --work $(SIM_WORK)/scan_top

# one scan input left open in a copy of the slice's netlist: exactly that chain must fail
scan-shift-fault:
	@mkdir -p $(SIM_WORK)
	python3 scripts/scan_shift.py --odb $(SCAN_SLICE_ODB) --cut-chain $(SCAN_FAULT_CHAIN) \
		--work $(SIM_WORK)/scan_fault >$(SIM_WORK)/scan_fault.txt; status=$$?; cat $(SIM_WORK)/scan_fault.txt; \
	test $$status -eq 1 && test "$$(grep -c '^FAIL chain' $(SIM_WORK)/scan_fault.txt)" -eq 1 && \
	grep -q '^FAIL chain $(SCAN_FAULT_CHAIN):' $(SIM_WORK)/scan_fault.txt

four-state:
	python3 scripts/four_state.py --work $(SIM_WORK)/four_state_rtl

four-state-netlist:
	python3 scripts/four_state.py $(addprefix --netlist ,$(FOUR_STATE_NETLISTS)) --work $(SIM_WORK)/four_state_netlist

four-state-layout:
	python3 scripts/four_state.py --odb $(SCAN_TOP_ODB) --odb $(SCAN_SLICE_ODB) --work $(SIM_WORK)/four_state_layout

# aresetn left out: the register port's outputs must show unknown
four-state-fault:
	@mkdir -p $(SIM_WORK)
	python3 scripts/four_state.py --omit-reset aresetn --work $(SIM_WORK)/four_state_fault \
		>$(SIM_WORK)/four_state_fault.txt; status=$$?; cat $(SIM_WORK)/four_state_fault.txt; \
	test $$status -eq 1 && grep -q '^four-state: s_axil_.* unknown' $(SIM_WORK)/four_state_fault.txt
