"""Reader of the flat gate-level Verilog netlist that OpenROAD write_verilog
writes: one module, port and wire declarations, cell instances with named
connections, and assign statements. Any other statement is an error, so a
netlist this reader does not understand is never judged.

A net is keyed by its name as written: a bus bit as "name[3]", an escaped
identifier with its backslash, "\\u_x/y[3]". Constants are "1'b0" and "1'b1".
"""

import re

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, pins, start, end):
        self.name = name
        self.cell = cell
        # pin name -> list of net keys (one for a scalar pin, several for a
        # bus pin, in the order written; None for a pin left open)
        self.pins = pins
        # character span of the statement in the netlist text
        self.start = start
        self.end = end


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}       # bit name -> "input" | "output" | "inout"
        self.instances = {}   # instance name -> Instance
        self.assigns = []     # (left net, right net)
        self.text = ""


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 40]))
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), match.start()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.text.count("\n", 0, self.tokens[self.index][2]) + 1
        return self.text.count("\n") + 1

    def error(self, message):
        raise NetlistError("line %d: %s" % (self.line(), message))

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error("expected %r, found %r" % (value, token[1]))
        if kind is not None and token[0] != kind:
            self.error("expected a %s, found %r" % (kind, token[1]))
        self.index += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            self.error("expected an identifier, found %r" % token[1])
        self.index += 1
        return token[1]

    def range_(self):
        """[msb:lsb] -> (msb, lsb), or None when there is none."""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def net(self):
        """One net reference: a name, a bus bit or a constant."""
        token = self.peek()
        if token[0] == "constant":
            self.index += 1
            value = token[1].lower().replace("_", "")
            if value in ("1'b0", "1'b1"):
                return value
            self.error("constant %r is not one bit" % token[1])
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take(kind="number")[1]
            if self.peek()[1] == ":":
                self.error("part-select of %s in a connection" % name)
            self.take("]")
            return "%s[%s]" % (name, bit)
        return name

    def expression(self):
        """A connection: empty, one net, or a concatenation of nets."""
        if self.peek()[1] == ")":
            return [None]
        if self.peek()[1] == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        return [self.net()]


def expand(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = 1 if msb >= lsb else -1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb - step, -step)]


def parse(text):
    """Parse a netlist text; raises NetlistError on anything not understood."""
    parser = Parser(text)
    netlist = Netlist()
    netlist.text = text
    buses = {}
    parser.take("module")
    netlist.module = parser.identifier()
    parser.take("(")
    header_ports = []
    while parser.peek()[1] != ")":
        header_ports.append(parser.identifier())
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")

    while True:
        token = parser.peek()
        if token[0] == "end":
            parser.error("no endmodule")
        word = token[1]
        if word == "endmodule":
            parser.take()
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            bits = parser.range_()
            names = [parser.identifier()]
            while parser.peek()[1] == ",":
                parser.take(",")
                names.append(parser.identifier())
            parser.take(";")
            for name in names:
                if word != "wire":
                    buses[name] = word
                    for bit in expand(name, bits):
                        netlist.ports[bit] = word
            continue
        if word == "assign":
            parser.take()
            left = parser.net()
            parser.take("=")
            right = parser.net()
            parser.take(";")
            netlist.assigns.append((left, right))
            continue
        if token[0] in ("name", "escaped"):
            start = token[2]
            cell = parser.identifier()
            if parser.peek()[1] == "#":
                parser.error("parameterised instance of %s" % cell)
            name = parser.identifier()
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
            end_token = parser.take(";")
            if name in netlist.instances:
                parser.error("instance %s declared twice" % name)
            netlist.instances[name] = Instance(name, cell, pins, start, end_token[2] + 1)
            continue
        parser.error("statement not understood: %r" % word)

    if parser.peek()[0] != "end":
        parser.error("text after endmodule (a second module?)")
    for name in header_ports:
        if name not in buses:
            raise NetlistError("port %s has no direction" % name)
    return netlist
