#!/usr/bin/env python3
"""Traces the scan chains of the seabed_hz netlist, for the scan flush test.

Each chain is traced backwards from scan_out[i]: through buffers and
inverters, and from each scan flop's output to its SI pin, until the trace
reaches a port. The trace of chain i is complete when it reaches scan_in[i].
Cell behaviour comes from the Liberty views (cells.json of the cell-model
generator): a buffer or inverter is a one-input cell whose function is the
input or its complement; a scan flop is a cell with an ff group and an SI
pin, and its shift polarity and clock edge come from its next_state and
clocked_on.

Writes into the output folder:
  trace.txt   the report: one line per chain and the structural checks
  chains.vh   the chain figures for the test bench (generated Verilog)
  trace.json  each chain's flops in shift order, for the self-test's damage

Structural checks, each PASS or FAIL in trace.txt:
  - every chain's trace reaches its own scan_in port
  - no chain holds more than MAX_FLOPS flops
  - chains 0 to 14 are clocked from clk, chain 15 from pclk, one clock a chain
  - every scan flop is on exactly one chain
  - every scan flop's SE pin and every clock gate's SE pin is on scan_en
Exit code 0 when the report is written (whatever the checks say), 2 when
the netlist or the cell table cannot be read or holds a cell without a model.
"""

import argparse
import json
import os
import re
import sys

import netlist as netlist_reader

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from report_paths import from_root  # noqa: E402

GENERATOR = "tb/scan/trace_chains.py"
CHAINS = 16
CLK_CHAINS = 15          # chains 0 to 14 on clk, chain 15 on pclk
MAX_FLOPS = 900
CONSTANTS = ("1'b0", "1'b1")


def stop(message):
    print("trace_chains: error: " + message, file=sys.stderr)
    sys.exit(2)


# Liberty Boolean expressions: ! and ' for NOT, * & and juxtaposition for
# AND, + | for OR, ^ for XOR, 0 and 1.
EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def evaluate(expression, values):
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError("cannot read %r" % expression)
        position = match.end()
        tokens.append(match.group("name") or match.group("const") or match.group("op"))
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced parentheses in %r" % expression)
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and token not in "*&+|^)'":
            if token not in values:
                raise ValueError("%s has no value in %r" % (token, expression))
            value = values[token]
        else:
            raise ValueError("unexpected %r in %r" % (token, expression))
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or peek() not in "+|^)"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError("text left over in %r" % expression)
    return result


class CellTable:
    """Roles of the cells: buffer, inverter, scan flop, clock gate, other."""

    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)["cells"]
        self.roles = {}

    def direction(self, cell, pin):
        record = self.cells[cell]["pins"].get(pin)
        return record["direction"] if record else None

    def role(self, cell):
        if cell not in self.roles:
            self.roles[cell] = self._role(cell)
        return self.roles[cell]

    def _role(self, cell):
        record = self.cells[cell]
        pins = record["pins"]
        inputs = [pin for pin, value in pins.items() if value["direction"] == "input"]
        outputs = [pin for pin, value in pins.items() if value["direction"] == "output"]
        if record["clock_gate"]:
            return {"kind": "clock_gate"}
        ff = record.get("ff")
        if ff and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
            return self._scan_flop(cell, ff, inputs, outputs[0])
        if record["kind"] == "cell" and len(inputs) == 1 and len(outputs) == 1 and not ff:
            function = pins[outputs[0]]["function"]
            if function:
                low = evaluate(function, {inputs[0]: False})
                high = evaluate(function, {inputs[0]: True})
                if not low and high:
                    return {"kind": "buffer", "input": inputs[0], "output": outputs[0]}
                if low and not high:
                    return {"kind": "inverter", "input": inputs[0], "output": outputs[0]}
        return {"kind": "other"}

    def _scan_flop(self, cell, ff, inputs, output):
        """Shift polarity and clock edge of a scan flop, from its ff group."""
        state, state_inverse = ff["variables"]
        function = self.cells[cell]["pins"][output]["function"].replace(" ", "")
        if function == state:
            output_inverts = False
        elif function in (state_inverse, "!" + state, state + "'"):
            output_inverts = True
        else:
            return {"kind": "other"}
        if ff.get("clear") or ff.get("preset"):
            return {"kind": "other"}
        clocks = [pin for pin in inputs if pin not in ("D", "SE", "SI")]
        if len(clocks) != 1:
            return {"kind": "other"}
        clock = clocks[0]
        edges = {clock: "rising", "!" + clock: "falling", clock + "'": "falling"}
        edge = edges.get(ff["clocked_on"].replace(" ", "").strip("()"))
        if edge is None:
            return {"kind": "other"}
        # with SE = 1 the next state must follow SI alone, for every D
        follows = set()
        for data in (False, True):
            for shift_in in (False, True):
                values = {"D": data, "SE": True, "SI": shift_in}
                follows.add((shift_in, evaluate(ff["next_state"], values)))
        if follows == {(False, False), (True, True)}:
            state_inverts = False
        elif follows == {(False, True), (True, False)}:
            state_inverts = True
        else:
            return {"kind": "other"}
        return {"kind": "scan_flop", "output": output, "clock": clock, "edge": edge,
                "inverts": state_inverts != output_inverts}


