#!/usr/bin/env python3
"""Simulation models of the ASAP7 standard cells for the scan flush test.

Writes into the output folder (never into the repository):
  asap7_cells.v  Verilog models of the L, R and SL standard cells
  cells.json     pin directions, Liberty functions and ff groups of every
                 cell and of the SRAM macros, for the chain tracer
  models.log     the Yosys log

Sources and method:
  - Combinational cells, flops and latches: Yosys read_liberty without -lib
    builds each cell from its Liberty function, ff and latch groups.
  - Integrated clock gates (ICGx*): their state is a Liberty statetable,
    which read_liberty does not read. This script writes their model from a
    template after it checks that the cell's statetable and state_function
    are the ones the template implements (latch_posedge_precontrol: a latch
    transparent while CLK is low holds ENA | SE; GCLK = CLK & latch).
  - Physical-only cells (tap, filler, decap): the LEF macros without signal
    pins get empty modules.

Every Liberty cell must come out with a model; a cell that does not, a lib
file that is missing or a Yosys error stops the script with exit code 1.
"""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

GENERATOR = "tb/scan/make_cell_models.py"

# Liberty file families and threshold-voltage flavours in the netlist.
# The cell function is the same at every corner; TT is read.
FAMILIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram_256x128.lib"]

# The one clock-gate behaviour the template implements
ICG_TABLE = [
    "L L L : - : L",
    "L L H : - : H",
    "L H L : - : H",
    "L H H : - : H",
    "H - - : - : N",
]


def fail(message):
    print("make_cell_models: error: " + message, file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Liberty scanner: group headers, simple attributes (some lines of the kit's
# files end without the semicolon), complex attributes and closing braces. Only the cell, pin, bus and statetable groups are kept.
TOKEN = re.compile(
    r'\s+|\\\n'
    r'|/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<gargs>[^)]*)\)\s*\{'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))'
    r'|(?P<complex>\w+)\s*\((?:"(?:[^"\\]|\\.)*"|[^)"])*\)\s*;?'
    r'|(?P<close>\})',
    re.S)


def scan_liberty(path):
    """Return {cell: {"pins": {pin: {...}}, "attrs": {...}, "statetable": {...}}}."""
    text = read_text(path)
    cells = {}
    stack = []  # (group kind, name, record)
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:position + 60].replace("\n", " ")
            fail("%s: cannot read Liberty at offset %d: %r" % (path, position, excerpt))
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            name = match.group("gargs").strip().strip('"')
            record = None
            if kind == "cell":
                record = {"pins": {}, "attrs": {}, "statetable": None, "ff": None}
                cells[name] = record
            elif kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                record = {"kind": kind}
                stack[-1][2]["pins"][name] = record
            elif kind == "statetable" and stack and stack[-1][0] == "cell":
                record = {"header": name}
                stack[-1][2]["statetable"] = record
            elif kind == "ff" and stack and stack[-1][0] == "cell":
                record = {"variables": [part.strip() for part in name.split(",")]}
                stack[-1][2]["ff"] = record
            stack.append((kind, name, record))
        elif match.group("attr"):
            if not stack or stack[-1][2] is None:
                continue
            kind, _, record = stack[-1]
            key = match.group("attr")
            value = match.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1]
            if kind == "cell":
                record["attrs"][key] = value
            elif kind in ("pin", "bus") and key in ("direction", "function", "state_function"):
                record[key] = value
            elif kind == "statetable" and key == "table":
                record["table"] = value
            elif kind == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                record[key] = value
        elif match.group("close"):
            if not stack:
                fail("%s: unbalanced braces at offset %d" % (path, position))
            stack.pop()
    if stack:
        fail("%s: %d groups left open at end of file" % (path, len(stack)))
    return cells


def normalise_table(table):
    rows = []
    for row in table.replace("\\", " ").split(","):
        row = " ".join(row.split())
        if row:
            rows.append(row)
    return rows


