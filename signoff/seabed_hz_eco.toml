include = "signoff/seabed_hz.limits.toml"
design = "eco/design.json"
patience = 4

# runs at commit a2be7e8 with eco/Makefile; release 1.1 is now signed off by
# signoff/seabed_hz.toml on a database built whole from rtl/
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
# the dead gates of the old read-data cones (placement), and the new
# registers on existing clock leaves (clock_tree), as eco/patch.py lists them
except = ["u_apb._3023_", "u_apb._3024_", "u_apb._3025_", "u_apb._3026_", "u_apb._3051_",
    "u_apb._3052_", "u_apb._3053_", "u_apb._3054_", "u_apb._3055_", "u_apb._3056_", "u_apb._3057_",
    "u_apb._3058_", "u_apb._3059_", "u_apb._3060_", "u_apb._3061_", "u_apb._3062_", "u_apb._3063_",
    "u_apb._3064_", "u_apb._3065_", "u_apb._3066_", "u_apb._3067_", "u_apb._3068_", "u_apb._3069_",
    "u_apb._3070_", "u_apb._3071_", "u_apb._3072_", "u_apb._3073_", "u_apb._3074_",
    "u_apb.cfg_hz_disable$_SDFFE_PP0P_", "u_apb.reg_hz_disable$_SDFFE_PN0P_",
    "u_in.in_hz_disable$_DFFE_PP_", "u_sum.h2_hz_disable$_DFFE_PP_",
    "u_sum.h2_test_cov[0]$_SDFFCE_PP1P_", "u_sum.h2_test_cov[1]$_SDFFCE_PP1P_",
    "u_sum.h2_test_cov[2]$_SDFFCE_PP1P_", "u_sum.h2_test_cov[3]$_SDFFCE_PP1P_",
    "u_sum.h2_test_func[0]$_SDFFCE_PP1P_", "u_sum.h2_test_func[1]$_SDFFCE_PP0P_",
    "u_sum.h2_test_func[2]$_SDFFCE_PP1P_"]
reason = "the patch sweeps the 28 gates that only the old read-data cones of apb_prdata[0], [1] and [4] used; its 11 new registers join the clock leaves of the registers they follow in the scan chains"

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
