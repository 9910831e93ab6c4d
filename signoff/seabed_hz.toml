include = "signoff/seabed_hz.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/seabed_hz/base/1_synth.v"
odb = "build/flow/results/asap7/seabed_hz/base/6_final.odb"
gds = "build/flow/results/asap7/seabed_hz/base/6_final.gds"

# functional mode, scan shift held off
[[mode]]
name = "func"
sdc = ["constraints/seabed_hz.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/seabed_hz.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched by placement"