class Design:
    def __init__(self, parsed, cells):
        self.parsed = parsed
        self.cells = cells
        self.alias = {}
        for left, right in parsed.assigns:
            self._join(left, right)
        self.drivers = {}     # net -> list of drivers: ("port", name) | ("pin", inst, pin) | ("constant", value)
        self.loads = {}       # net -> list of (inst, pin)
        unknown = {}
        for inst in parsed.instances.values():
            if inst.cell not in cells.cells:
                unknown[inst.cell] = unknown.get(inst.cell, 0) + 1
                continue
            for pin, nets in inst.pins.items():
                direction = cells.direction(inst.cell, pin)
                if direction is None:
                    stop("instance %s: cell %s has no pin %s" % (inst.name, inst.cell, pin))
                for net in nets:
                    if net is None:
                        continue
                    net = self.net(net)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(("pin", inst.name, pin))
                    else:
                        self.loads.setdefault(net, []).append((inst.name, pin))
        if unknown:
            stop("cells without a model: " + ", ".join(
                "%s (%d)" % (cell, count) for cell, count in sorted(unknown.items())))
        for port, direction in parsed.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.net(port), []).append(("port", port))
        for constant in CONSTANTS:
            self.drivers.setdefault(self.net(constant), []).append(("constant", constant))

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, left, right):
        left_root = self._find(left)
        right_root = self._find(right)
        if left_root != right_root:
            # a constant stays the representative, so a tied net reads as one
            if left_root in CONSTANTS:
                left_root, right_root = right_root, left_root
            self.alias[left_root] = right_root

    def net(self, name):
        return self._find(name)

    def driver(self, net):
        """The one driver of a net, or a description of why there is none."""
        drivers = self.drivers.get(self.net(net), [])
        if not drivers:
            return None, "undriven net %s" % net
        if len(drivers) > 1:
            return None, "net %s has %d drivers" % (net, len(drivers))
        return drivers[0], None

    def instance(self, name):
        return self.parsed.instances[name]

    def pin_net(self, inst_name, pin):
        nets = self.instance(inst_name).pins.get(pin)
        if not nets or nets[0] is None:
            return None
        return self.net(nets[0])

    def source_port(self, net, through_clock_gates=False, limit=64):
        """Port reached backwards through buffers and inverters (and clock gates
        when asked): (port, inversions, reason). Port is None when another cell,
        a constant or nothing drives the path."""
        inversions = 0
        for _ in range(limit):
            driver, reason = self.driver(net)
            if driver is None:
                return None, inversions, reason
            if driver[0] == "port":
                return driver[1], inversions, None
            if driver[0] == "constant":
                return None, inversions, "tied to " + driver[1]
            _, inst_name, pin = driver
            cell = self.instance(inst_name).cell
            role = self.cells.role(cell)
            if role["kind"] in ("buffer", "inverter"):
                if role["kind"] == "inverter":
                    inversions += 1
                net = self.pin_net(inst_name, role["input"])
            elif role["kind"] == "clock_gate" and through_clock_gates:
                net = self.pin_net(inst_name, "CLK")
            else:
                return None, inversions, "driven by %s (%s) pin %s" % (inst_name, cell, pin)
            if net is None:
                return None, inversions, "open input on %s" % inst_name
        return None, inversions, "no port within %d cells" % limit


