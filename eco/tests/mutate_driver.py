#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate_driver.py  A netlist copy with one cell's function changed
# -----------------------------------------------------------------------------
#
# Writes a copy of a flat netlist in which the cell that drives a register's
# D pin becomes another cell of the same pins and a different function (the
# first such cell by name in the Liberty), so that an own proof of that
# register can be seen to fail. Prints the instance, the old and new cell.
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

import prove_counts  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--register', required=True, help='instance name of the register')
    parser.add_argument('--out', required=True)
    args = parser.parse_args(argv)

    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        print('mutate: no Liberty file')
        return 1
    cells = prove_counts.read_liberty(paths)
    netlist = prove_counts.Netlist(args.netlist, cells)
    if args.register not in netlist.instances:
        print(f"mutate: no instance {args.register}")
        return 1
    sig = netlist.instances[args.register][1].get('D')
    driver = netlist.driver.get(sig[1]) if sig and sig[0] == 'net' else None
    if driver is None or driver[0] != 'inst':
        print(f"mutate: the D pin of {args.register} has no cell driver")
        return 1
    inst = driver[1]
    old = cells[netlist.instances[inst][0]]
    if old.kind() != 'comb':
        print(f"mutate: {inst} is not a combinational cell")
        return 1
    # Functions compared on every input, so that an equal function written
    # otherwise is not taken
    def table(cell):
        names = sorted(cell.inputs)
        rows = []
        for value in range(1 << len(names)):
            values = {n: (value >> i) & 1 for i, n in enumerate(names)}
            rows.append(tuple(prove_counts.truth(prove_counts.parse_expr(cell.outputs[p]), values)
                              for p in sorted(cell.outputs)))
        return rows
    others = [c for c in sorted(cells.values(), key=lambda c: c.name)
              if c.kind() == 'comb' and sorted(c.inputs) == sorted(old.inputs)
              and sorted(c.outputs) == sorted(old.outputs) and table(c) != table(old)]
    escaped = inst if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', inst) else '\\' + inst + ' '
    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(r'^\s*' + re.escape(old.name) + r'\s+' + re.escape(escaped), text, re.M)
    if not start:
        print(f"mutate: the instance {inst} was not found")
        return 1
    end = text.index(';', start.end())
    body = text[start.start():end]
    if others:
        # Another cell of the same pins
        new = others[0]
        body = body.replace(old.name, new.name, 1)
        change = f"{old.name} -> {new.name}"
    elif len(old.outputs) == 2:
        # A cell without such a twin, such as a full adder: its two outputs
        # trade nets
        first, second = sorted(old.outputs)
        pins = {}
        for pin in (first, second):
            m = re.search(r'\.' + pin + r'\(([^()]*)\)', body)
            if not m:
                print(f"mutate: pin {pin} of {inst} was not found")
                return 1
            pins[pin] = m
        a_text, b_text = pins[first].group(1), pins[second].group(1)
        body = body.replace(pins[first].group(0), '.' + first + '(\0A\0)')
        body = body.replace(pins[second].group(0), '.' + second + '(' + a_text + ')')
        body = body.replace('.' + first + '(\0A\0)', '.' + first + '(' + b_text + ')')
        change = f"{old.name}, outputs {first} and {second} swapped"
    else:
        print(f"mutate: no cell with the pins of {old.name} and another function")
        return 1
    text = text[:start.start()] + body + text[end:]
    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f"mutate: {inst} ({change}), the driver of {args.register}/D")
    return 0


if __name__ == '__main__':
    sys.exit(main())
