include = ["signoff/lda_top.limits.toml", "flow/lda_top/bumps.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/lda_top/results/asap7/lda_top/base/1_2_yosys.v"
odb = "build/lda_top/results/asap7/lda_top/eco/6_final.odb"
gds = "build/lda_top/results/asap7/lda_top/eco/6_final.gds"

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
gds = "build/lda_slice/results/asap7/lda_slice/base/6_final.gds"
lib = { slow = "build/lda_slice/abstract/lda_slice_slow.lib", typical = "build/lda_slice/abstract/lda_slice_typ.lib", fast = "build/lda_slice/abstract/lda_slice_fast.lib" }

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, so bit 0 of each response is always 0 (interface specification, section Register block)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored (interface specification, section Register block)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
reason = "outside reset pins, each taken through a two-stage synchronizer: rst_n a clk register then an aclk register (the core reset changes at aclk edges), aresetn two aclk registers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan; the RTL declares the ports and ties the top's own scan_out low"
