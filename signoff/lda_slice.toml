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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan; the RTL declares the ports and ties scan_out low"
