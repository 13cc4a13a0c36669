include = "signoff/txd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/txd/results/asap7/txd/base/1_2_yosys.v"
odb = "build/txd/results/asap7/txd/base/6_final.odb"
gds = "build/txd/results/asap7/txd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/txd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/txd.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains are stitched after placement"
