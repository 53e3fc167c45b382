#!/usr/bin/env python3
"""Peak memory of each check of a sign-off run

Samples every process whose working folder lies under the run's folder
(build/signoff/NAME/CHECK/...) and sums the memory they hold (resident and
swapped out) by check, and
the sign-off command's own process beside them.
It stops when the process given by --pid ends, then writes a table of each
check's peak, the machine's peak in use, the swap's peak in use and the
peak of the run as a whole.
"""
import argparse
import os
import sys
import time


def held_kib(pid):
    """Memory that a process holds: resident, plus what was swapped out"""
    held = 0
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith(("VmRSS:", "VmSwap:")):
                    held += int(line.split()[1])
    except OSError:
        return 0
    return held


def machine_used_kib():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0])
    return (values["MemTotal"] - values["MemAvailable"], values["MemTotal"],
            values["SwapTotal"] - values["SwapFree"], values["SwapTotal"])


def sample(root):
    by_check = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            cwd = os.readlink(f"/proc/{entry}/cwd")
        except OSError:
            continue
        if not cwd.startswith(root + "/"):
            continue
        check = cwd[len(root) + 1:].split("/")[0]
        by_check[check] = by_check.get(check, 0) + held_kib(entry)
    return by_check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the run's folder, build/signoff/NAME")
    parser.add_argument("--pid", type=int, required=True, help="the sign-off command's process")
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=2.0)
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    peaks = {}
    total_peak = 0
    machine_peak = 0
    swap_peak = 0
    samples = 0
    started = time.time()
    while os.path.exists(f"/proc/{args.pid}"):
        by_check = sample(root)
        by_check["signoff (its own process)"] = held_kib(args.pid)
        for check, kib in by_check.items():
            peaks[check] = max(peaks.get(check, 0), kib)
        total_peak = max(total_peak, sum(by_check.values()))
        used, machine_total, swap_used, swap_total = machine_used_kib()
        machine_peak = max(machine_peak, used)
        swap_peak = max(swap_peak, swap_used)
        samples += 1
        time.sleep(args.every)

    if not samples:
        sys.exit(f"memory_watch: process {args.pid} was gone before the first sample")
    with open(args.out, "w") as out:
        out.write(f"# peak memory held (resident and swapped) under {args.root}, {samples} samples every {args.every} s, "
                  f"{(time.time() - started) / 60:.1f} min\n")
        out.write("check\tpeak_gib\n")
        for check, kib in sorted(peaks.items(), key=lambda item: -item[1]):
            out.write(f"{check}\t{kib / 2**20:.2f}\n")
        out.write(f"all checks at once\t{total_peak / 2**20:.2f}\n")
        out.write(f"machine in use\t{machine_peak / 2**20:.2f}\n")
        out.write(f"machine total\t{machine_total / 2**20:.2f}\n")
        out.write(f"swap in use\t{swap_peak / 2**20:.2f}\n")
        out.write(f"swap total\t{swap_total / 2**20:.2f}\n")
    print(f"memory_watch: wrote {args.out}")


if __name__ == "__main__":
    main()
