#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# -----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys

SCAN_CHAINS = 12
BENCH_TOP = "scan_shift_tb"
BENCH_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def group_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise CheckError("unbalanced braces in a Liberty group")


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        yield match.group(1).strip(), text[match.end():group_end(text, match.end() - 1)]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_attributes(body):
    # Nested groups are cut out, because a timing arc also has a direction
    flat = []
    position = 0
    for match in re.finditer(r"\{", body):
        if match.start() < position:
            continue
        flat.append(body[position:match.start()])
        position = group_end(body, match.start())
    flat.append(body[position:])
    return "".join(flat)


def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            name = match.group(1).strip()
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = describe_cell(name, text[match.end():end])
    return cells


def describe_cell(name, body):
    cell = {"name": name, "inputs": [], "outputs": {}, "ff": None, "latch": None,
            "clock_gate": "clock_gating_integrated_cell" in body or "statetable" in body}
    for pin, pin_body in groups(body, "pin"):
        own = own_attributes(pin_body)
        direction = attribute(own, "direction")
        if direction == "input":
            cell["inputs"].append(pin)
        elif direction == "output":
            cell["outputs"][pin] = attribute(own, "function")
    for states, ff_body in groups(body, "ff"):
        cell["ff"] = {"states": [state.strip() for state in states.split(",")],
                      "next_state": attribute(ff_body, "next_state"),
                      "clocked_on": attribute(ff_body, "clocked_on")}
    for states, latch_body in groups(body, "latch"):
        cell["latch"] = {"states": [state.strip() for state in states.split(",")],
                         "data_in": attribute(latch_body, "data_in"),
                         "enable": attribute(latch_body, "enable")}
    return cell


# Liberty operators (! ' not, * & or a space and, + | or, ^ xor)
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"cannot read the function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"the function {expression} names {token}")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read the function {expression}")
    return result


def complements_state(function, states):
    outputs = []
    for first in (False, True):
        values = {states[0]: first}
        if len(states) > 1:
            values[states[1]] = not first
        outputs.append(evaluate(function, values))
    if outputs[0] == outputs[1]:
        raise CheckError(f"the output function {function} is not a state variable")
    return outputs[0]


