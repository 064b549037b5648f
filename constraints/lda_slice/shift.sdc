set clock_period 10000
source constraints/lda_slice/clock.sdc

# every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test mode holds every clock gate open, so all chains shift
set_case_analysis 1 [get_ports test_mode]

source constraints/lda_slice/ports.sdc
