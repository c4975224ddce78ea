#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove_counts.py  Population counts proved in flat gate-level netlists
# -----------------------------------------------------------------------------
#
# Proves, for each group g of registers, that the next state of the output
# registers OUT[g*W .. g*W+W-1] is the population count of the input
# registers IN[g*N .. g*N+N-1]:
#
#     sum over k of 2^k * next(OUT[g*W+k])  =  sum over j of IN[g*N+j]
#
# as an identity over the integers, in every netlist given. Two netlists that
# both pass compute the same next states for those registers, whatever adder
# trees their synthesis chose, given that their input registers hold the same
# values (which an equivalence check of the rest establishes).
#
# Method: backward rewriting. Each gate's output is an exact multilinear
# polynomial of its inputs (NOT a = 1 - a, a AND b = ab, a OR b = a + b - ab,
# a XOR b = a + b - 2ab, from the cell's Liberty function). Starting from the
# difference of the two sides, every gate output is replaced by its polynomial,
# outputs first, until only cut points remain (registers, input ports and
# black boxes). Over Boolean values x*x = x, and a multilinear polynomial is
# zero on every input only if all its coefficients are zero, so a remainder
# of zero proves the identity for all 2^N input values, and a remainder that
# is not zero gives an input at which it fails. Adder trees of full and half
# adders cancel as they are rewritten, so the polynomials stay small where a
# SAT-based check of two different trees stays undecided.
#
# A register's value is its data sense: what its D pin stored, whatever the
# polarity of the cell's internal state. Input ports held with --hold are
# constants (the scan enable, so that a scan flop's next state is its D).
#
# Not judged: the registers' clocks, resets and enables (these counters load
# every cycle), and any register that is not named.
#
# Exit status 0 only if every group is proved in every netlist. A register
# missing, a remainder that is not zero, a polynomial over the term budget,
# an unknown cell, a netlist line that is not parsed or a missing Liberty
# file ends in status 1.
# -----------------------------------------------------------------------------

import argparse
import glob
import gzip
import re
import sys

sys.setrecursionlimit(100000)

# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------

EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_expr(text):
    """Liberty Boolean expression to a tuple tree."""
    tokens = []
    for name, const, op in EXPR_TOKEN.findall(text):
        if name:
            tokens.append(('id', name))
        elif const:
            tokens.append(('const', int(const)))
        elif op.strip():
            tokens.append(('op', op))
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else ('end', None)

    def take():
        token = peek()
        pos[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == 'op' and value == '!':
            node = ('not', primary())
        elif kind == 'op' and value == '(':
            node = orexpr()
            if take() != ('op', ')'):
                raise ValueError(f"unbalanced parenthesis in {text!r}")
        elif kind == 'id':
            node = ('id', value)
        elif kind == 'const':
            node = ('const', value)
        else:
            raise ValueError(f"unexpected {value!r} in {text!r}")
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def andexpr():
        node = xorexpr()
        while True:
            kind, value = peek()
            if kind == 'op' and value in ('*', '&'):
                take()
                node = ('and', node, xorexpr())
            elif kind in ('id', 'const') or (kind == 'op' and value in ('(', '!')):
                node = ('and', node, xorexpr())
            else:
                return node

    def xorexpr():
        node = primary()
        while peek() == ('op', '^'):
            take()
            node = ('xor', node, primary())
        return node

    def orexpr():
        node = andexpr()
        while peek()[0] == 'op' and peek()[1] in ('+', '|'):
            take()
            node = ('or', node, andexpr())
        return node

    tree = orexpr()
    if pos[0] != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return tree


def expr_pins(tree):
    """Pins that a function reads, sorted, so that cones are built and
    rewritten in the same order in every run."""
    def walk(node):
        if node[0] == 'id':
            return {node[1]}
        if node[0] == 'const':
            return set()
        return set().union(*(walk(t) for t in node[1:]))
    return sorted(walk(tree))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text or None
        self.state = None       # ('ff' | 'latch', var1, var2, next_state)

    def kind(self):
        if self.state is not None:
            return self.state[0]
        if self.outputs and all(f is not None for f in self.outputs.values()):
            return 'comb'
        return 'box'


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|ff|latch|bus|pg_pin)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attr = re.compile(r'^\s*(direction|function|next_state|data_in)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            depth = 0
            cell = None
            cell_depth = pin_depth = state_depth = None
            pin = None
            pin_attrs = {}
            state = None
            for line in handle:
                m = group.match(line)
                if m:
                    kind, name = m.group(1), m.group(2).strip()
                    if kind == 'cell':
                        cell = Cell(name)
                        cells[name] = cell
                        cell_depth = depth
                    elif kind == 'pin' and cell is not None and pin is None:
                        pin, pin_attrs, pin_depth = name, {}, depth
                    elif kind in ('ff', 'latch') and cell is not None:
                        names = [n.strip() for n in name.split(',')]
                        state, state_depth = [kind, names[0], names[1], None], depth
                m = attr.match(line)
                if m:
                    key, value = m.group(1), m.group(2).strip()
                    if state is not None and key in ('next_state', 'data_in'):
                        state[3] = value
                    elif pin is not None and key in ('direction', 'function'):
                        pin_attrs[key] = value
                depth += line.count('{') - line.count('}')
                if state is not None and depth <= state_depth:
                    cell.state = tuple(state)
                    state = None
                if pin is not None and depth <= pin_depth:
                    if pin_attrs.get('direction') == 'output':
                        cell.outputs[pin] = pin_attrs.get('function')
                    elif pin_attrs.get('direction') == 'input':
                        cell.inputs.append(pin)
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# -----------------------------------------------------------------------------
# Flat gate-level Verilog
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""\s*(?:
    (\\\S+)                              # escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)            # identifier
  | (\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)      # sized constant
  | (\d+)                                # number
  | (/\*.*?\*/|//[^\n]*)                 # comment
  | ([().,;{}\[\]:=])                    # punctuation
  )""", re.S | re.X)


def tokenize(text):
    pos = 0
    tokens = []
    end = len(text)
    while pos < end:
        m = VERILOG_TOKEN.match(text, pos)
        if not m or m.end() == pos:
            rest = text[pos:].strip()
            if not rest:
                break
            line = text.count('\n', 0, pos) + 1
            raise ValueError(f"unparsed text at line {line}: {rest[:60]!r}")
        pos = m.end()
        escaped, ident, const, number, comment, punct = m.groups()
        if comment:
            continue
        if escaped:
            tokens.append(('id', escaped[1:]))
        elif ident:
            tokens.append(('id', ident))
        elif const:
            tokens.append(('const', const))
        elif number:
            tokens.append(('num', number))
        else:
            tokens.append(('p', punct))
    return tokens


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}     # name -> (cell, {pin: net})
        self.driver = {}        # net -> ('inst', name, pin) | ('net', net) | ('const', v)
        self.inputs = set()
        self.unknown = {}       # net -> (instance, cell) of a master not in the Liberty
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            tokens = tokenize(handle.read())
        self.parse(tokens, cells)

    def parse(self, tokens, cells):
        i = 0
        n = len(tokens)

        def expect(value):
            nonlocal i
            if tokens[i] != ('p', value):
                raise ValueError(f"{self.path}: expected {value!r}, found {tokens[i][1]!r}")
            i += 1

        def signal():
            """One bit: a net name, with a bit select, or a 1-bit constant."""
            nonlocal i
            kind, value = tokens[i]
            i += 1
            if kind == 'const':
                bits = value.split("'")[1][1:].replace('_', '')
                if value.split("'")[0] != '1' or bits not in ('0', '1'):
                    raise ValueError(f"{self.path}: constant {value} is not one bit")
                return ('const', int(bits))
            if kind != 'id':
                raise ValueError(f"{self.path}: expected a net, found {value!r}")
            if tokens[i] == ('p', '['):
                index = tokens[i + 1][1]
                if tokens[i + 2] != ('p', ']'):
                    raise ValueError(f"{self.path}: part select of {value} not supported")
                i += 3
                return ('net', f"{value}[{index}]")
            return ('net', value)

        seen_module = False
        while i < n:
            kind, value = tokens[i]
            if kind == 'id' and value == 'module':
                if seen_module:
                    raise ValueError(f"{self.path}: more than one module")
                seen_module = True
                while tokens[i] != ('p', ';'):
                    i += 1
                i += 1
            elif kind == 'id' and value == 'endmodule':
                i += 1
            elif kind == 'id' and value in ('input', 'output', 'wire', 'inout'):
                i += 1
                width = None
                if tokens[i] == ('p', '['):
                    msb, lsb = int(tokens[i + 1][1]), int(tokens[i + 3][1])
                    width = (msb, lsb)
                    i += 5
                names = []
                while tokens[i] != ('p', ';'):
                    if tokens[i][0] == 'id':
                        names.append(tokens[i][1])
                    i += 1
                i += 1
                if value == 'inout':
                    raise ValueError(f"{self.path}: inout ports are not supported")
                if value == 'input':
                    for name in names:
                        if width is None:
                            self.inputs.add(name)
                        else:
                            lo, hi = min(width), max(width)
                            self.inputs.update(f"{name}[{b}]" for b in range(lo, hi + 1))
            elif kind == 'id' and value == 'assign':
                i += 1
                target = signal()
                expect('=')
                source = signal()
                expect(';')
                if target[0] != 'net':
                    raise ValueError(f"{self.path}: assignment to a constant")
                self.drive(target[1], source)
            elif kind == 'id':
                cell_name = value
                i += 1
                if tokens[i][0] != 'id':
                    raise ValueError(f"{self.path}: expected an instance name after {cell_name}")
                inst = tokens[i][1]
                i += 1
                expect('(')
                pins = {}
                while tokens[i] != ('p', ')'):
                    if tokens[i] == ('p', ','):
                        i += 1
                        continue
                    expect('.')
                    pin = tokens[i][1]
                    i += 1
                    expect('(')
                    if tokens[i] == ('p', ')'):
                        pins[pin] = None
                    elif tokens[i] == ('p', '{'):
                        # A bus pin of a macro: kept as a list, most significant
                        # bit first, and refused if a cone reaches it
                        i += 1
                        bits = []
                        while tokens[i] != ('p', '}'):
                            if tokens[i] == ('p', ','):
                                i += 1
                                continue
                            bits.append(signal())
                        i += 1
                        pins[pin] = ('concat', bits)
                    else:
                        pins[pin] = signal()
                    expect(')')
                expect(')')
                expect(';')
                if inst in self.instances:
                    raise ValueError(f"{self.path}: instance {inst} twice")
                self.instances[inst] = (cell_name, pins)
                cell = cells.get(cell_name)
                if cell is None:
                    # An unknown master is judged only if a cone reaches it
                    for sig in pins.values():
                        if sig is not None and sig[0] == 'net':
                            self.unknown.setdefault(sig[1], (inst, cell_name))
                    continue
                for pin, sig in pins.items():
                    if pin in cell.outputs and sig is not None:
                        if sig[0] == 'concat':
                            for bit, part in enumerate(reversed(sig[1])):
                                if part[0] == 'net':
                                    self.drive(part[1], ('inst', inst, f"{pin}[{bit}]"))
                            continue
                        if sig[0] != 'net':
                            raise ValueError(f"{self.path}: output {inst}.{pin} drives a constant")
                        self.drive(sig[1], ('inst', inst, pin))
            else:
                raise ValueError(f"{self.path}: unexpected {value!r}")

    def drive(self, net, source):
        if net in self.driver:
            raise ValueError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = source



# -----------------------------------------------------------------------------
# Multilinear polynomials: {frozenset of variable names: integer coefficient}
# -----------------------------------------------------------------------------

ONE = {frozenset(): 1}


class TermBudget(Exception):
    pass


def poly_var(name):
    return {frozenset([name]): 1}


def poly_const(value):
    return dict(ONE) if value else {}


def poly_add(p, q, scale=1):
    result = dict(p)
    for term, coeff in q.items():
        result[term] = result.get(term, 0) + scale * coeff
    return {t: c for t, c in result.items() if c}


def poly_mul(p, q):
    result = {}
    for t1, c1 in p.items():
        for t2, c2 in q.items():
            term = t1 | t2
            result[term] = result.get(term, 0) + c1 * c2
    return {t: c for t, c in result.items() if c}


def poly_not(p):
    return poly_add(ONE, p, -1)


def poly_of(tree, values):
    """Polynomial of a Liberty function over its pins' polynomials."""
    kind = tree[0]
    if kind == 'id':
        return values[tree[1]]
    if kind == 'const':
        return poly_const(tree[1])
    if kind == 'not':
        return poly_not(poly_of(tree[1], values))
    a = poly_of(tree[1], values)
    b = poly_of(tree[2], values)
    ab = poly_mul(a, b)
    if kind == 'and':
        return ab
    if kind == 'or':
        return poly_add(poly_add(a, b), ab, -1)
    return poly_add(poly_add(a, b), ab, -2)      # xor


def truth(tree, values):
    """Value of a Liberty function on 0/1 pin values."""
    kind = tree[0]
    if kind == 'id':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - truth(tree[1], values)
    a, b = truth(tree[1], values), truth(tree[2], values)
    return {'and': a & b, 'or': a | b, 'xor': a ^ b}[kind]


# -----------------------------------------------------------------------------
# Cones of one netlist
# -----------------------------------------------------------------------------


class Cones:
    """Gate polynomials of one netlist, built from the registers' D pins
    back to the cut points, in topological order."""

    def __init__(self, netlist, cells, hold):
        self.netlist = netlist
        self.cells = cells
        self.hold = hold
        self.trees = {}
        self.polarity = {}
        self.gates = {}         # net -> polynomial over nets and cut points
        self.order = []         # nets, inputs before outputs
        self.cuts = set()

    def tree(self, cell_name, text):
        key = (cell_name, text)
        if key not in self.trees:
            self.trees[key] = parse_expr(text)
        return self.trees[key]

    def cell(self, inst):
        if inst not in self.netlist.instances:
            raise ValueError(f"no instance {inst}")
        cell_name = self.netlist.instances[inst][0]
        cell = self.cells.get(cell_name)
        if cell is None:
            raise ValueError(f"cell {cell_name} of {inst} is not in the Liberty")
        return cell

    def data_polarity(self, cell):
        """1 if the cell's state holds the inverse of D, with scan off."""
        if cell.name not in self.polarity:
            if cell.state is None or cell.state[0] != 'ff' or 'D' not in cell.inputs:
                raise ValueError(f"cell {cell.name} is not a D flip-flop")
            tree = self.tree(cell.name, cell.state[3])
            seen = set()
            for d in (0, 1):
                values = {pin: 0 for pin in cell.inputs}
                values['D'] = d
                seen.add((d, truth(tree, values)))
            if seen == {(0, 0), (1, 1)}:
                self.polarity[cell.name] = 0
            elif seen == {(0, 1), (1, 0)}:
                self.polarity[cell.name] = 1
            else:
                raise ValueError(f"cell {cell.name}: next state is not D or !D with scan off")
        return self.polarity[cell.name]

    def signal(self, sig):
        """Polynomial of a pin's connection: a net's variable or a constant."""
        if sig is None:
            raise ValueError("an unconnected input in a cone")
        if sig[0] == 'const':
            return poly_const(sig[1])
        if sig[0] == 'concat':
            raise ValueError("a cone reaches a bus pin")
        net = self.net(sig[1])
        # A constant net, such as a buffer of a held port, enters as its
        # value, so that the scan path drops out of a scan flop's next state
        gate = self.gates.get(net)
        if gate is not None and all(not term for term in gate):
            return dict(gate)
        return poly_var(net)

    def net(self, net):
        """Name of the variable of a net, with its gate polynomial recorded."""
        if net in self.gates or net in self.cuts:
            return net
        stack = [(net, False)]
        while stack:
            name, ready = stack.pop()
            if name in self.gates or name in self.cuts:
                continue
            inputs, build = self.source(name)
            if build is None:
                continue
            pending = [n for n in inputs if n not in self.gates and n not in self.cuts]
            if pending and not ready:
                stack.append((name, True))
                stack.extend((n, False) for n in pending)
                continue
            if pending:
                raise ValueError(f"a combinational loop through {name}")
            self.gates[name] = build()
            self.order.append(name)
        return net

    def source(self, net):
        """Input nets of a net's driver, sorted, and a builder of its
        polynomial, or ([], None) for a cut point, which is recorded."""
        if net in self.hold:
            return [], lambda: poly_const(self.hold[net])
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.netlist.unknown and net not in self.netlist.inputs:
                inst, cell_name = self.netlist.unknown[net]
                raise ValueError(f"net {net} meets {inst}, whose cell {cell_name} is not in the Liberty")
            self.cuts.add(net)
            return [], None
        if driver[0] == 'const':
            return [], lambda: poly_const(driver[1])
        if driver[0] == 'net':
            sig = driver[1]
            nets = [sig[1]] if sig[0] == 'net' else []
            return nets, lambda: self.signal(sig)
        _, inst, pin = driver
        cell = self.cell(inst)
        kind = cell.kind()
        if kind == 'comb':
            tree = self.tree(cell.name, cell.outputs[pin])
            pins = self.netlist.instances[inst][1]
            used = {p: pins.get(p) for p in expr_pins(tree)}
            nets = sorted({s[1] for s in used.values() if s is not None and s[0] == 'net'})
            return nets, lambda: poly_of(tree, {p: self.signal(s) for p, s in used.items()})
        if kind == 'ff':
            # The register's data-sense value is a cut point; its output pin
            # is a function of the state that holds it or its inverse
            data = f"register {inst}"
            self.cuts.add(data)
            _, var1, var2, _ = cell.state
            stored = poly_var(data)
            if self.data_polarity(cell):
                stored = poly_not(stored)
            tree = self.tree(cell.name, cell.outputs[pin])
            return [], lambda: poly_of(tree, {var1: stored, var2: poly_not(stored)})
        self.cuts.add(f"{kind} {inst}/{pin}")
        return [], lambda: poly_var(f"{kind} {inst}/{pin}")

    def next_state(self, inst):
        """Polynomial of a register's next state, in its data sense."""
        cell = self.cell(inst)
        self.data_polarity(cell)
        pins = self.netlist.instances[inst][1]
        tree = self.tree(cell.name, cell.state[3])
        value = poly_of(tree, {p: self.signal(pins.get(p)) for p in expr_pins(tree)})
        return poly_not(value) if self.data_polarity(cell) else value

    def rewrite_order(self):
        """Gate nets in the order of rewriting: a cell's outputs together
        (the sum and carry of an adder cancel only when both are in), and a
        cell only once every cell that reads it has been rewritten."""
        key = {}
        for net in self.order:
            driver = self.netlist.driver.get(net)
            key[net] = ('inst', driver[1]) if driver and driver[0] == 'inst' else ('net', net)
        nets_of = {}
        for net in self.order:
            nets_of.setdefault(key[net], []).append(net)
        readers = {k: set() for k in nets_of}
        for net in self.order:
            for term in self.gates[net]:
                for var in term:
                    if var in key and key[var] != key[net]:
                        readers[key[var]].add(key[net])
        waiting = {k: len(r) for k, r in readers.items()}
        read_by = {k: set() for k in nets_of}
        for k, r in readers.items():
            for reader in r:
                read_by[reader].add(k)
        # Depth first from the outputs, in the order of the cones' building
        position = {k: i for i, k in enumerate(dict.fromkeys(key[n] for n in self.order))}
        ready = sorted((k for k, n in waiting.items() if n == 0), key=position.get)
        result = []
        while ready:
            k = ready.pop()
            result.extend(nets_of[k])
            for source in sorted(read_by[k], key=position.get):
                waiting[source] -= 1
                if waiting[source] == 0:
                    ready.append(source)
        if len(result) != len(self.order):
            raise ValueError("the cones' cells do not form an acyclic graph")
        return result

    def rewrite(self, poly, budget):
        """Replaces every gate net by its polynomial, outputs first."""
        largest = len(poly)
        self.rewritten = 0
        for net in self.rewrite_order():
            hits = [(t, c) for t, c in poly.items() if net in t]
            if not hits:
                continue
            self.rewritten += 1
            gate = self.gates[net]
            for term, _ in hits:
                del poly[term]
            for term, coeff in hits:
                rest = term - {net}
                for gate_term, gate_coeff in gate.items():
                    new = rest | gate_term
                    poly[new] = poly.get(new, 0) + coeff * gate_coeff
            poly = {t: c for t, c in poly.items() if c}
            largest = max(largest, len(poly))
            if largest > budget:
                raise TermBudget(f"more than {budget} terms")
        return poly, largest


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def find_register(netlist, template, index):
    pattern = re.compile(template.replace('{}', str(index)))
    names = [name for name in netlist.instances if pattern.fullmatch(name)]
    if len(names) != 1:
        raise ValueError(f"{len(names)} instances match {pattern.pattern}")
    return names[0]


def counterexample(remainder, cuts):
    """An input at which a non-zero remainder is not zero: the variables of
    one of its smallest terms at 1, every other cut point at 0."""
    term = min(remainder, key=lambda t: (len(t), sorted(t)))
    ones = sorted(term)
    return ones, remainder[term]


def prove(netlist, cells, hold, args):
    cones = Cones(netlist, cells, hold)
    ok = True
    for group in range(args.groups):
        outputs = [find_register(netlist, args.outputs, group * args.output_width + k)
                   for k in range(args.output_width)]
        inputs = [find_register(netlist, args.inputs, group * args.input_width + j)
                  for j in range(args.input_width)]
        diff = {}
        for k, name in enumerate(outputs):
            diff = poly_add(diff, cones.next_state(name), 1 << k)
        for name in inputs:
            diff = poly_add(diff, poly_var(f"register {name}"), -1)
        try:
            remainder, largest = cones.rewrite(diff, args.terms)
        except TermBudget as error:
            print(f"FAIL {netlist.path} group {group}: undecided, {error}")
            ok = False
            continue
        support = set().union(*remainder) if remainder else set()
        label = f"{netlist.path} group {group}: {outputs[0]} .. {outputs[-1]}"
        if not remainder:
            print(f"PROVED {label} = count of {len(inputs)} registers; "
                  f"{cones.rewritten} nets rewritten, at most {largest} terms")
        else:
            ones, value = counterexample(remainder, support)
            ok = False
            print(f"FAIL {label}: remainder of {len(remainder)} terms over {len(support)} variables; "
                  f"with {', '.join(ones) or 'every cut point at 0'}{' at 1, the others 0' if ones else ''}, "
                  f"the weighted next state minus the count is {value}")
    return ok


def main(argv=None):
    parser = argparse.ArgumentParser(description="Population counts proved in flat gate-level netlists")
    parser.add_argument('--netlist', required=True, action='append', help='flat Verilog netlist (repeat)')
    parser.add_argument('--liberty', required=True, action='append', help='Liberty file or glob pattern (repeat)')
    parser.add_argument('--outputs', required=True,
                        help="regular expression of an output register's instance, {} for its index")
    parser.add_argument('--output-width', type=int, required=True, help='output registers of a group')
    parser.add_argument('--inputs', required=True,
                        help="regular expression of an input register's instance, {} for its index")
    parser.add_argument('--input-width', type=int, required=True, help='input registers of a group')
    parser.add_argument('--groups', type=int, default=1)
    parser.add_argument('--hold', action='append', default=[], help='input port held constant, PORT=0 or PORT=1')
    parser.add_argument('--terms', type=int, default=2_000_000, help='term budget of one rewriting')
    args = parser.parse_args(argv)

    if (1 << args.output_width) <= args.input_width:
        print(f"FAIL: {args.output_width} output bits cannot count {args.input_width} inputs")
        return 1
    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        print(f"FAIL: no Liberty file matches {' '.join(args.liberty)}")
        return 1
    cells = read_liberty(paths)
    print(f"liberty: {len(paths)} files, {len(cells)} cells")
    hold = {}
    for item in args.hold:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            print(f"FAIL: --hold {item}: the value must be 0 or 1")
            return 1
        hold[port] = int(value)

    ok = True
    for path in args.netlist:
        try:
            netlist = Netlist(path, cells)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL: {path}: {error}")
            ok = False
            continue
        missing = [port for port in hold if port not in netlist.inputs]
        if missing:
            print(f"FAIL: {path}: held ports {' '.join(missing)} are not input ports")
            ok = False
            continue
        print(f"netlist: {path}: {len(netlist.instances)} instances")
        try:
            ok = prove(netlist, cells, hold, args) and ok
        except ValueError as error:
            print(f"FAIL: {path}: {error}")
            ok = False
    groups = args.groups * len(args.netlist)
    print(f"{'PASS' if ok else 'FAIL'}: {'every' if ok else 'not every'} one of {groups} groups proved "
          f"({args.groups} in each of {len(args.netlist)} netlists)")
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
