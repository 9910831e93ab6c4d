#!/usr/bin/env python3
"""Functional patch of the hierarchical-Z disable, from netlists.

usage: patch.py RELEASED.v RESYNTHESIZED.v PATCH.tcl REPORT.txt

RELEASED.v is the flat netlist of the start database, RESYNTHESIZED.v the
hierarchical synthesis of the patched RTL. The patch copies the next-state
cones of the new and changed registers from the resynthesized netlist into
the released one, moves the test logic of the summary unit onto its new
registers, links the new registers into the scan chains and lists the gates
that the old cones leave dead. PATCH.tcl holds the edits as Tcl lists, which
eco/hz_disable.tcl applies to the database.
"""

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/tb/scan")
import netlist  # noqa: E402

# registers whose next state the change alters; new registers are found by
# name
CHANGED = [r"u_apb/apb_prdata\[(0|1|4)\]"]

# the verdict leaves hz_sum on these nets; with the disable set in H2 it is
# full test (2), so bit 1 is set and bit 0 cleared after the old logic
VERDICT = {
    "enq_verdict[1]": ("OR2x2_ASAP7_75t_SL", "set"),
    "enq_verdict[0]": ("AND2x2_ASAP7_75t_SL", "clear"),
}
VERDICT_DISABLE = "u_sum/h2_hz_disable"
INVERTER = "INVx1_ASAP7_75t_R"

# the test logic of hz_sum reads these registers' copies for the test; the
# old registers keep the merge queue's loads
MOVED = {
    "u_sum/h2_func": "u_sum/h2_test_func",
    "u_sum/h2_cov": "u_sum/h2_test_cov",
}
QUEUE = "u_mq/"

# each new register follows this register in its scan chain and shares its
# clock leaf and scan enable
ANCHOR = {
    "u_apb/reg_hz_disable": "u_apb/reg_wen",
    "u_apb/cfg_hz_disable": "u_apb/cfg_wen",
    "u_in/in_hz_disable": "u_in/in_wen",
    "u_sum/h2_test_func": "u_sum/h2_func",
    "u_sum/h2_test_cov": "u_sum/h2_cov",
    "u_sum/h2_hz_disable": "u_sum/h2_wen",
}

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PREFIX = "eco_hzd_"


class PatchError(Exception):
    pass


def plain(name):
    if name is None:
        return None
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """u_sum/h2_func[0]$_DFFE_PP_ -> u_sum/h2_func[0]"""
    return instance.split("$", 1)[0]


def register_base(instance):
    return re.sub(r"\[\d+\]$", "", register_name(instance))


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_output(cell, pin):
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


