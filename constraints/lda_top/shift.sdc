set mode shift
set clk_period 10000
set aclk_period 10000
set bist_enable_cells {*bist_en$_*}
source constraints/lda_top/lda_top.tcl