def trace_chain(design, index):
    """Chain index traced from scan_out to its source, in shift order."""
    out_port = "scan_out[%d]" % index
    if out_port not in design.parsed.ports:
        stop("netlist has no port " + out_port)
    net = design.net(out_port)
    elements = []      # scan flops and inverters, from scan_out backwards
    inversions = 0
    flops = []
    seen = set()
    result = {"index": index, "complete": False, "source": None, "reason": None}
    while True:
        driver, reason = design.driver(net)
        if driver is None:
            result["reason"] = reason
            break
        if driver[0] == "port":
            result["source"] = driver[1]
            if driver[1] == "scan_in[%d]" % index:
                result["complete"] = True
            else:
                result["reason"] = "reaches port %s" % driver[1]
            break
        if driver[0] == "constant":
            result["reason"] = "SI path tied to %s" % driver[1]
            break
        _, inst_name, pin = driver
        if inst_name in seen:
            result["reason"] = "loop through %s" % inst_name
            break
        seen.add(inst_name)
        cell = design.instance(inst_name).cell
        role = design.cells.role(cell)
        if role["kind"] in ("buffer", "inverter"):
            if role["kind"] == "inverter":
                inversions += 1
            net = design.pin_net(inst_name, role["input"])
        elif role["kind"] == "scan_flop" and pin == role["output"]:
            if role["inverts"]:
                inversions += 1
            flops.append(inst_name)
            net = design.pin_net(inst_name, "SI")
        else:
            result["reason"] = "driven by %s (%s) pin %s" % (inst_name, cell, pin)
            break
        if net is None:
            result["reason"] = "open input on %s" % inst_name
            break
    flops.reverse()
    result["flops"] = flops
    result["inverting"] = inversions % 2 == 1
    return result


