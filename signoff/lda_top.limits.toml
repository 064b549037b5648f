# lda_top: spine, export and control, with four lda_slice partitions
kind = "block"
kit = "asap7"
cells = 30000                  # twice the estimate of 15,000 cells for the top's own logic

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% limit; each slice has 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.889           # resets into their synchronizers

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.025]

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

[[timing.port]]
name = "ig*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eg*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "epoch_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tod_ns*"
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]         # nothing samples a chain's end outside shift; the path is only held to one cycle
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "epoch_out*"
modes = ["shift"]
output_ns = [0.0, 0.400]       # the functional outputs keep their budgets while the chains shift
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# no [power] macro_mw: the macro model's own power at full rate (above 6 mW a macro) exceeds the 3 mW estimate of the
# requirements, so nothing is added to it, and sign-off takes no entry of 0

[[goal]]
figure = "bench_digests_per_cycle"
min = 8.0                      # four pipes, one ingress and one egress digest each, every cycle

[[goal]]
figure = "bench_export_cycles"
max = 136                      # an epoch's export sweep, about 130 cycles, stalls excluded

[[goal]]
figure = "die_area_um2"
max = 88000.0                  # the outline at 52% starting utilization and 1.3:1, fixed at RTL freeze
