#!/usr/bin/env python3
"""Writes a damaged copy of the seabed_hz netlist, for the scan flush self-test.

One link in the middle of one chain is cut: the SI pin of the chain's middle
flop leaves its chain and goes to
  tie    the constant 1'b0, or
  cross  the output net of the middle flop of another chain.
The chain order comes from trace.json of the chain tracer on the undamaged
netlist. The rest of the netlist text is copied unchanged.
"""

import argparse
import json
import re
import sys

import netlist as netlist_reader

GENERATOR = "tb/scan/damage_netlist.py"


def stop(message):
    print("damage_netlist: error: " + message, file=sys.stderr)
    sys.exit(2)


def written(net):
    """A net key as Verilog text: an escaped identifier ends with a space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True, help="trace.json of the undamaged netlist")
    parser.add_argument("--mode", choices=("tie", "cross"), required=True)
    parser.add_argument("--chain", type=int, default=7, help="chain to cut")
    parser.add_argument("--donor", type=int, default=3, help="chain whose net the cut SI takes (cross)")
    parser.add_argument("--out", required=True, help="damaged netlist to write")
    args = parser.parse_args()

    with open(args.trace) as handle:
        chains = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        parsed = netlist_reader.parse(text)
    except netlist_reader.NetlistError as error:
        stop("%s: %s" % (args.netlist, error))

    chain = chains.get(args.chain)
    if chain is None or not chain["complete"] or len(chain["flops"]) < 3:
        stop("chain %d is not a complete chain of three or more flops in %s" % (args.chain, args.trace))
    victim = parsed.instances[chain["flops"][len(chain["flops"]) // 2]]
    old_net = victim.pins["SI"][0]

    if args.mode == "tie":
        new_net = "1'b0"
    else:
        donor = chains.get(args.donor)
        if args.donor == args.chain or donor is None or not donor["complete"] or len(donor["flops"]) < 3:
            stop("donor chain %d is not another complete chain" % args.donor)
        source = parsed.instances[donor["flops"][len(donor["flops"]) // 2]]
        outputs = [pin for pin in ("QN", "Q") if pin in source.pins]
        if not outputs:
            stop("donor flop %s has no Q or QN pin" % source.name)
        new_net = source.pins[outputs[0]][0]

    # the SI connection inside the victim's statement, exactly once
    statement = text[victim.start:victim.end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)")
    found = pattern.findall(statement)
    if len(found) != 1:
        stop("found %d SI connections of %s in its statement" % (len(found), victim.name))
    damaged_statement = pattern.sub(lambda match: ".SI(" + written(new_net) + ")", statement)
    damaged = text[:victim.start] + damaged_statement + text[victim.end:]

    with open(args.out, "w") as handle:
        handle.write("// damaged copy written by %s: chain %d, SI of %s moved from %s to %s\n"
                     % (GENERATOR, args.chain, victim.name, old_net, new_net))
        handle.write(damaged)
    print("damage_netlist: chain %d cut at flop %d of %d (%s): SI moved from %s to %s (%s)"
          % (args.chain, len(chain["flops"]) // 2 + 1, len(chain["flops"]), victim.name,
             old_net, new_net, args.mode))


if __name__ == "__main__":
    main()
