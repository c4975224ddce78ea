#!/usr/bin/env python3
"""Worst paths of worst_paths.tcl by kind and unit, with their clock arrivals.

path_kinds.py PATHS.tsv [--count N]

Each path gets the unit of its start and end (the first name of the
instance path, or 'port') and one kind, by the first rule that its end and
start match. A line that can't be read, or a path that no rule takes, fails.
"""

import argparse
import re
import sys
from collections import Counter

# kind, end pattern, start pattern
KINDS = [
    ("issue select (grant, operand read address)",
     r"^(u_iq\.g_granted|u_iq\.issued|u_regfile\..*raddr_in|iss)", r"^u_iq\."),
    ("issue wakeup (readiness)",
     r"^u_iq\.(g_row|woken|valid|ready)", r"^u_iq\."),
    ("operand crossbar", r"^u_operand\.", r"."),
    ("operand crossbar", r".", r"^u_operand\."),
    ("map read", r"^u_rename\.", r"^u_rename\."),
    ("free list (count, pick, dec_ready)", r"^(u_freelist\.|dec_ready)", r"^u_freelist\."),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r"."),
    ("ports", r".", r"^[a-z_]+(\[\d+\])?$"),
    ("register port", r"^u_regport\.", r"."),
    ("issue queue, other", r"^u_iq\.", r"."),
    ("other", r".", r"."),
]


def unit(name):
    if "." not in name and "/" not in name:
        return "port"
    return re.split(r"[./]", name)[0]


def kind(start, end):
    for label, end_pattern, start_pattern in KINDS:
        if re.search(end_pattern, end) and re.search(start_pattern, start):
            return label
    raise ValueError(f"no kind for {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    lines = open(args.paths).read().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:3] != ["slack", "launch_clock", "capture_clock"]:
        print(f"path_kinds: {args.paths}: no header line")
        return 2
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            print(f"path_kinds: {args.paths}:{number}: {len(fields)} fields")
            return 2
        row = dict(zip(header, fields))
        try:
            row["slack"] = float(row["slack"])
            timed = row["launch_clock"] not in ("port", "none")
            row["capture_clock"] = None if row["capture_clock"] == "none" else float(row["capture_clock"])
            row["skew"] = float(row["launch_clock"]) - row["capture_clock"] if timed else None
        except ValueError as error:
            print(f"path_kinds: {args.paths}:{number}: {error}")
            return 2
        row["kind"] = kind(row["startpoint"], row["endpoint"])
        rows.append(row)
    if len(rows) < args.count:
        print(f"path_kinds: {len(rows)} paths, {args.count} asked")
        return 2
    rows = sorted(rows, key=lambda row: row["slack"])[:args.count]
    print(f"{'slack':>7s} {'launch':>7s} {'capture':>7s} {'l-c':>6s}  {'kind':38s} start -> end")
    for row in rows:
        skew = "" if row["skew"] is None else f"{row['skew']:+6.1f}"
        capture = "none" if row["capture_clock"] is None else f"{row['capture_clock']:.1f}"
        print(f"{row['slack']:7.1f} {row['launch_clock']:>7s} {capture:>7s} {skew:>6s}  "
              f"{row['kind']:38s} {row['startpoint']} -> {row['endpoint']}")
    print()
    print("by kind:")
    for label, count in Counter(row["kind"] for row in rows).most_common():
        worst = min(row["slack"] for row in rows if row["kind"] == label)
        print(f"  {count:3d}  worst {worst:6.1f}  {label}")
    print("by unit (start -> end):")
    for pair, count in Counter(f"{unit(row['startpoint'])} -> {unit(row['endpoint'])}" for row in rows).most_common():
        print(f"  {count:3d}  {pair}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
