include = "signoff/seabed_hz.limits.toml"
design = "eco/design.json"
patience = 4

# release 1.1: the hierarchical-Z disable as a functional ECO on release 1.0's
# database (start); synthesis of the patched RTL is its own flow variant
[vars]
variant = "base"
start = "8_eco"
final = "9_hz_disable"

[files]
synth = "build/flow/results/asap7/seabed_hz/hz_disable/1_2_yosys.v"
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

# the ECO against release 1.0's database: ports, pins, outline and the
# placement and clock tree of every start cell stay as they are
[frozen]
start = "build/flow/results/asap7/seabed_hz/$variant/$start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill and decap cells under the new cells are removed; the patch's eleven new registers join existing clock leaves beside the registers they follow in the scan chains"

# the ECO's own targets, from the estimate made on release 1.0's netlist
# before the edit (runs/eco_hz_disable.rst): 128 cells and 128 nets from the
# patched RTL's synthesis, 28 gates of the old read-data cones dead, 141
# existing nets with changed pins (8 clock leaves among them), and fill
# taken out under and put back around the new cells
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 550

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
