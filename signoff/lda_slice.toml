include = "signoff/lda_slice.limits.toml"
design = "designs/lda_slice.json"

[files]
synth = "build/lda_slice/results/asap7/lda_slice/base/1_2_yosys.v"
odb = "build/lda_slice/results/asap7/lda_slice/base/6_final.odb"
gds = "build/lda_slice/results/asap7/lda_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lda_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lda_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lda_slice/shift.sdc"]

# the slice's port budgets, derived from the spine stations in the specification (Timing)
[[timing.port]]
name = "*"
input_ns = [0.040, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the slice at its own ports, where the delay sum of a record with loss can still be seen
[[extra_bench]]
top = "lda_slice_tb"
files = ["tb/lda_tb_pkg.sv", "tb/lda_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=credits"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan; the RTL declares the ports and ties scan_out low"

[[fault]]
name = "moved_macro"
build = "openroad -no_init -exit -python flow/lda_slice/fault_moved_macro.py build/lda_slice/results/asap7/lda_slice/base/3_place.odb"
command = "openroad -no_init -exit -python scripts/check_floorplan.py -- --odb build/lda_slice/results/asap7/lda_slice/base/3_place.odb --config flow/lda_slice/config.mk --pending signoff/pending --prefix slice_floorplan"
says = "FAIL macro_flush"
needs = ["build/lda_slice/results/asap7/lda_slice/base/3_place.odb", "build/lda_slice/results/asap7/lda_slice/base/2_floorplan.odb"]
