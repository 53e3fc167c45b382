#!/usr/bin/env python3
"""Scan chain tables of the final netlists"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Outputs of the kit's cells; every other pin is read as an input
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDF")
PARTITION_CELL = "ecr_partition"
PARTITION_CHAINS = 8
MOST_HOPS = 64
HEADER = re.compile(r"^chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+) (\d+)$")


class CheckError(Exception):
    pass


def unescape(name):
    """A listing name as the netlist spells it, without the layout tool's escapes"""
    return re.sub(r"\\(.)", r"\1", name)


def read_listing(path):
    """Chains of a listing: port index, ports, length, inversions and cells"""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain listing {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            chains.append({
                "port": int(header.group(1)),
                "scan_in": header.group(2),
                "scan_out": header.group(3),
                "length": int(header.group(4)),
                "inversions": int(header.group(5)),
                "cells": [],
            })
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["cells"].append(unescape(line.strip()))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['port']} lists {len(chain['cells'])} cells, "
                             f"its header {chain['length']}")
    return chains


def tokens(text):
    """Identifiers, escaped identifiers and punctuation of a Verilog statement"""
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char in "(){},.":
            yield char
            position += 1
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] not in "(){},.":
                end += 1
            yield text[position:end]
            position = end


def parse_connections(items, statement):
    """Pin to net, or to a list of nets for a concatenation, most significant first"""
    pins = {}
    position = 0
    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        if items[position] != "." or items[position + 2] != "(":
            raise CheckError(f"unparsed connection in: {statement[:120]}")
        pin = items[position + 1]
        position += 3
        if items[position] == ")":
            pins[pin] = None
            position += 1
            continue
        if items[position] == "{":
            nets = []
            position += 1
            while items[position] != "}":
                if items[position] != ",":
                    nets.append(items[position])
                position += 1
            pins[pin] = nets
            position += 1
        else:
            pins[pin] = items[position]
            position += 1
        if items[position] != ")":
            raise CheckError(f"unparsed connection of {pin} in: {statement[:120]}")
        position += 1
    return pins


