set mode bist
set clk_period 889
set aclk_period 1778
set bist_enable_cells {*bist_en$_*}
source constraints/lda_top/lda_top.tcl
