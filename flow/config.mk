export DESIGN_NAME = seabed_hz
export DESIGN_NICKNAME = seabed_hz
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_TCL_DIR = $(PROJECT_DIR)/flow

# sources
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
export REFIT_LANES ?= 4
export VERILOG_TOP_PARAMS = REFIT_LANES $(REFIT_LANES)

# constraints; the flow runs mode func with scan_en left free
export SDC_FILE = $(PROJECT_DIR)/constraints/seabed_hz.sdc
export SEABED_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889

# libraries: LVT first, so flops, clock buffers, ties and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SRAM_NAMES = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# the SRAMs have a typical view only, so both corners take it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(FLOW_TCL_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan: the core is sized from the synthesized area (core_size.tcl);
# CORE_SIZE = WIDTH HEIGHT in um fixes it at RTL freeze
# the outline of the RTL freeze (commit c47b82a): core 245.376 x 153.360 um
export CORE_SIZE ?= 245.376 153.360
export CORE_UTILIZATION = 53
export CORE_ASPECT = 1.6
export CHANNEL_WIDTH = 12
export PRE_FLOORPLAN_TCL = $(FLOW_TCL_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_TCL_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_TCL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree: repair runs after the SDC is read again with the built tree
export PRE_CTS_TCL = $(FLOW_TCL_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_TCL_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# every register hangs on a leaf driver, a clock gate or a buffer placed
# among its registers (clock.tcl): at most CLOCK_LEAF_SIZE of them within a
# box of CLOCK_LEAF_SPAN um half-perimeter, so gates with more registers,
# or wider spread ones, are copied. leaf drivers take a drive of one per
# CLOCK_LEAF_LOAD fF of load.
export CLOCK_LEAF_SIZE ?= 24
export CLOCK_LEAF_SPAN ?= 45
export CLOCK_LEAF_LOAD ?= 5
export CLOCK_LEAF_CELL ?= BUFx4_ASAP7_75t_L
export CLOCK_LEAF_SIZES ?= BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_GATE_SIZES ?= ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CLOCK_ENABLE_CELL ?= BUFx4_ASAP7_75t_L
# slew at the slow corner above which a leaf driver is sized up, in ps
export CLOCK_LEAF_SLEW ?= 75
# the tree builder builds only the trunk, from a buffer at each clock port
# to the leaf drivers (CTS_ARGS names no -clk_nets). without sink
# clustering every register of rev2 lay six trunk buffers below its port
# buffer; with it, 20 clock pins lay five below and the spread at SS
# grew by 13 ps.
export CLOCK_ROOT_CELL ?= BUFx16f_ASAP7_75t_L
export CTS_ARGS ?= -repair_clock_nets -no_insertion_delay -buf_list "$(CTS_BUF_LIST)"
# the port flops of rev2's tree arrive within 21 ps of the register mean at
# SS, inside sign-off's 44.45 ps, so the port-flop step, which adds clock
# buffers, stays off (PORT_FLOP_BALANCE)
export PORT_FLOP_BALANCE ?= 0
# the chains follow the tree's leaf nets (SCAN_RESTITCH), which leaves about
# a third of the hold misses, so hold repair after the tree runs
# (POST_CTS_REPAIR), after a bounded setup repair (clock_repair.tcl)
export SCAN_RESTITCH ?= 1
export POST_CTS_REPAIR ?= 1
export CTS_SETUP_REPAIR ?= 1
export CTS_SETUP_ITERATIONS ?= 1000
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS ?= 1

# routing: signals on M2 to M7 (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER above);
# ASAP7 has no antenna rules. The global route stage repairs slew,
# capacitance and hold with its own parasitics (global_route_pre.tcl), and
# setup on the worst GRT_TNS_END_PERCENT of the failing endpoints.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL_DIR)/global_route_pre.tcl
export GRT_REPAIR ?= 1
export GRT_SLEW_MARGIN ?= 10
export GRT_CAP_MARGIN ?= 10
export GRT_TNS_END_PERCENT ?= 10
export GRT_SETUP_ITERATIONS ?= 1000
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL_DIR)/global_route_post.tcl
export GRT_POST_BOUND ?= 20
export GRT_POST_ROUNDS ?= 2
# the worst tenth of the nets by slack keep their routes through the
# overflow iterations, on the layers of least resistance where there is room.
# rev9's initial route needed 11 such iterations, and 54 nets left them 30
# to 120 um longer than their pin box, 19 of them on failing paths (the
# worst: two l2_wr_data port nets, 40 um apart, routed through 81 x 104 um).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
	-critical_nets_percentage 10 -verbose
export ENABLE_RESISTANCE_AWARE = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_TCL_DIR)/final_report.tcl

# ECO round on the routed database (eco.tcl)
# slew and capacitance margins in percent, hold margin in ps
export ECO_SLEW_MARGIN ?= 20
export ECO_CAP_MARGIN ?= 20
# rounds of driver sizing on pins that repair_design leaves over the limit
export ECO_SLEW_ROUNDS ?= 2
# the level above needs 4 to 6 ps of hold inside the block; 15 ps placed
# 830 buffers on rev10, where hold at FF already passed by 2.1 ps
export ECO_HOLD_MARGIN ?= 5
export ECO_TNS_END_PERCENT ?= 100
export ECO_SETUP_PASSES ?= 100
export ECO_SETUP_ITERATIONS ?= 1000
# leaf drivers are sized at SS: sign-off read 74.3 ps at TT on a register
# clock pin of rev9 that sees 99.8 ps at SS, so 75 ps at SS stands for about
# 56 ps at TT, against sign-off's 60
export ECO_CLOCK_SLEW ?= 75
export ECO_HOLD_ROUNDS ?= 16
# leaf drivers of this many registers or more are split instead of sized
export ECO_CLOCK_SPLIT ?= 4
# threshold-voltage swaps: setup margins in ps for registers and output
# ports, and a bound on the passes
export ECO_VT_MARGIN ?= 10
export ECO_VT_PORT_MARGIN ?= 25
export ECO_VT_PASSES ?= 20
# setup sizing leaves alone the cells on nets of more sinks than this
export ECO_KEEP_FANOUT ?= 8
# useful skew by flavour (eco_skew.tcl): the hold a leaf's registers keep,
# in ps, and a bound on the passes
export ECO_SKEW_HOLD ?= 5
export ECO_SKEW_PASSES ?= 4