class Flat:
    """Cells and nets of a flat netlist, names without escapes."""

    def __init__(self):
        self.cells = {}                             # name -> (cell, {pin: net})
        self.driver = {}                            # net -> (instance, pin)
        self.loads = collections.defaultdict(list)  # net -> [(instance, pin)]
        self.ports = set()

    def add(self, name, cell, pins):
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if is_output(cell, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def read_released(path):
    parsed = netlist.parse(open(path).read())
    flat = Flat()
    for instance in parsed.instances.values():
        pins = {}
        for pin, nets in instance.pins.items():
            if nets and len(nets) == 1:
                pins[pin] = plain(nets[0])
            elif nets:
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = plain(net)
        flat.add(plain(instance.name), instance.cell, pins)
    flat.ports = {plain(port) for port in parsed.ports}
    # scan outputs are assigned from the chain ends
    for left, right in parsed.assigns:
        flat.loads[plain(right)].append(("assign", plain(left)))
    return flat


# the resynthesized netlist: Yosys writes one module per unit

class BitParser(netlist.Parser):
    """Connections as lists of bits: part-selects and wide constants too."""

    def net(self):
        token = self.peek()
        if token[0] == "constant":
            self.index += 1
            match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", token[1].lower())
            if not match:
                self.error("constant %r not understood" % token[1])
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            if "x" in digits or "z" in digits:
                self.error("constant %r is not 0 or 1" % token[1])
            value = int(digits, 2 if base == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = plain(self.identifier())
        if self.peek()[1] != "[":
            return [("whole", name)]
        self.take("[")
        msb = int(self.take(kind="number")[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take(kind="number")[1])
        self.take("]")
        if msb == lsb:
            return ["%s[%d]" % (name, msb)]
        return bits(name, (msb, lsb))

    def expression(self):
        if self.peek()[1] == ")":
            return [None]
        if self.peek()[1] == "{":
            self.take("{")
            nets = self.net()
            while self.peek()[1] == ",":
                self.take(",")
                nets = nets + self.net()
            self.take("}")
            return nets
        return self.net()

class Module:
    def __init__(self, name):
        self.name = name
        self.order = []        # port names in header order
        self.direction = {}    # port name -> input | output
        self.ranges = {}       # wire name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [nets]})
        self.assigns = []


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb - step, -step)]


def read_resynthesized(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"\b1'h([01])\b", r"1'b\1", text)
    modules = {}
    for body in re.findall(r"^module .*?^endmodule", text, flags=re.S | re.M):
        parser = BitParser(body)
        parser.take("module")
        module = Module(plain(parser.identifier()))
        parser.take("(")
        while parser.peek()[1] != ")":
            module.order.append(plain(parser.identifier()))
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        while True:
            word = parser.peek()[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                parser.take()
                width = parser.range_()
                names = [plain(parser.identifier())]
                while parser.peek()[1] == ",":
                    parser.take(",")
                    names.append(plain(parser.identifier()))
                parser.take(";")
                for name in names:
                    module.ranges[name] = width
                    if word != "wire":
                        module.direction[name] = word
                continue
            if word == "assign":
                parser.take()
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                module.assigns.append((left, right))
                continue
            cell = parser.identifier()
            name = plain(parser.identifier())
            parser.take("(")
            pins = {}
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.identifier()
                parser.take("(")
                pins[pin] = parser.expression()
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            module.instances.append((plain(cell), name, pins))
        modules[module.name] = module
    return modules


def expand(module, nets):
    """Connection nets of a module, whole buses spread to their bits."""
    result = []
    for net in nets:
        if isinstance(net, tuple):
            result.extend(bits(net[1], module.ranges.get(net[1])))
        else:
            result.append(net)
    return result


def flatten(modules, top):
    flat = Flat()

    def walk(module, prefix, outside):
        def net_name(local):
            if local is None or local in ("1'b0", "1'b1"):
                return local
            if local in outside:
                return outside[local]
            return prefix + local

        aliases = {}
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                aliases[target] = source
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = {}
                for port in child.order:
                    if port not in pins:
                        continue
                    outer = expand(module, pins[port])
                    inner_bits = bits(port, child.ranges.get(port))
                    if len(outer) != len(inner_bits):
                        raise PatchError("%s%s.%s: %d bits against %d" %
                                         (prefix, name, port, len(outer), len(inner_bits)))
                    for inner_bit, outer_bit in zip(inner_bits, outer):
                        inner[inner_bit] = net_name(aliases.get(outer_bit, outer_bit))
                walk(child, prefix + name + "/", inner)
                continue
            connections = {}
            for pin, nets in pins.items():
                nets = expand(module, nets)
                if len(nets) == 1:
                    connections[pin] = net_name(aliases.get(nets[0], nets[0]))
                    continue
                for index, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - index)] = net_name(aliases.get(net, net))
            flat.add(prefix + name, cell, connections)

    top_module = modules[top]
    flat.ports = {bit for port in top_module.order for bit in bits(port, top_module.ranges.get(port))}
    walk(top_module, "", {})
    return flat


