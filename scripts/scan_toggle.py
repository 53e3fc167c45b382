#!/usr/bin/env python3
"""Scan data toggle rate of the shift workload, chain by chain

Reads the activity that the sign-off power check took from the shift
workload (rate of toggles a second and the share of time high, for each pin)
and the flow's chain listing. Each flop's share of shift pulses on which its
output toggles is its QN toggle rate over the pulse rate of its phase, times
the share of time that its SE pin is high. The workload also runs the
functional clocks, which add toggles to some flops but take none away, so a
chain passes when its quietest flop lies within the bounds: every flop then
toggles on at least that share, and the quietest shows the pattern alone.
Any flop of the listing without activity fails.
"""
import argparse
import re
import sys


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for line in text:
            match = pattern.match(line.strip())
            if match:
                name = match[1].replace("\\", "")
                activity[name] = (float(match[2]), float(match[3]))
    if not activity:
        sys.exit(f"scan_toggle: no activity found in {path}")
    return activity


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"chain": int(fields[1]), "length": int(fields[4]), "cells": []})
            elif chains:
                chains[-1]["cells"].append(line.strip().replace("\\", ""))
            else:
                sys.exit(f"scan_toggle: {path} lists a cell before any chain")
    if not chains:
        sys.exit(f"scan_toggle: no chain in {path}")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            sys.exit(f"scan_toggle: chain {chain['chain']} lists {len(chain['cells'])} cells, "
                     f"its header says {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0, help="time between pulses of one phase")
    parser.add_argument("--low", type=float, default=0.45)
    parser.add_argument("--high", type=float, default=0.55)
    args = parser.parse_args()

    activity = read_activity(args.activity)
    chains = read_chains(args.chains)
    pulses = 1e9 / args.period_ns
    failed = 0
    print(f"scan_toggle: {len(chains)} chains from {args.chains}, one pulse every {args.period_ns} ns")
    print("chain  flops  mean    min     max   (share of shift pulses)")
    for chain in chains:
        shares = []
        for cell in chain["cells"]:
            output, enable = activity.get(f"{cell}.QN"), activity.get(f"{cell}.SE")
            if output is None or enable is None:
                sys.exit(f"scan_toggle: no activity for {cell} of chain {chain['chain']}")
            if enable[1] <= 0:
                sys.exit(f"scan_toggle: SE of {cell} never high, so the workload does not shift")
            shares.append(output[0] / (pulses * enable[1]))
        mean = sum(shares) / len(shares)
        verdict = "ok" if args.low <= min(shares) <= args.high else "FAIL"
        failed += verdict != "ok"
        print(f"{chain['chain']:5d}  {len(shares):5d}  {mean:.3f}   {min(shares):.3f}   {max(shares):.3f}  {verdict}")
    if failed:
        sys.exit(f"scan_toggle: the quietest flop of {failed} chains toggles outside {args.low} to {args.high} of the shift pulses")
    print(f"scan_toggle: the quietest flop of every chain toggles within {args.low} to {args.high} of the shift pulses")


if __name__ == "__main__":
    main()