def icg_model(name, cell):
    """Verilog model of one integrated clock gate, after checking its Liberty view."""
    table = cell["statetable"]
    pins = cell["pins"]
    if cell["attrs"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
        fail("%s: clock gate type %r, the template implements latch_posedge_precontrol"
             % (name, cell["attrs"].get("clock_gating_integrated_cell")))
    if table is None or " ".join(table["header"].replace('"', " ").split()) != "CLK ENA SE , IQ":
        fail("%s: statetable header %r is not (CLK ENA SE, IQ)" % (name, table and table["header"]))
    if normalise_table(table.get("table", "")) != ICG_TABLE:
        fail("%s: statetable %r differs from the template's" % (name, table.get("table")))
    if pins.get("GCLK", {}).get("state_function", "").replace(" ", "") != "CLK&IQ":
        fail("%s: GCLK state_function is not CLK & IQ" % name)
    return (
        "module %s (GCLK, ENA, SE, CLK);\n"
        "  output GCLK;\n"
        "  input ENA, SE, CLK;\n"
        "  reg IQ;\n"
        "  // latch transparent while CLK is low\n"
        "  always @*\n"
        "    if (!CLK) IQ = ENA | SE;\n"
        "  assign GCLK = CLK & IQ;\n"
        "endmodule\n" % name)


def scan_lef(path):
    """Return {macro: [signal pin names]} of one LEF file."""
    macros = {}
    current = None
    pin = None
    pin_use = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            current = words[1]
            macros[current] = []
        elif words[0] == "PIN" and current:
            pin = words[1]
            pin_use = "SIGNAL"
        elif words[0] == "USE" and pin:
            pin_use = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin:
                if pin_use not in ("POWER", "GROUND"):
                    macros[current].append(pin)
                pin = None
            elif words[1] == current:
                current = None
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    lef_dir = os.path.join(args.platform, "lef")
    os.makedirs(args.out, exist_ok=True)

    # one TT file for each family and flavour
    lib_files = []
    for flavour in FLAVOURS:
        for family in FAMILIES:
            pattern = os.path.join(lib_dir, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (family, flavour))
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail("expected one file for %s, found %d" % (pattern, len(found)))
            lib_files.append(found[0])
    macro_files = []
    for name in MACRO_LIBS:
        path = os.path.join(lib_dir, name)
        if not os.path.isfile(path):
            fail("missing SRAM Liberty " + path)
        macro_files.append(path)

    liberty = {}
    for path in lib_files:
        liberty.update(scan_liberty(path))
    macros = {}
    for path in macro_files:
        macros.update(scan_liberty(path))
    if not liberty:
        fail("no cells read from Liberty")

    # Yosys builds the cells that have functions, ff and latch groups;
    # -ignore_miss_func leaves out the cells whose output has none (the ICGs)
    yosys_out = os.path.join(args.out, "yosys_cells.v")
    script = os.path.join(args.out, "yosys_cells.ys")
    with open(script, "w") as handle:
        handle.write("# generated by %s\n" % GENERATOR)
        for path in lib_files:
            handle.write("read_liberty -ignore_miss_func %s\n" % path)
        handle.write("write_verilog -noattr %s\n" % yosys_out)
    log_path = os.path.join(args.out, "models.log")
    with open(log_path, "w") as log:
        result = subprocess.run([args.yosys, "-s", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("yosys failed (exit %d), see %s" % (result.returncode, log_path))
    yosys_text = read_text(yosys_out)
    built = set(re.findall(r"^module\s+(\S+)\s*\(", yosys_text, re.M))

    # the clock gates, from the template
    icg_text = []
    missing = []
    for name in sorted(liberty):
        if name in built:
            continue
        if liberty[name]["statetable"] is not None and name.startswith("ICG"):
            icg_text.append(icg_model(name, liberty[name]))
        else:
            missing.append(name)
    if missing:
        fail("Liberty cells without a model: " + ", ".join(missing))

    # physical-only cells of the standard-cell LEFs
    physical = []
    for suffix in FLAVOURS.values():
        found = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_*.lef" % suffix))
        if len(found) != 1:
            fail("expected one standard-cell LEF for flavour %s, found %d" % (suffix, len(found)))
        for macro, signal_pins in sorted(scan_lef(found[0]).items()):
            if macro in liberty:
                continue
            if not signal_pins:
                physical.append(macro)
    if not physical:
        fail("no physical-only cells found in the LEFs")

    models_path = os.path.join(args.out, "asap7_cells.v")
    with open(models_path, "w") as handle:
        handle.write("// generated by %s from the ASAP7 Liberty (TT) and LEF files\n" % GENERATOR)
        handle.write("// simulation models for the scan flush test; zero delay\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write(yosys_text)
        handle.write("\n// integrated clock gates, from the template in %s\n" % GENERATOR)
        handle.write("".join(icg_text))
        handle.write("\n// physical-only cells\n")
        for macro in physical:
            handle.write("module %s;\nendmodule\n" % macro)

    # pin directions and functions, for the tracer
    table = {}
    for source, kind in ((liberty, "cell"), (macros, "macro")):
        for name, cell in source.items():
            pins = {}
            for pin, record in cell["pins"].items():
                direction = record.get("direction")
                if direction in ("input", "output", "inout"):
                    pins[pin] = {"direction": direction,
                                 "function": record.get("function", "")}
            table[name] = {"kind": kind, "pins": pins,
                           "clock_gate": "clock_gating_integrated_cell" in cell["attrs"],
                           "ff": cell["ff"]}
    for macro in physical:
        table[macro] = {"kind": "physical", "pins": {}, "clock_gate": False, "ff": None}
    with open(os.path.join(args.out, "cells.json"), "w") as handle:
        json.dump({"generator": GENERATOR, "cells": table}, handle, indent=1, sort_keys=True)

    print("make_cell_models: %d cells from Liberty by Yosys, %d clock gates from the template, "
          "%d physical-only cells, %d SRAM macros described; written to %s"
          % (len(built), len(icg_text), len(physical), len(macros), args.out))


if __name__ == "__main__":
    main()