def read_netlist(path):
    """Ports, instances and assignments of a flat netlist of one module"""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    netlist = {"inputs": set(), "outputs": set(), "cells": {}, "pins": {}, "assigns": {}}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            declared = re.match(r"^\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            names = [name.strip().lstrip("\\") for name in declared.group(3).split(",")]
            for name in names:
                if declared.group(1) is None:
                    bits = [name]
                else:
                    high, low = int(declared.group(1)), int(declared.group(2))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                netlist["inputs" if word == "input" else "outputs"].update(bits)
        elif word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            netlist["assigns"][left.strip().lstrip("\\").strip()] = right.strip().lstrip("\\").strip()
        else:
            items = list(tokens(statement))
            if len(items) < 4 or items[2] != "(" or items[-1] != ")":
                raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name = items[0], items[1]
            netlist["cells"][name] = cell
            netlist["pins"][name] = parse_connections(items[3:-1], statement)
    if not netlist["cells"]:
        raise CheckError(f"{path}: no instances")

    # Driver of each net: a cell output, or a partition's scan_out bit
    drivers = {}
    for name, pins in netlist["pins"].items():
        cell = netlist["cells"][name]
        for pin, net in pins.items():
            if cell == PARTITION_CELL:
                if pin == "scan_out":
                    for bit, bit_net in enumerate(reversed(net)):
                        drivers[bit_net] = (name, f"scan_out[{bit}]")
            elif pin in OUTPUT_PINS and isinstance(net, str):
                drivers[net] = (name, pin)
    netlist["drivers"] = drivers
    return netlist


def trace_back(netlist, net):
    """Walk from a net back through buffers to the scan cell, partition or port that drives it"""
    inversions = 0
    for _ in range(MOST_HOPS):
        if net in netlist["inputs"]:
            return ("port", net, inversions)
        if net in netlist["assigns"]:
            net = netlist["assigns"][net]
            continue
        if net not in netlist["drivers"]:
            raise CheckError(f"net {net} has no driver in the netlist")
        name, pin = netlist["drivers"][net]
        cell = netlist["cells"][name]
        if SCAN_CELLS.match(cell) and pin == "QN":
            return ("cell", name, inversions)
        if cell == PARTITION_CELL:
            return ("partition", f"{name}/{pin}", inversions)
        if PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
            if INVERT_CELLS.match(cell):
                inversions += 1
            net = netlist["pins"][name].get("A")
            if not isinstance(net, str):
                raise CheckError(f"{name} ({cell}) has no input net")
            continue
        raise CheckError(f"net {net} is driven by {name} ({cell}), neither a buffer nor a scan cell")
    raise CheckError(f"more than {MOST_HOPS} buffers behind net {net}")


def check_chain(netlist, chain, where):
    """Each cell fed by the one before it, the ends by their ports; returns the inversions"""
    inversions = 0
    previous = ("port", chain["scan_in"])
    for cell in chain["cells"]:
        if cell not in netlist["cells"]:
            raise CheckError(f"{where} chain {chain['port']}: {cell} is not in the netlist")
        if not SCAN_CELLS.match(netlist["cells"][cell]):
            raise CheckError(f"{where} chain {chain['port']}: {cell} is a {netlist['cells'][cell]}, no scan cell")
        scan_input = netlist["pins"][cell].get("SI")
        if not isinstance(scan_input, str):
            raise CheckError(f"{where} chain {chain['port']}: {cell} has no scan input net")
        kind, source, hops = trace_back(netlist, scan_input)
        if (kind, source) != previous:
            raise CheckError(f"{where} chain {chain['port']}: {cell} takes its scan input from {source}, "
                             f"not from {previous[1]}")
        inversions += hops + 1
        previous = ("cell", cell)
    kind, source, hops = trace_back(netlist, chain["scan_out"])
    if (kind, source) != previous:
        raise CheckError(f"{where} chain {chain['port']}: {chain['scan_out']} is driven from {source}, "
                         f"not from {previous[1]}")
    inversions += hops

    # Repair after placement may add inverter pairs, so only the parity must agree
    if inversions % 2 != chain["inversions"] % 2:
        raise CheckError(f"{where} chain {chain['port']}: {inversions} inverting cells in the netlist, "
                         f"{chain['inversions']} in the listing, so scan_out has the other polarity")
    return inversions


def check_unlisted(netlist, chains, where):
    listed = set()
    for chain in chains:
        for cell in chain["cells"]:
            if cell in listed:
                raise CheckError(f"{where}: {cell} is listed twice")
            listed.add(cell)
    unlisted = [name for name, cell in netlist["cells"].items() if SCAN_CELLS.match(cell) and name not in listed]
    if unlisted:
        raise CheckError(f"{where}: {len(unlisted)} scan cells are on no chain, {unlisted[0]} first")
    return len(listed)


def check_partition_ports(netlist):
    """Partition n's chain k reaches block ports scan_in and scan_out of 8n+k through buffers"""
    partitions = sorted(name for name, cell in netlist["cells"].items() if cell == PARTITION_CELL)
    found = {}
    for name in partitions:
        match = re.fullmatch(r"u_part(\d+)", name)
        if not match:
            raise CheckError(f"partition instance {name} is not named u_part<n>")
        index = int(match.group(1))
        scan_inputs = netlist["pins"][name].get("scan_in")
        if not isinstance(scan_inputs, list) or len(scan_inputs) != PARTITION_CHAINS:
            raise CheckError(f"{name}: scan_in is not {PARTITION_CHAINS} nets")
        for chain, net in enumerate(reversed(scan_inputs)):
            port = f"scan_in[{PARTITION_CHAINS * index + chain}]"
            kind, source, hops = trace_back(netlist, net)
            if (kind, source) != ("port", port) or hops:
                raise CheckError(f"{name}/scan_in[{chain}] is fed from {source} with {hops} inversions, not from {port}")
            port_out = f"scan_out[{PARTITION_CHAINS * index + chain}]"
            kind, source, hops = trace_back(netlist, port_out)
            if (kind, source) != ("partition", f"{name}/scan_out[{chain}]") or hops:
                raise CheckError(f"{port_out} is driven from {source} with {hops} inversions, "
                                 f"not from {name}/scan_out[{chain}]")
        found[index] = name
    return found


def write_order(path, rows, chains_by_block):
    with open(path, "w") as handle:
        handle.write("# Scan order, written by scripts/handoff/scan_chains.py\n")
        handle.write("# block chain, level, phase, length and inverted at scan_out, then its cells from scan_in\n")
        for row in rows:
            handle.write(f"chain {row['block_chain']} {row['level']} phase {row['phase']} "
                         f"length {row['length']} inverted {row['inverted']}\n")
            for cell in chains_by_block[row["block_chain"]]:
                handle.write(f"  {cell}\n")


def main():
    parser = argparse.ArgumentParser(description="tabulate and check the scan chains of a final netlist")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--listing", required=True, help="chain listing that the layout flow wrote")
    parser.add_argument("--partition-listing", help="the partition's listing, for the block table of the top")
    parser.add_argument("--table", required=True, help="CSV table to write")
    parser.add_argument("--order", required=True, help="full order to write")
    args = parser.parse_args()

    try:
        print(f"scan_chains: reading {args.listing}")
        chains = read_listing(args.listing)
        print(f"scan_chains: reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        print(f"scan_chains: {len(netlist['cells'])} instances, "
              f"{sum(1 for cell in netlist['cells'].values() if SCAN_CELLS.match(cell))} scan cells")

        for chain in chains:
            chain["netlist_inversions"] = check_chain(netlist, chain, args.level)
            print(f"scan_chains: chain {chain['port']} matches the netlist, {chain['length']} cells, "
                  f"{chain['netlist_inversions']} inverting cells")
        listed = check_unlisted(netlist, chains, args.level)
        print(f"scan_chains: all {listed} scan cells of the netlist are on the listed chains")

        rows = []
        order = {}
        if args.level == "partition":
            # The listing describes every partition: chain k is block chain 8n+k in u_part<n>, on phase n
            for chain in chains:
                block_chains = [PARTITION_CHAINS * index + chain["port"] for index in range(4)]
                rows.append({
                    "block_chain": " ".join(str(number) for number in block_chains),
                    "level": "partition",
                    "phase": "0 1 2 3",
                    "clock": "shift_clk",
                    "length": chain["length"],
                    "inverted": "yes" if chain["inversions"] % 2 else "no",
                    "first_cell": chain["cells"][0],
                    "last_cell": chain["cells"][-1],
                    "scan_in": chain["scan_in"],
                    "scan_out": chain["scan_out"],
                })
                order[rows[-1]["block_chain"]] = chain["cells"]
        else:
            if not args.partition_listing:
                raise CheckError("the top's block table needs --partition-listing")
            partitions = check_partition_ports(netlist)
            print(f"scan_chains: {len(partitions)} partitions, each chain reaching its block ports through buffers")
            partition_chains = read_listing(args.partition_listing)
            for index, name in sorted(partitions.items()):
                for chain in partition_chains:
                    number = PARTITION_CHAINS * index + chain["port"]
                    rows.append({
                        "block_chain": number,
                        "level": name,
                        "phase": index,
                        "clock": f"shift_clk{index}",
                        "length": chain["length"],
                        "inverted": "yes" if chain["inversions"] % 2 else "no",
                        "first_cell": f"{name}/{chain['cells'][0]}",
                        "last_cell": f"{name}/{chain['cells'][-1]}",
                        "scan_in": f"scan_in[{number}]",
                        "scan_out": f"scan_out[{number}]",
                    })
                    order[number] = [f"{name}/{cell}" for cell in chain["cells"]]
            for chain in chains:
                rows.append({
                    "block_chain": chain["port"],
                    "level": "top",
                    "phase": 0,
                    "clock": "shift_clk0",
                    "length": chain["length"],
                    "inverted": "yes" if chain["inversions"] % 2 else "no",
                    "first_cell": chain["cells"][0],
                    "last_cell": chain["cells"][-1],
                    "scan_in": chain["scan_in"],
                    "scan_out": chain["scan_out"],
                })
                order[chain["port"]] = chain["cells"]
            numbers = sorted(row["block_chain"] for row in rows)
            if numbers != list(range(len(numbers))):
                raise CheckError(f"block chains are not numbered 0 to {len(numbers) - 1}: {numbers}")
    except CheckError as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)

    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    write_order(args.order, rows, order)
    print(f"scan_chains: wrote {len(rows)} chains to {args.table} and {args.order}")


if __name__ == "__main__":
    main()
