# Scan flush test

The scan flush test checks the scan chains of the laid-out `seabed_hz` netlist in
mode `shift`. The mode is set out in the Seabed-HZ specification, section
"Clocking and modes". The test has two parts:

- a structural trace of the netlist, which finds every chain, its length in flops,
  its polarity and its clock;
- a zero-delay gate-level simulation, which shifts a pseudo-random sequence through
  every chain and compares each scan_out bit with the traced expectation.

A self-test cuts one chain link in two copies of the netlist. It shows that the flush
test fails on each copy.

## Targets

The makefile runs from the project root:

    make -f tb/scan/Makefile scan_flush                 # NETLIST, default the final netlist
    make -f tb/scan/Makefile scan_flush_selftest        # must fail on two damaged copies
    make -f tb/scan/Makefile scan_models                # cell models only
    make -f tb/scan/Makefile scan_flush NETLIST=build/flow/results/asap7/seabed_hz/base/3_3_place_gp.v

Variables:

| Variable | Default | Meaning |
|---|---|---|
| `NETLIST` | `build/flow/results/asap7/seabed_hz/base/6_final.v` | netlist under test |
| `ODB` | `NETLIST` with `.odb` for `.v` | database that supplies the netlist when `NETLIST` is missing |
| `SIM` | `verilator` | `verilator` or `icarus` |
| `SIM_TIMEOUT` | 3600 s | limit on each of the build and the run |
| `SELFTEST_CHAIN`, `SELFTEST_DONOR` | 7, 3 | chain that is cut; chain whose net the cut SI takes |

When `NETLIST` is missing, OpenROAD writes the netlist from `ODB` with `read_db` and
`write_verilog` into `build/scan_flush/netlists/`. It uses 2 threads. It writes the
netlist again when the database is newer than the written netlist.

Outputs go to `build/scan_flush/`. Each netlist gets a folder named after the netlist's
stem, for example `3_3_place_gp/`. The folder holds `trace.txt`, `chains.vh`,
`trace.json`, `build.log` and `sim.log`. The console log is `<stem>.log`.

## Files

| File | Role |
|---|---|
| `make_cell_models.py` | writes the ASAP7 cell models and the cell table into `build/scan_flush/models` |
| `write_netlist.tcl` | OpenROAD script: database to Verilog netlist |
| `netlist.py` | reader for the flat OpenROAD netlist; fails on any statement it does not understand |
| `trace_chains.py` | chain tracer and structural checks; writes `chains.vh` for the bench |
| `scan_flush_tb.v` | test bench |
| `flush.sh` | runs the trace, build, run and verdict for one netlist |
| `damage_netlist.py`, `selftest.sh` | self-test |

## Cell models

The kit holds Verilog models for the RVT flavour only. Their flops and clock gates use
UDP tables, which Verilator does not read. The generator therefore builds models of
all L, R and SL cells from the TT Liberty files of the AO, OA, SIMPLE, INVBUF and SEQ
families:

- Yosys `read_liberty` without `-lib` builds the combinational cells, the flops
  (from `ff` groups) and the latches: 576 cells.
- `read_liberty` does not read the `statetable` groups of the ICGx* clock gates. The
  generator writes these 30 models from a template. Before it uses the template, it
  checks each cell's `clock_gating_integrated_cell` (latch_posedge_precontrol), its
  statetable and its `state_function` (CLK & IQ).
- The 30 LEF macros without signal pins (tap, filler and decap cells) get empty
  modules.
- The SRAM macros use the behavioural models in `tb/models`.

The generator stops when any Liberty cell has no model. The tracer stops (exit 2) when
the netlist holds a cell without a model.

## Trace

The tracer starts at each `scan_out[i]` and walks backwards. It passes through buffers
and inverters. At each scan flop it goes from the flop's output to its SI pin. It stops
at the first port.

Cell roles come from Liberty:

- A buffer or inverter is a one-input cell whose function is the input or its
  complement.
- A scan flop is a cell with an `ff` group and SI and SE pins. Its polarity comes from
  `next_state` with SE = 1 and from the output function. Its clock edge comes from
  `clocked_on`.
- SDFHx* flops invert. A chain's polarity is the parity of its flops plus its
  inverters.

The clock of each flop is traced back through buffers, inverters and the CLK pins of
the clock gates to a port.

Checks, each PASS or FAIL in `trace.txt`:

- each chain's trace reaches its own `scan_in[i]`;
- no chain holds more than 900 flops;
- chains 0 to 14 run on `clk` and chain 15 on `pclk`, one clock per chain;
- 15 chains run on `clk` and 1 chain on `pclk`;
- every scan flop is on exactly one chain;
- every scan flop's SE pin and every clock gate's SE pin reaches `scan_en` through
  non-inverting paths.

The delay in cycles equals the length in flops for chains of rising-edge flops. The
tracer computes the delay from the flops' edges and the bench's timing, so
falling-edge flops are also covered.

## Bench