# Role on a chain, the pins passed and whether the cell inverts
def classify(cell):
    inputs = cell["inputs"]
    if cell["clock_gate"]:
        return {"role": "clock_gate"}
    if cell["ff"]:
        ff = cell["ff"]
        if "SI" not in inputs or "SE" not in inputs:
            return {"role": "flop"}
        outputs = [pin for pin, function in cell["outputs"].items() if function]
        if len(outputs) != 1:
            raise CheckError(f"{cell['name']} has {len(outputs)} flop outputs")
        stored = {}
        for scan_in in (False, True):
            results = set()
            for data in (False, True):
                values = {pin: False for pin in inputs}
                values.update({"SE": True, "D": data, "SI": scan_in})
                results.add(evaluate(ff["next_state"], values))
            if len(results) != 1:
                raise CheckError(f"{cell['name']} does not store SI alone while SE is high")
            stored[scan_in] = results.pop()
        if stored[False] == stored[True]:
            raise CheckError(f"{cell['name']} does not store SI while SE is high")
        inverts = stored[False] ^ complements_state(cell["outputs"][outputs[0]], ff["states"])
        return {"role": "scan_flop", "input": "SI", "output": outputs[0], "inverts": inverts}
    if cell["latch"]:
        latch = cell["latch"]
        outputs = [pin for pin, function in cell["outputs"].items() if function]
        data = latch["data_in"]
        if len(outputs) != 1 or data not in inputs:
            return {"role": "latch"}
        inverts = complements_state(cell["outputs"][outputs[0]], latch["states"])
        return {"role": "lockup", "input": data, "output": outputs[0], "inverts": inverts,
                "clock": re.sub(r"[!()\s']", "", latch["enable"] or "")}
    if len(inputs) == 1 and len(cell["outputs"]) == 1:
        output, function = next(iter(cell["outputs"].items()))
        if function:
            high = evaluate(function, {inputs[0]: True})
            low = evaluate(function, {inputs[0]: False})
            if high != low:
                return {"role": "inverter" if low else "buffer", "input": inputs[0],
                        "output": output, "inverts": low}
    return {"role": "logic"}


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        tokens = [token[1:] if token.startswith("\\") else token
                  for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.ports = {}
        self.instances = []
        self.assigns = {}
        self.modules = []
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise CheckError(f"{path}: unexpected {tokens[position]} outside a module")
            name = tokens[position + 1]
            self.modules.append(name)
            position = tokens.index(";", position) + 1
            position = self.read_body(tokens, position, name == top)
        if top not in self.modules:
            raise CheckError(f"{path} holds no module {top}")
        if len(self.modules) > 1:
            raise CheckError(f"{path} is not flat: it holds {', '.join(self.modules)}")

    def read_body(self, tokens, position, keep):
        while True:
            token = tokens[position]
            if token == "endmodule":
                return position + 1
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if not keep:
                continue
            if token in ("input", "output", "inout"):
                width = 1
                names = statement[1:]
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports[name] = (token, width)
            elif token in ("wire", "supply0", "supply1"):
                continue
            elif token == "assign":
                equals = statement.index("=")
                self.assigns[self.net(statement[1:equals])] = self.net(statement[equals + 1:])
            else:
                self.instances.append(self.instance(statement))

    @staticmethod
    def net(tokens):
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        if len(tokens) == 1:
            return tokens[0]
        return " ".join(tokens)

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            raise CheckError(f"cannot read the statement {' '.join(statement[:8])}")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise CheckError(f"cannot read the connections of {name}")
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            position = start
            while statement[position] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
            if position > start:
                pins[pin] = self.net(statement[start:position])
            position += 1
        return cell, name, pins


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

def is_spare(name, prefix):
    return bool(prefix) and name.startswith(prefix)


def trace_chains(netlist, roles, spare_prefix=""):
    drivers = {}
    for cell, name, pins in netlist.instances:
        role = roles.get(cell)
        for pin, net in pins.items():
            if role and pin in role["outputs"]:
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers")
                drivers[net] = (cell, name, pins)

    if netlist.ports.get("scan_in") != ("input", SCAN_CHAINS):
        raise CheckError(f"the netlist has no {SCAN_CHAINS}-bit input scan_in")
    if netlist.ports.get("scan_out") != ("output", SCAN_CHAINS):
        raise CheckError(f"the netlist has no {SCAN_CHAINS}-bit output scan_out")

    chains = []
    seen = {}
    for index in range(SCAN_CHAINS):
        net = f"scan_out[{index}]"
        flops, lockups, inverts = [], [], False
        while True:
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    raise CheckError(f"chain {index} starts at {net}")
                break
            if net not in drivers:
                raise CheckError(f"chain {index} reaches {net}, which no cell drives")
            cell, name, pins = drivers[net]
            role = roles[cell]
            if role["role"] not in ("scan_flop", "lockup", "buffer", "inverter"):
                raise CheckError(f"chain {index} passes through {name} ({cell}, {role['role']})")
            if role["output"] not in pins or pins[role["output"]] != net:
                raise CheckError(f"chain {index} leaves {name} on a pin other than {role['output']}")
            if role["role"] == "scan_flop":
                if is_spare(name, spare_prefix):
                    raise CheckError(f"chain {index} passes through the unused spare {name}")
                if name in seen:
                    raise CheckError(f"{name} is on chains {seen[name]} and {index}")
                seen[name] = index
                flops.append(name)
            elif role["role"] == "lockup":
                lockups.append((name, pins.get(role["clock"], "open")))
            inverts ^= role["inverts"]
            if role["input"] not in pins:
                raise CheckError(f"chain {index} ends at the open pin {role['input']} of {name}")
            net = pins[role["input"]]
        flops.reverse()
        lockups.reverse()
        chains.append({"index": index, "flops": flops, "lockups": lockups, "inverts": inverts})

    # Unused spares stand on no chain and are not counted
    scan_flops = [name for cell, name, _ in netlist.instances
                  if roles[cell]["role"] == "scan_flop" and not is_spare(name, spare_prefix)]
    on_chains = {name for chain in chains for name, _ in chain["lockups"]}
    off_chains = [name for cell, name, _ in netlist.instances
                  if roles[cell]["role"] in ("flop", "latch", "lockup") and name not in on_chains
                  and not is_spare(name, spare_prefix)]
    if off_chains:
        raise CheckError(f"{len(off_chains)} plain flops or latches are on no chain, such as {off_chains[0]}")
    total = sum(len(chain["flops"]) for chain in chains)
    if total != len(scan_flops):
        missing = sorted(set(scan_flops) - set(seen))
        raise CheckError(f"the chains hold {total} of {len(scan_flops)} scan flops, missing {missing[:3]}")
    if any(not chain["flops"] for chain in chains):
        raise CheckError("a chain holds no flop")
    return chains, len(scan_flops)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran out of time, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{''.join(tail)}")


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def write_cell_models(out, liberty, cells):
    script = os.path.join(out, "cells.ys")
    target = os.path.join(out, "cells.v")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write("select -none\n")
        for cell in sorted(cells):
            handle.write(f"select -add {cell}\n")
        handle.write(f"write_verilog -noattr -selected {target}\n")
    run(["yosys", "-q", "-l", os.path.join(out, "cells.log"), "-s", script], os.path.join(out, "yosys.out"))
    generated = module_names([target])
    missing = sorted(set(cells) - generated)
    if missing:
        raise CheckError(f"no model of {', '.join(missing)}: Liberty gives no function")
    return target


def write_chain_header(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = "".join("1" if chain["inverts"] else "0" for chain in reversed(chains))
    with open(path, "w") as handle:
        handle.write("// Written by tb/scan/scan_shift.py from the netlist's chain trace\n")
        handle.write(f"localparam int CHAIN_LENGTH [{len(chains)}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit [{len(chains) - 1}:0] CHAIN_INVERTED = {len(chains)}'b{inverted};\n")


def write_chain_report(path, chains, scan_flop_count, spare_note=""):
    with open(path, "w") as handle:
        handle.write(f"{'chain':>5} {'length':>6} {'inverted':>8} {'lockups':>7}  first flop / last flop\n")
        for chain in chains:
            handle.write(f"{chain['index']:>5} {len(chain['flops']):>6} {'yes' if chain['inverts'] else 'no':>8} "
                         f"{len(chain['lockups']):>7}  {chain['flops'][0]} / {chain['flops'][-1]}\n")
            for name, clock in chain["lockups"]:
                handle.write(f"{'':>30}lockup {name} on {clock}\n")
        handle.write(f"total {sum(len(chain['flops']) for chain in chains)} of {scan_flop_count} scan flops"
                     f"{spare_note}\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist of rri and shifts patterns through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models that take the place of Liberty ones")
    parser.add_argument("--top", default="rri")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare-prefix", metavar="PREFIX", default="",
                        help="name prefix of unused spare cells, which stand on no chain")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)

    # Netlist and cells
    netlist = Netlist(arguments.netlist, arguments.top)
    used = {cell for cell, _, _ in netlist.instances}
    modelled = module_names(arguments.models)
    library = read_liberty_cells(arguments.liberty, used)

    # Fill, tap and decap cells have no Liberty view; they connect nothing, so an empty module will do
    connected = {cell for cell, _, pins in netlist.instances if pins}
    physical = sorted(used - modelled - set(library) - connected)
    unknown = sorted(used - modelled - set(library) - set(physical))
    if unknown:
        raise CheckError(f"no Liberty cell or model for {', '.join(unknown)}")
    physical_models = os.path.join(arguments.out, "physical.v")
    with open(physical_models, "w") as handle:
        for cell in physical:
            handle.write(f"module {cell};\nendmodule\n")

    roles = {}
    for cell in used:
        if cell in library:
            role = classify(library[cell])
            role["outputs"] = set(library[cell]["outputs"])
        else:
            role = {"role": "physical" if cell in physical else "macro", "outputs": set()}
        roles[cell] = role

    # Chains
    chains, scan_flop_count = trace_chains(netlist, roles, arguments.spare_prefix)
    spares = sum(1 for cell, name, _ in netlist.instances
                 if roles[cell]["role"] in ("scan_flop", "flop") and is_spare(name, arguments.spare_prefix))
    spare_note = f", {spares} spare flops {arguments.spare_prefix}* left out" if arguments.spare_prefix else ""
    write_chain_report(os.path.join(arguments.out, "chains.txt"), chains, scan_flop_count, spare_note)
    with open(os.path.join(arguments.out, "chains.txt")) as handle:
        print(handle.read(), end="")
    write_chain_header(os.path.join(arguments.out, "scan_chains.svh"), chains)

    # Clock gates of other sizes and flavours behave as the modelled one, whose
    # function Liberty leaves out
    gate_models = [cell for cell in modelled if roles.get(cell, {}).get("role") == "clock_gate"
                   or cell.startswith("ICG")]
    gates = sorted(cell for cell in used - modelled if roles[cell]["role"] == "clock_gate")
    if gates and not gate_models:
        raise CheckError(f"no model for the clock gates {', '.join(gates)}")
    with open(physical_models, "a") as handle:
        for cell in gates:
            handle.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  {sorted(gate_models)[0]} model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         f"endmodule\n")

    # Cell models
    cells = write_cell_models(arguments.out, arguments.liberty, used - modelled - set(physical) - set(gates))

    # Build
    objects = os.path.join(arguments.out, "obj")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-j", str(arguments.threads), "--x-initial", "unique", "--x-assign", "unique",
         "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-groups", str(arguments.threads),
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         "--timescale", "1ns/1ps", "--top-module", BENCH_TOP, "-Mdir", objects,
         f"+incdir+{arguments.out}", cells, physical_models, *arguments.models, os.path.abspath(arguments.netlist), BENCH_FILE],
        os.path.join(arguments.out, "build.log"), timeout=arguments.timeout)

    # Shift
    log = os.path.join(arguments.out, "run.log")
    run([os.path.join(objects, f"V{BENCH_TOP}"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
        log, timeout=arguments.timeout)
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    print("\n".join(line for line in lines if line.startswith(("chain", "SCAN"))))
    if not lines or lines[-1] != "SCAN PASS" or any(line.startswith("SCAN FAIL") for line in lines):
        raise CheckError(f"the shift simulation failed, see {log}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
