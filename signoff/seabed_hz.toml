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

# APB to core crossing: a four-phase request/acknowledge handshake with
# two-stage synchronizers (specification, Clocking and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "handshake request (pclk to clk) and acknowledge (clk to pclk), each through a two-stage synchronizer"

# pclk registers that the clk side samples while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_func", "u_apb.reg_wen", "u_apb.reg_hz_disable", "u_apb.reg_clear_depth", "u_apb.reg_comp_base", "u_apb.reg_exp_base", "u_apb.reg_cmd_first", "u_apb.reg_cmd_count", "u_apb.hold_cmd", "u_apb.hold_code"]
reason = "register file, command and access registers held stable by the pclk side while the request is high; the clk side copies them on the synchronized request"

# clk registers that the pclk side reads after the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold", "u_apb.error_hold"]
reason = "status and error captured by the clk side before it raises the acknowledge; the pclk side reads them on the synchronized acknowledge"
