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

# march test over AXI4-Lite on the final netlists of the top and its four slices, with the model of all 33 macros
MARCH_TOP_ODB ?= $(TOP_PRODUCT_RESULTS)/6_final.odb
MARCH_SLICE_ODB ?= $(SLICE_PRODUCT_RESULTS)/6_final.odb
MARCH_FAULT_MACRO ?= u_slice2.u_pipe_eg_r1.u_bank_p0
MARCH_JOBS ?= $(NUM_CORES)
MARCH = python3 scripts/march_netlist.py --top-odb $(MARCH_TOP_ODB) --slice-odb $(MARCH_SLICE_ODB) \
	--build $(SIM_WORK)/march_build --jobs $(MARCH_JOBS)

.PHONY: march-netlist march-netlist-fault

march-netlist:
	$(MARCH) --work $(SIM_WORK)/march

# one macro reads a stuck bit: its own fail bit alone must read fail, and the bench must expect exactly that
march-netlist-fault:
	@mkdir -p $(SIM_WORK)
	$(MARCH) --work $(SIM_WORK)/march_fault --macro-fault $(MARCH_FAULT_MACRO) \
		>$(SIM_WORK)/march_fault.txt; status=$$?; cat $(SIM_WORK)/march_fault.txt; \
	if test $$status -eq 1 && test "$$(grep -c '^FAIL' $(SIM_WORK)/march_fault.txt)" -eq 1 && \
		grep -q '^FAIL fail bit [0-9]* ($(MARCH_FAULT_MACRO)\.u_sram\.u_macro) reads fail$$' $(SIM_WORK)/march_fault.txt; \
	then echo "march-netlist-fault: PASS the stuck bit in $(MARCH_FAULT_MACRO) fails its own fail bit alone"; \
	else echo "march-netlist-fault: FAIL the stuck bit in $(MARCH_FAULT_MACRO) was not flagged in its fail bit alone"; \
		exit 1; fi
