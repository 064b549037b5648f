# placement, clock tree and routing: scan_en, test_mode and the BIST enable are left free, so that repair sees
# the functional, BIST and shift paths in one mode
set mode flow
set clk_period 889
set aclk_period 1778
set bist_enable_cells {*bist_en$_*}
source constraints/lda_top/lda_top.tcl
