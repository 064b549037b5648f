set clock_period 889
source constraints/lda_slice/clock.sdc

# bist_en, scan_en and test_mode stay free, so placement, the tree and routing repair the union of the
# three modes at the core period. shift paths then get hold repair too, and sign-off holds each mode by
# case analysis.

source constraints/lda_slice/ports.sdc

# scan_en changes only between the shifts of a test, and every sign-off mode holds it constant, so its paths
# take 11 core periods (9.8 ns), within one shift period of 10 ns. at one core period, setup repair on the global
# route removed buffers from the scan enable tree and left 26 pins at up to 385 ps of slew after routing
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