class Patch:
    def __init__(self, released, new):
        self.released = released
        self.new = new
        self.cells = []          # (name, master)
        self.nets = []           # names
        self.connect = []        # (instance, pin, net)
        self.disconnect = []     # (instance, pin)
        self.copied = {}         # resynthesized net -> released net
        self.boundaries = {}     # resynthesized net -> released net, kind
        self.count = 0
        self.new_flops = {}      # resynthesized flop -> released name
        self.masters = collections.Counter()
        self.register_map = {}   # resynthesized register -> released one
        self.unmatched = set()
        self.near = []           # (new cell, cell whose place it takes first)

    def fresh(self, module):
        self.count += 1
        return "%s%s%d" % (module, PREFIX, self.count)

    def add_net(self, name):
        if name in self.released.driver or name in self.released.loads or name in self.nets:
            raise PatchError("net %s exists" % name)
        self.nets.append(name)
        return name

    def add_cell(self, name, master):
        if name in self.released.cells:
            raise PatchError("cell %s exists" % name)
        self.cells.append((name, master))
        self.masters[master] += 1

    def boundary(self, net):
        """The released net that stands for a resynthesized one, or None."""
        if net in ("1'b0", "1'b1"):
            raise PatchError("constant %s in a copied cone" % net)
        driver = self.new.driver.get(net)
        if driver is None:
            if net in self.new.ports and net in self.released.ports:
                # past the port's input and hold buffers, as the start's own
                # logic reads it
                released_net = net
                while True:
                    loads = self.released.loads.get(released_net, [])
                    if len(loads) != 1 or not self.released.cells.get(loads[0][0], ("",))[0].startswith("BUF"):
                        break
                    released_net = self.released.cells[loads[0][0]][1]["Y"]
                self.boundaries[net] = (released_net, "port")
                return released_net
            raise PatchError("resynthesized net %s has no driver" % net)
        instance, pin = driver
        cell = self.new.cells[instance][0]
        if is_flop(cell) or cell.startswith("fakeram"):
            if instance in self.new_flops:
                return None
            if instance in self.unmatched:
                raise PatchError("a copied cone reads %s, which has no namesake" % instance)
            instance = self.register_map.get(instance, instance)
            if instance not in self.released.cells:
                raise PatchError("register %s is not in the released netlist" % instance)
            released_net = self.released.cells[instance][1].get(pin)
            if released_net is None:
                raise PatchError("%s.%s is open in the released netlist" % (instance, pin))
            self.boundaries[net] = (released_net, "register")
            return released_net
        # a named net of an unchanged unit, or a unit's port
        if not re.search(r"(^|/)_\d+_$", net) and net in self.released.driver:
            # an output port's net: ahead of its output buffers
            released_net = net
            while released_net in self.released.ports:
                instance, pin = self.released.driver[released_net]
                cell, pins = self.released.cells[instance]
                if not cell.startswith("BUF"):
                    break
                released_net = pins["A"]
            self.boundaries[net] = (released_net, "named")
            return released_net
        return None

    def copy(self, net):
        """The released net carrying a resynthesized net, copying its cone."""
        if net in self.copied:
            return self.copied[net]
        found = self.boundary(net)
        if found is not None:
            self.copied[net] = found
            return found
        instance, pin = self.new.driver[net]
        cell, pins = self.new.cells[instance]
        module = instance.rsplit("/", 1)[0] + "/" if "/" in instance else ""
        if instance in self.new_flops:
            name = self.new_flops[instance]
        else:
            name = self.fresh(module)
            self.add_cell(name, cell)
        if "/" not in net and net not in self.released.driver:
            released_net = self.add_net(net)
        else:
            released_net = self.add_net(self.fresh(module) + "_net")
        self.copied[net] = released_net
        self.connect.append((name, pin, released_net))
        if instance in self.new_flops:
            return released_net
        for input_pin, input_net in sorted(pins.items()):
            if is_output(cell, input_pin) or input_net is None:
                continue
            self.connect.append((name, input_pin, self.copy(input_net)))
        return released_net


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    released_path, new_path, tcl_path, report_path = sys.argv[1:]
    released = read_released(released_path)
    new = flatten(read_resynthesized(new_path), "seabed_hz")
    patch = Patch(released, new)
    report = []

    # registers, matched by name without the flop type that Yosys appends
    released_registers = {register_name(name): name for name, (cell, pins) in released.cells.items()
                          if is_flop(cell)}
    new_registers = {register_name(name): name for name, (cell, pins) in new.cells.items()
                     if is_flop(cell)}
    patch.register_map = {new_registers[key]: released_registers[key]
                          for key in new_registers if key in released_registers}
    unmatched = sorted(new_registers[key] for key in new_registers if key not in released_registers)
    new_flops = [name for name in unmatched if register_base(name) in ANCHOR]
    renamed = [name for name in unmatched if register_base(name) not in ANCHOR]
    merged = sorted(released_registers[key] for key in released_registers if key not in new_registers)
    changed = sorted(name for key, name in released_registers.items()
                     if any(re.fullmatch(pattern, key) for pattern in CHANGED))
    report.append("new registers: %d" % len(new_flops))
    report.extend("  " + name for name in new_flops)
    report.append("changed registers: %d" % len(changed))
    report.extend("  " + name for name in changed)
    report.append("released registers without a namesake in the resynthesis, kept as they are: %d" % len(merged))
    report.extend("  " + name for name in merged)
    report.append("resynthesized registers without a namesake, not added: %d" % len(renamed))
    report.extend("  " + name for name in renamed)
    patch.unmatched = set(renamed)

    # new registers: scan flops beside their anchors
    anchor_rows = []
    for name in new_flops:
        base = register_base(name)
        if base not in ANCHOR:
            raise PatchError("new register %s has no anchor" % name)
        suffix = register_name(name)[len(base):]
        anchors = [other for other in released.cells
                   if register_name(other) == ANCHOR[base] + suffix]
        if len(anchors) != 1:
            raise PatchError("anchor of %s: %s" % (name, anchors or "none"))
        anchor_cell, anchor_pins = released.cells[anchors[0]]
        anchor_rows.append((name, anchors[0]))
        patch.new_flops[name] = name
        patch.add_cell(name, anchor_cell)
        patch.connect.append((name, "CLK", anchor_pins["CLK"]))
        patch.connect.append((name, "SE", anchor_pins["SE"]))

    # next-state cones
    resynthesized = {released_name: new_name for new_name, released_name in patch.register_map.items()}
    for name in new_flops + changed:
        d_net = new.cells[resynthesized.get(name, name)][1].get("D")
        if d_net is None:
            raise PatchError("%s has no D in the resynthesized netlist" % name)
        if name in released.cells:
            patch.disconnect.append((name, "D"))
        patch.connect.append((name, "D", patch.copy(d_net)))
    for name in new_flops:
        qn = [net for net, released_net in patch.copied.items()
              if new.driver.get(net) == (name, "QN")]
        if not qn:
            patch.copied[new.cells[name][1]["QN"]] = patch.add_net(patch.fresh(name.rsplit("/", 1)[0] + "/") + "_net")
            patch.connect.append((name, "QN", patch.copied[new.cells[name][1]["QN"]]))

    def new_qn(name):
        return patch.copied[new.cells[name][1]["QN"]]

    # test logic onto the new registers
    moved = 0
    for old_base, new_base in MOVED.items():
        for old in sorted(n for n in released.cells if register_base(n) == old_base):
            suffix = register_name(old)[len(old_base):]
            matches = [n for n in new_flops if register_name(n) == new_base + suffix]
            if len(matches) != 1:
                raise PatchError("no new register for %s" % old)
            target = matches[0]
            old_qn = released.cells[old][1]["QN"]
            true_net = None
            for load, pin in released.loads[old_qn]:
                load_cell, load_pins = released.cells[load]
                if pin == "SI":
                    continue
                output = load_pins.get("Y")
                if load_cell.startswith("INV") and output and "/" not in output:
                    true_net = output
                    continue
                patch.disconnect.append((load, pin))
                patch.connect.append((load, pin, new_qn(target)))
                moved += 1
            if true_net is None:
                raise PatchError("no unit output inverter on %s" % old_qn)
            inverter = None
            for load, pin in released.loads[true_net]:
                if load.startswith(QUEUE):
                    continue
                if inverter is None:
                    module = target.rsplit("/", 1)[0] + "/"
                    inverter = patch.fresh(module)
                    inverter_net = patch.add_net(inverter + "_net")
                    patch.add_cell(inverter, released.cells[released.driver[true_net][0]][0])
                    patch.connect.append((inverter, "A", new_qn(target)))
                    patch.connect.append((inverter, "Y", inverter_net))
                patch.disconnect.append((load, pin))
                patch.connect.append((load, pin, inverter_net))
                moved += 1
    report.append("test logic pins moved to new registers: %d" % moved)

    # the verdict forced after the old logic
    disable = [name for name in new_flops if register_name(name) == VERDICT_DISABLE]
    if len(disable) != 1:
        raise PatchError("no new register %s" % VERDICT_DISABLE)
    disable_low = new_qn(disable[0])
    disable_high = None
    for net, (master, action) in sorted(VERDICT.items()):
        if net not in released.driver:
            raise PatchError("no driver of %s" % net)
        driver, pin = released.driver[net]
        module = "u_sum/"
        raw = patch.add_net(patch.fresh(module) + "_net")
        patch.disconnect.append((driver, pin))
        patch.connect.append((driver, pin, raw))
        gate = patch.fresh(module)
        patch.add_cell(gate, master)
        patch.near.append((gate, driver))
        patch.connect.append((gate, "A", raw))
        patch.connect.append((gate, "Y", net))
        if action == "clear":
            patch.connect.append((gate, "B", disable_low))
            continue
        if disable_high is None:
            inverter = patch.fresh(module)
            disable_high = patch.add_net(inverter + "_net")
            patch.add_cell(inverter, INVERTER)
            patch.connect.append((inverter, "A", disable_low))
            patch.connect.append((inverter, "Y", disable_high))
        patch.connect.append((gate, "B", disable_high))
    report.append("verdict nets forced: %d" % len(VERDICT))

    # scan: each new register follows its anchor
    for name in new_flops:
        base = register_base(name)
        suffix = register_name(name)[len(base):]
        anchor = [other for other in released.cells if register_name(other) == ANCHOR[base] + suffix][0]
        anchor_qn = released.cells[anchor][1]["QN"]
        followers = [(load, pin) for load, pin in released.loads[anchor_qn] if pin == "SI"]
        if len(followers) != 1:
            raise PatchError("scan successor of %s: %s" % (anchor, followers or "none"))
        follower, pin = followers[0]
        patch.disconnect.append((follower, pin))
        patch.connect.append((follower, pin, new_qn(name)))
        patch.connect.append((name, "SI", anchor_qn))

    # gates that the old cones leave without loads
    lost = collections.Counter()
    removed_pins = set(patch.disconnect)
    for instance, pin in patch.disconnect:
        net = released.cells[instance][1].get(pin)
        if net is not None:
            lost[net] += 1
    used = {net for instance, pin, net in patch.connect}
    dead = []
    pending = list(lost)
    dead_set = set()
    while pending:
        net = pending.pop()
        loads = [load for load in released.loads.get(net, [])
                 if load not in removed_pins and load[0] not in dead_set]
        if loads or net in used or net in released.ports:
            continue
        driver = released.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        cell, pins = released.cells[instance]
        if is_flop(cell) or cell.startswith(("fakeram", "ICG", "TIE")) or instance in dead_set:
            continue
        outputs = [n for p, n in pins.items() if is_output(cell, p) and n is not None]
        if any(n != net and released.loads.get(n) for n in outputs):
            continue
        dead.append(instance)
        dead_set.add(instance)
        for p, n in pins.items():
            if not is_output(cell, p) and n is not None:
                pending.append(n)
    report.append("cells added: %d" % len(patch.cells))
    for master, count in sorted(patch.masters.items()):
        report.append("  %-28s %d" % (master, count))
    report.append("cells removed (dead gates): %d" % len(dead))
    report.extend("  " + name for name in sorted(dead))
    report.append("nets added: %d" % len(patch.nets))
    report.append("boundaries of the copied cones: %d" % len(patch.boundaries))
    kinds = collections.Counter(kind for net, kind in patch.boundaries.values())
    for kind, count in sorted(kinds.items()):
        report.append("  %-10s %d" % (kind, count))
    report.extend("  named %s" % net for net, (released_net, kind) in sorted(patch.boundaries.items())
                  if kind == "named")

    def tcl_list(rows):
        return "\n".join("    {%s}" % " ".join("{%s}" % field for field in row) for row in rows)

    with open(tcl_path, "w") as out:
        out.write("# generated by eco/patch.py from %s and %s\n" % (released_path.rsplit("/", 1)[-1],
                                                                     new_path.rsplit("/", 1)[-1]))
        out.write("set eco_nets {\n%s\n}\n" % tcl_list([[n] for n in patch.nets]))
        out.write("set eco_cells {\n%s\n}\n" % tcl_list(patch.cells))
        out.write("set eco_disconnect {\n%s\n}\n" % tcl_list(patch.disconnect))
        out.write("set eco_connect {\n%s\n}\n" % tcl_list(patch.connect))
        out.write("set eco_dead {\n%s\n}\n" % tcl_list([[n] for n in dead]))
        out.write("set eco_anchors {\n%s\n}\n" % tcl_list(anchor_rows + patch.near))
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:40]))


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError) as error:
        sys.exit("patch.py: %s" % error)
