#!/usr/bin/env python3
"""Netlist faults for the bad runs"""

import argparse
import re
import sys


def read_listing(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = []
            elif current is not None:
                chains[current].append(fields[0].replace("\\", ""))
    return chains


def pin_net(text, instance, pin):
    """Return the span of the net on one pin of one instance."""
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"netlist_fault: no instance {instance} in the netlist")
    end = text.index(");", start.end())
    found = re.compile(r"\." + re.escape(pin) + r"\(([^)]*)\)").search(text, start.end(), end + 2)
    if found is None:
        sys.exit(f"netlist_fault: {instance} has no pin {pin}")
    return found.span(1)


def apply(text, changes):
    for (first, last), net in sorted(changes, reverse=True):
        text = text[:first] + net + text[last:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--listing", help="chain listing, for --cut and --cross")
    parser.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "INDEX"),
                        help="feed cell INDEX+1 from the input of cell INDEX, so that INDEX leaves the chain")
    parser.add_argument("--cross", nargs=3, type=int, metavar=("CHAIN", "OTHER", "INDEX"),
                        help="swap the scan inputs of cell INDEX of two chains")
    parser.add_argument("--swap", nargs=3, metavar=("PIN", "INSTANCE", "OTHER"),
                        help="swap the nets on one pin of two instances")
    parser.add_argument("--connect", nargs=3, action="append", metavar=("INSTANCE", "PIN", "NET"),
                        help="connect one pin to another net")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    chains = read_listing(arguments.listing) if arguments.listing else {}

    # Build the fault
    changes = []
    if arguments.cut:
        chain, index = arguments.cut
        cells = chains[chain]
        span = pin_net(text, cells[index], "SI")
        net = text[span[0]:span[1]]
        changes.append((pin_net(text, cells[index + 1], "SI"), net))
        print(f"netlist_fault: chain {chain} cut, cell {index + 1} ({cells[index + 1]}) now reads {net}, "
              f"skipping {cells[index]}")
    if arguments.cross:
        chain, other, index = arguments.cross
        first = pin_net(text, chains[chain][index], "SI")
        second = pin_net(text, chains[other][index], "SI")
        changes += [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])]
        print(f"netlist_fault: chains {chain} and {other} crossed at cell {index}")
    if arguments.swap:
        pin, instance, other = arguments.swap
        first = pin_net(text, instance, pin)
        second = pin_net(text, other, pin)
        changes += [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])]
        print(f"netlist_fault: {pin} of {instance} and {other} swapped")
    for instance, pin, net in arguments.connect or []:
        changes.append((pin_net(text, instance, pin), net))
        print(f"netlist_fault: {instance} {pin} now on {net}")
    if not changes:
        parser.error("give --cut, --cross, --swap or --connect")

    with open(arguments.output, "w") as output:
        output.write(apply(text, changes))


if __name__ == "__main__":
    main()