def shift_delay(design, flops):
    """Cycles from scan_in to scan_out in the test bench's timing: inputs are
    applied and outputs sampled while the clocks are low, at 7.5 ns into the
    10 ns cycle; rising edges fall at 10 ns steps, falling edges at 5 ns
    after them. Rising-edge flops give one cycle each."""
    time = 7.5
    for name in flops:
        role = design.cells.role(design.instance(name).cell)
        offset = 0.0 if role["edge"] == "rising" else 5.0
        # next capture edge after the data arrived
        edge = (int((time - offset) // 10) + 1) * 10 + offset
        time = edge
    sample = (int((time - 7.5) // 10) + (0 if (time - 7.5) % 10 == 0 else 1)) * 10 + 7.5
    return int(round((sample - 7.5) / 10))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cells.json of the cell-model generator")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.cells):
        if not os.path.isfile(path):
            stop("no file " + path)
    os.makedirs(args.out, exist_ok=True)
    cells = CellTable(args.cells)
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        parsed = netlist_reader.parse(text)
    except netlist_reader.NetlistError as error:
        stop("%s: %s" % (args.netlist, error))
    if parsed.module != "seabed_hz":
        stop("netlist module is %s, not seabed_hz" % parsed.module)
    design = Design(parsed, cells)

    for port in ["scan_en", "clk", "pclk"] + ["scan_in[%d]" % i for i in range(CHAINS)]:
        if parsed.ports.get(port) != "input":
            stop("netlist has no input port " + port)

    scan_flops = sorted(name for name, inst in parsed.instances.items()
                        if cells.role(inst.cell)["kind"] == "scan_flop")
    clock_gates = sorted(name for name, inst in parsed.instances.items()
                         if cells.role(inst.cell)["kind"] == "clock_gate")
    if not scan_flops:
        stop("netlist has no scan flops")

    chains = [trace_chain(design, index) for index in range(CHAINS)]

    # clock of each flop on a chain
    for chain in chains:
        roots = {}
        for name in chain["flops"]:
            clock_pin = cells.role(design.instance(name).cell)["clock"]
            net = design.pin_net(name, clock_pin)
            port, inversions, reason = (None, 0, "open clock pin") if net is None else \
                design.source_port(net, through_clock_gates=True)
            root = port if port else "none"
            roots[root] = roots.get(root, 0) + 1
        chain["clocks"] = roots
        expected = "clk" if chain["index"] < CLK_CHAINS else "pclk"
        if not roots:
            chain["clock"] = "none"
        elif len(roots) == 1:
            chain["clock"] = next(iter(roots))
        else:
            chain["clock"] = "mixed"
        chain["expected_clock"] = expected
        chain["length"] = len(chain["flops"])
        chain["delay"] = shift_delay(design, chain["flops"])
        edges = {cells.role(design.instance(name).cell)["edge"] for name in chain["flops"]}
        chain["edges"] = sorted(edges)

    items = []   # (name, passed, detail)

    def item(name, passed, detail):
        items.append((name, passed, detail))

    for chain in chains:
        index = chain["index"]
        detail = "reaches %s" % chain["source"] if chain["complete"] else chain["reason"]
        item("chain %d trace" % index, chain["complete"], detail)
        item("chain %d length" % index, 0 < chain["length"] <= MAX_FLOPS,
             "%d flops, limit %d" % (chain["length"], MAX_FLOPS))
        clock_detail = ", ".join("%s %d" % (root, count) for root, count in sorted(chain["clocks"].items()))
        item("chain %d clock" % index, chain["clock"] == chain["expected_clock"],
             "flops on %s; expected %s" % (clock_detail or "none", chain["expected_clock"]))
    on_clk = sum(1 for chain in chains if chain["clock"] == "clk")
    on_pclk = sum(1 for chain in chains if chain["clock"] == "pclk")
    item("chains by clock", on_clk == CLK_CHAINS and on_pclk == CHAINS - CLK_CHAINS,
         "%d chains on clk, %d on pclk; expected %d and %d"
         % (on_clk, on_pclk, CLK_CHAINS, CHAINS - CLK_CHAINS))

    membership = {}
    for chain in chains:
        for name in chain["flops"]:
            membership.setdefault(name, []).append(chain["index"])
    off_chain = [name for name in scan_flops if name not in membership]
    shared = [name for name, owners in membership.items() if len(owners) > 1]
    item("scan flops on a chain", not off_chain,
         "%d of %d scan flops on no chain%s" % (len(off_chain), len(scan_flops),
                                                 (", first " + off_chain[0]) if off_chain else ""))
    item("scan flops on one chain", not shared,
         "%d scan flops on two or more chains%s" % (len(shared), (", first " + shared[0]) if shared else ""))

    def enable_faults(names):
        faults = []
        for name in names:
            net = design.pin_net(name, "SE")
            port, inversions, reason = (None, 0, "open") if net is None else design.source_port(net)
            if port != "scan_en" or inversions % 2:
                faults.append("%s (%s)" % (name, reason or ("from %s, %d inversions" % (port, inversions))))
        return faults

    flop_faults = enable_faults(scan_flops)
    gate_faults = enable_faults(clock_gates)
    item("scan flop SE on scan_en", not flop_faults,
         "%d of %d scan flops not on scan_en%s" % (len(flop_faults), len(scan_flops),
                                                  (", first " + flop_faults[0]) if flop_faults else ""))
    item("clock gate SE on scan_en", not gate_faults,
         "%d of %d clock gates not on scan_en%s" % (len(gate_faults), len(clock_gates),
                                                   (", first " + gate_faults[0]) if gate_faults else ""))

    failures = [entry for entry in items if not entry[1]]
    chain_ok = []
    for chain in chains:
        prefix = "chain %d " % chain["index"]
        chain_ok.append(all(passed for name, passed, _ in items if name.startswith(prefix)))
    global_failures = sum(1 for name, passed, _ in items if not passed and not name.startswith("chain "))

    # report
    lines = ["scan chain trace (generated by %s)" % GENERATOR,
             "netlist: %s" % from_root(args.netlist),
             "instances: %d; scan flops: %d; clock gates: %d"
             % (len(parsed.instances), len(scan_flops), len(clock_gates)),
             ""]
    for chain in chains:
        lines.append("chain %2d: %-4s length %4d flops, delay %4d cycles, polarity %s, edges %s, trace %s"
                     % (chain["index"], chain["clock"], chain["length"], chain["delay"],
                        "inverting" if chain["inverting"] else "non-inverting",
                        "+".join(chain["edges"]) or "none",
                        "complete" if chain["complete"] else "broken: " + chain["reason"]))
    lines.append("")
    for name, passed, detail in items:
        lines.append("%-4s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    lines.append("")
    lines.append("trace: %s (%d of %d checks failed)" % ("pass" if not failures else "FAIL",
                                                      len(failures), len(items)))
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "trace.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)

    # figures for the test bench
    max_delay = max(chain["delay"] for chain in chains)
    # the bench's flush length is set by the longest chain, in flops or cycles
    max_length = max(max(chain["length"], chain["delay"]) for chain in chains)
    vh = ["// generated by %s from %s" % (GENERATOR, from_root(args.netlist)),
          "// chain figures of the traced netlist; included by scan_flush_tb.v",
          "localparam integer CHAINS = %d;" % CHAINS,
          "localparam integer CLK_CHAINS = %d;" % CLK_CHAINS,
          "localparam integer MAX_FLOPS = %d;" % MAX_FLOPS,
          "localparam integer MAX_DELAY = %d;" % max_delay,
          "localparam integer MAX_LENGTH = %d;" % max_length,
          "localparam integer TRACE_GLOBAL_FAILURES = %d;" % global_failures,
          ""]
    functions = [
        ("chain_length", lambda chain, ok: chain["length"]),
        ("chain_delay", lambda chain, ok: chain["delay"]),
        ("chain_inverting", lambda chain, ok: int(chain["inverting"])),
        ("chain_clock", lambda chain, ok: {"clk": 1, "pclk": 2}.get(chain["clock"], 0)),
        ("chain_trace_ok", lambda chain, ok: int(ok)),
    ]
    for function, value in functions:
        vh.append("function integer %s;" % function)
        vh.append("  input integer chain;")
        vh.append("  case (chain)")
        for chain, ok in zip(chains, chain_ok):
            vh.append("    %d: %s = %d;" % (chain["index"], function, value(chain, ok)))
        vh.append("    default: %s = -1;" % function)
        vh.append("  endcase")
        vh.append("endfunction")
        vh.append("")
    with open(os.path.join(args.out, "chains.vh"), "w") as handle:
        handle.write("\n".join(vh))

    with open(os.path.join(args.out, "trace.json"), "w") as handle:
        json.dump({"generator": GENERATOR, "netlist": from_root(args.netlist),
                   "chains": [{key: chain[key] for key in
                               ("index", "complete", "reason", "source", "clock", "length",
                                "delay", "inverting", "flops")} for chain in chains]},
                  handle, indent=1)


if __name__ == "__main__":
    main()
