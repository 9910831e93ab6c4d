include = "signoff/seabed_hz.limits.toml"
design = "design.json"
patience = 4

# the flow variant and the final stage; -D final=7_eco judges an ECO round's
# database, -D final=3_3_place_gp an early look at the stitched netlist
[vars]
variant = "base"
final = "6_final"

[files]
synth = "build/flow/results/asap7/seabed_hz/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/seabed_hz/$variant/$final.odb"
gds = "build/flow/results/asap7/seabed_hz/$variant/$final.gds"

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
