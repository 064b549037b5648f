set clock_period 889
source constraints/lda_slice/clock.sdc

# functional mode holds the test controls low
set_case_analysis 0 [get_ports bist_en]
# scan shift is timed in its own mode at 100 MHz
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their functional enables
set_case_analysis 0 [get_ports test_mode]

source constraints/lda_slice/ports.sdc