The bench sets scan_en = 1. Both clocks run at 10 ns and are in phase. The cycle has
its rising edge at 0 ns and its falling edge at 5 ns. The bench samples the outputs and
applies new inputs at 7.5 ns.

- Each `scan_in[i]` takes a different bit of a xorshift64 source.
- All functional inputs, the resets included, take new random values every cycle.
- Under Icarus the flops start unknown; under Verilator they start random.

The run has four phases:

| Phase | Clocks | Cycles | Checks |
|---|---|---|---|
| 1 | clk and pclk | 2 x MAX_LENGTH + 16 | flush; the delay search reads this phase |
| 2 | clk only | 32 | the pclk chain holds its output |
| 3 | pclk only | 32 | the clk chains hold their outputs |
| 4 | clk and pclk | MAX_LENGTH + 16 | flushes out any fault from phases 2 and 3 |

The bit check for a chain starts once the chain has shifted as many times as its
traced delay. From then on, every sample must equal the chain's input from that many
shifts earlier, inverted when the traced polarity is inverting. The comparison uses
`!==`, so an unknown bit is a wrong bit.

As a cross-check, the bench also searches phase 1 for the smallest delay and
polarity that reproduce the output. It prints the result as the measured delay.

A chain passes when all of these hold:

- the trace of that chain passes;
- every checked bit matches;
- every held sample is unchanged;
- the number of checked bits is right.

The bench prints one line per chain: length, delay, polarity, trace, matching bits,
held samples, measured delay and PASS or FAIL. The last line is `SCAN FLUSH PASS` or
`SCAN FLUSH FAIL`.

`flush.sh` exits 1 on any of these:

- a FAIL verdict;
- a tracer that cannot run;
- a build or run error;
- a time-out;
- bench output without exactly 16 chain lines and one verdict line.

## Self-test

`selftest.sh` traces the undamaged netlist. It then writes two copies. In each copy
the SI pin of the middle flop of chain 7 moves:

- `tie`: to the constant 1'b0;
- `cross`: to the output net of the middle flop of chain 3.

For each copy, the self-test requires all of the following:

- the flush test exits non-zero;
- the last line is `SCAN FLUSH FAIL`;
- chain 7's line shows FAIL with wrong bits in the shifted sequence, so the simulation
  saw the damage and not only the trace;
- all 15 other chains pass.

If any of these does not hold, the self-test fails (exit 1).

## Results on 3_3_place_gp

Input: database `build/flow/results/asap7/seabed_hz/base/3_3_place_gp.odb` of flow
variant base. It was written at 2026-12-23 22:55 UTC and its SHA-1 starts
e5adf3eed00c0e2c7b22. It holds 102,729 instances, 11,406 scan flops and 163 clock
gates. Writing the netlist with OpenROAD (2 threads) takes 2.9 s.

Flush test, `SIM=verilator` (default): SCAN FLUSH PASS.

- Trace: all 53 checks pass.
- Chains 0 to 14 run on clk. Chains 0, 3, 7 and 11 hold 747 flops and are inverting.
  The other eleven hold 748 flops and are non-inverting.
- Chain 15 runs on pclk, holds 190 flops and is non-inverting.
- Each chain's measured delay equals its traced length and polarity.
- Each clk chain matches all of its checked bits: 1,562 bits on a 747-flop chain and
  1,561 on a 748-flop chain. The pclk chain matches 2,119 of 2,119.
- Every chain holds 32 of 32 samples while its clock stands.
- Run length: 2,308 cycles.

These lengths agree with the scan stitch's log of the same flow run.

Run times on this database (wall clock, one machine, with an 8-thread place-and-route
flow running alongside):

| Simulator | Trace | Build | Run | Whole target |
|---|---|---|---|---|
| Verilator 5.046 (4 build jobs, 1-thread model, C++ -O1) | 12.9 s | 167.4 s | 0.1 s | 3 min 0 s |
| Icarus 13.0 | 14 s | 26 s | 746 s | 13 min 7 s |

Verilator finishes the whole target about 4 times sooner, so it is the default.
Icarus gives the same per-chain results. It also checks for unknown values, which
Verilator's two-state model does not.

Self-test on the same database (Verilator): pass, 6 min 24 s.

- `tie`: chain 7 is cut at flop 374 of 747 and traces as 374 flops, broken at
  1'b0. 934 of 1,935 bits match; the first wrong bit is at shift 379. The 15 other
  chains pass.
- `cross`: chain 7 traces as 748 flops and reaches `scan_in[3]`. 771 of 1,561 bits
  match; the first wrong bit is at shift 748. The 15 other chains pass.

## Limits

- The simulation has zero delay. It checks connectivity and function, not shift
  timing or hold. Static timing in mode `shift` covers those.
- The tracer and the bench read the same netlist. The bench confirms the trace by
  simulation, but a netlist the flow wrote wrongly is judged as written.
- The bench fixes the clock of each chain by index: chains 0 to 14 on clk and chain
  15 on pclk.
- The final netlist (6_final) is not run yet.
