include = "signoff/lda_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/lda_top/results/asap7/lda_top/base/1_2_yosys.v"
odb = "build/lda_top/results/asap7/lda_top/base/6_final.odb"
gds = "build/lda_top/results/asap7/lda_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lda_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lda_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lda_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lda_slice"
lef = "build/lda_slice/abstract/lda_slice.lef"
lib = { slow = "build/lda_slice/abstract/lda_slice_slow.lib", typical = "build/lda_slice/abstract/lda_slice_typ.lib", fast = "build/lda_slice/abstract/lda_slice_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
reason = "outside reset pins, each taken through a two-stage synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan; the RTL declares the ports and ties the top's own scan_out low"
