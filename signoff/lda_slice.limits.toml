# lda_slice: one slice partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000 cells

[limits]
ir_drop_pct = 0.75             # the slice's share of the 3% limit; the top has 2.25%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# no [power] macro_mw: the macro model's own power at full rate (above 6 mW a macro) exceeds the 3 mW estimate of the
# requirements, so nothing is added to it, and sign-off takes no entry of 0

[[goal]]
figure = "macro_area_um2"
min = 2247.0                   # eight 128x64 macros of 8.36 x 33.6 um

[[goal]]
figure = "die_area_um2"
max = 10180.0                  # the outline at 54% starting utilization and 1.5:1, fixed at RTL freeze
