set clock_period 889
source constraints/lda_slice/clock.sdc

# bist_en, scan_en and test_mode stay free, so placement, the tree and routing repair the union of the
# three modes at the core period. shift paths then get hold repair too, and sign-off holds each mode by
# case analysis.

source constraints/lda_slice/ports.sdc
