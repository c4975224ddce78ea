#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with the sign-off's.

timing_compare.py ends --signoff DIR --setup N --hold M --out-setup F --out-hold G
    Writes the N worst setup endpoints at SS and the M worst hold endpoints
    at FF of a sign-off run's functional timing (DIR holds SS/sta.tsv and
    FF/sta.tsv, the tab-separated facts of the sign-off's timer).

timing_compare.py compare --signoff DIR --setup FLOW.tsv --hold FLOW.tsv
                          [--limit PS] [--label TEXT]
    Prints each endpoint's slack in the flow (timing_report.tcl's output)
    beside the sign-off's, and fails when one differs by more than the limit
    (5 ps), when an endpoint is missing on either side, or when a line of
    either file can't be read.
"""

import argparse
import sys


class ReadError(Exception):
    pass


def signoff_slacks(path, side):
    """Worst slack by endpoint pin, in ps, of one side (max or min)."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            raise ReadError(f"{path}:{number}: slack line with {len(fields)} fields")
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            raise ReadError(f"{path}:{number}: slack {fields[4]!r} is no number")
        pin = fields[5]
        slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        raise ReadError(f"{path}: no {side} slack lines")
    return slacks


def flow_rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    if not lines or lines[0].split("\t")[:2] != ["endpoint", "slack"]:
        raise ReadError(f"{path}: no header line")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReadError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            raise ReadError(f"{path}:{number}: slack {row['slack']!r} is no number")
        rows.append(row)
    if not rows:
        raise ReadError(f"{path}: no endpoint")
    return rows


def worst(slacks, count):
    return [pin for pin, _ in sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:count]]


def command_ends(args):
    for side, corner, count, out in (("max", "SS", args.setup, args.out_setup),
                                     ("min", "FF", args.hold, args.out_hold)):
        slacks = signoff_slacks(f"{args.signoff}/{corner}/sta.tsv", side)
        if len(slacks) < count:
            raise ReadError(f"{args.signoff}/{corner}/sta.tsv: {len(slacks)} endpoints, {count} asked")
        with open(out, "w") as handle:
            handle.write("\n".join(worst(slacks, count)) + "\n")
    return 0


def command_compare(args):
    failed = 0
    for side, corner, path in (("max", "SS", args.setup), ("min", "FF", args.hold)):
        reference = signoff_slacks(f"{args.signoff}/{corner}/sta.tsv", side)
        rows = flow_rows(path)
        kind = "setup" if side == "max" else "hold"
        print(f"{args.label}{kind} at {corner}: flow against sign-off, ps (limit {args.limit:g})")
        print(f"  {'endpoint':60s} {'flow':>8s} {'sign-off':>8s} {'diff':>7s}")
        worst_gap = 0.0
        for row in rows:
            pin = row["endpoint"]
            if pin not in reference:
                print(f"  {pin:60s} {row['slack']:8.1f} {'missing':>8s}")
                failed = 1
                continue
            gap = row["slack"] - reference[pin]
            worst_gap = max(worst_gap, abs(gap))
            mark = "" if abs(gap) <= args.limit else "  over the limit"
            if mark:
                failed = 1
            print(f"  {pin[:60]:60s} {row['slack']:8.1f} {reference[pin]:8.1f} {gap:+7.1f}{mark}")
        print(f"  {len(rows)} endpoints, largest difference {worst_gap:.1f} ps")
    print("TIMING AGREE" if not failed else "TIMING DISAGREE")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends")
    ends.add_argument("--signoff", required=True)
    ends.add_argument("--setup", type=int, default=20)
    ends.add_argument("--hold", type=int, default=10)
    ends.add_argument("--out-setup", required=True)
    ends.add_argument("--out-hold", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--signoff", required=True)
    compare.add_argument("--setup", required=True)
    compare.add_argument("--hold", required=True)
    compare.add_argument("--limit", type=float, default=5.0)
    compare.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        return command_ends(args) if args.command == "ends" else command_compare(args)
    except ReadError as error:
        print(f"timing_compare: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
