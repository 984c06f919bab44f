#!/usr/bin/env python3
"""Peak resident memory of the processes that run below a folder, by subfolder."""
import argparse
import os
import sys
import time


def sample(root):
    current = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            cwd = os.readlink(f"/proc/{pid}/cwd")
            with open(f"/proc/{pid}/status") as status:
                rss = next(int(line.split()[1]) for line in status if line.startswith("VmRSS:"))
            with open(f"/proc/{pid}/comm") as comm:
                name = comm.read().strip()
        except (OSError, StopIteration, ValueError):
            continue
        if not cwd.startswith(root + "/"):
            continue
        key = (os.path.relpath(cwd, root).split("/")[0], name)
        current[key] = current.get(key, 0) + rss
    return current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder whose subfolders name the checks")
    parser.add_argument("--table", required=True)
    parser.add_argument("--period", type=float, default=5.0)
    parser.add_argument("--until", required=True, help="stop once this file exists")
    args = parser.parse_args()
    root = os.path.realpath(args.root)
    peaks = {}
    total_peak = 0
    while not os.path.exists(args.until):
        current = sample(root)
        for key, rss in current.items():
            peaks[key] = max(peaks.get(key, 0), rss)
        total_peak = max(total_peak, sum(current.values()))
        time.sleep(args.period)
    if not peaks:
        sys.exit(f"peak memory: no process ran below {root}")
    with open(args.table, "w") as table:
        table.write("check\tprocess\tpeak_gb\n")
        for (check, name), rss in sorted(peaks.items(), key=lambda item: -item[1]):
            table.write(f"{check}\t{name}\t{rss / 1048576:.2f}\n")
        table.write(f"all\tat one time\t{total_peak / 1048576:.2f}\n")


if __name__ == "__main__":
    main()
