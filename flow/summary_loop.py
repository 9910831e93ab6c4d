#!/usr/bin/env python3
"""Setup slack of the register endpoints of the summary loop in hz_sum.

    flow/summary_loop.py ENDPOINTS.tsv rtl/hz_sum.v [--note TEXT] > REPORT.txt

ENDPOINTS.tsv is written by flow/summary_loop.tcl.
"""
import argparse
import pathlib
import re
import sys

from report_paths import from_root

# register groups of the loop, in the order that data goes round it
GROUPS = [
    ("h2_sel_open", "forwarding select"),
    ("h2_sel_wb", "forwarding select"),
    ("h2_sel_bank", "forwarding select"),
    ("open_valid", "open record"),
    ("open_tile", "open record"),
    ("open_rec", "open record"),
    ("seq_count", "compare and sequence"),
    ("wb_valid", "write-back"),
    ("wb_tile", "write-back"),
    ("wb_rec", "write-back"),
]

# yosys keeps the register's name and bit and appends the cell type
REGISTER = re.compile(r"^(?P<unit>[^/]+)/(?P<group>\w+?)(?:\[(?P<bit>\d+)\])?\$_\w+$")


def fail(message):
    sys.exit(f"summary_loop: FAIL: {message}")


def rtl_widths(rtl):
    """Width of each register group, from its reg declaration."""
    text = rtl.read_text()
    widths = {}
    for group, _ in GROUPS:
        match = re.search(rf"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?{group}\s*;", text, re.M)
        if not match:
            fail(f"{rtl} declares no register {group}")
        high, low = match.groups()
        widths[group] = 1 if high is None else abs(int(high) - int(low)) + 1
    return widths


def read_endpoints(path):
    header = {}
    registers = []
    ended = None
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("database", "parasitics") and len(fields) == 3 and kind not in header:
            header[kind] = fields[1:]
        elif kind == "view" and len(fields) == 3 and kind not in header:
            header[kind] = fields[1:]
        elif kind == "register" and len(fields) == 6 and ended is None:
            _, name, master, pin, slack, start = fields
            if slack not in ("none", "unconstrained"):
                try:
                    slack = float(slack)
                except ValueError:
                    fail(f"{path} line {number}: slack {slack!r} is no number")
            registers.append((name, master, pin, slack, start))
        elif kind == "end" and len(fields) == 2 and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
        else:
            fail(f"{path} line {number} unread: {line!r}")
    for kind in ("database", "parasitics", "view"):
        if kind not in header:
            fail(f"{path} has no {kind} line")
    if ended is None:
        fail(f"{path} has no end line; the session did not finish")
    if ended != len(registers):
        fail(f"{path} ends with {ended} registers but lists {len(registers)}")
    if header["view"] != ["func", "SS"]:
        fail(f"{path} is timed in mode {header['view'][0]} at {header['view'][1]}, not func at SS")
    return header, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", type=pathlib.Path)
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    widths = rtl_widths(args.rtl)
    header, registers = read_endpoints(args.endpoints)

    found = {group: {} for group, _ in GROUPS}
    for name, master, pin, slack, start in registers:
        match = REGISTER.match(name)
        if not match or match.group("group") not in found:
            continue
        bit = int(match.group("bit")) if match.group("bit") else 0
        if bit in found[match.group("group")]:
            fail(f"two registers for {match.group('group')}[{bit}]: {name}")
        found[match.group("group")][bit] = (name, master, pin, slack, start)

    problems = []
    for group, _ in GROUPS:
        bits = found[group]
        if not bits:
            problems.append(f"register group {group} is missing from the database")
        elif len(bits) != widths[group]:
            missing = sorted(set(range(widths[group])) - set(bits))
            problems.append(f"{group} has {len(bits)} of {widths[group]} bits; missing {missing[:10]}")
        for bit, (name, _, pin, slack, _) in sorted(bits.items()):
            if pin == "none":
                problems.append(f"{name} has no D pin")
            elif slack == "unconstrained":
                problems.append(f"{name}/D has no constrained setup path")
    if problems:
        for problem in problems:
            print(f"summary_loop: FAIL: {problem}", file=sys.stderr)
        sys.exit(1)

    database, stamp = header["database"]
    origin, spef = header["parasitics"]
    origin_text = {"signoff": "sign-off's extraction", "flow": "the flow's extraction (no sign-off extraction of this database)"}
    if origin not in origin_text:
        fail(f"unknown parasitics origin {origin}")
    print("Summary loop of hz_sum: setup slack at SS, mode func")
    print(f"generated by flow/summary_loop.py from {from_root(args.endpoints)} (flow/summary_loop.tcl)")
    if args.note:
        print(args.note)
    print(f"database: {from_root(database)} ({stamp})")
    print(f"parasitics: {origin_text[origin]}, {from_root(spef)}")
    print("slack in ps; startpoint of the worst path into each register's D pin")
    print()

    print(f"{'group':<12} {'role':<21} {'bits':>4} {'worst':>8}  worst endpoint")
    every = []
    for group, role in GROUPS:
        rows = sorted(found[group].values(), key=lambda row: row[3])
        every.extend((group, row) for row in rows)
        name, _, _, slack, start = rows[0]
        print(f"{group:<12} {role:<21} {len(rows):>4} {slack:8.1f}  {name}")
    failing = sum(1 for _, row in every if row[3] < 0)
    worst = min((row for _, row in every), key=lambda row: row[3])
    print()
    print(f"{len(every)} endpoints, {failing} with negative slack; worst {worst[3]:.1f} ps at {worst[0]} from {worst[4]}")
    print()

    width = max(len(row[0]) for _, row in every)
    print(f"{'register':<{width}} {'slack':>8}  startpoint")
    for group, _ in GROUPS:
        for bit, (name, _, _, slack, start) in sorted(found[group].items()):
            print(f"{name:<{width}} {slack:8.1f}  {start}")


main()
