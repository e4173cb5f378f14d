#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import ast
import gzip
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter

LEAF_TYPES = re.compile(r"^(DFF|SDF|ICG|fakeregfile|TIE)")
BUFFER_TYPES = re.compile(r"^BUFx")


def fail(message):
    print(f"netlist patch: FAIL, {message}")
    sys.exit(1)


# Flatten a hierarchical Yosys JSON netlist
# Instances are named by their path with '/', as OpenROAD names them after linking.
class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        self.modules = data["modules"]
        if top not in self.modules:
            fail(f"{path} has no module {top}")
        self.cells = {}
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        top_module = self.modules[top]
        bits = {}
        for name, port in top_module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index}]" if width > 1 else name
                bits[bit] = ("P", key)
                if port["direction"] == "input":
                    self.inputs[key] = ("P", key)
                else:
                    self.outputs[key] = ("P", key)
        self.flatten(top, "", bits)
        for name, cell in self.cells.items():
            for pin, nets in cell["outputs"].items():
                for index, net in enumerate(nets):
                    self.driver[net] = (name, pin, index)

    def net(self, bits, bit, prefix):
        if isinstance(bit, str):
            return ("C", bit)
        if bit not in bits:
            bits[bit] = ("N", prefix, bit)
        return bits[bit]

    def flatten(self, module_name, prefix, bits):
        module = self.modules[module_name]
        for name, cell in module.get("cells", {}).items():
            path = prefix + name
            connections = cell["connections"]
            child = self.modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                child_bits = {}
                for port, spec in child["ports"].items():
                    for child_bit, parent_bit in zip(spec["bits"], connections.get(port, [])):
                        child_bits[child_bit] = self.net(bits, parent_bit, prefix)
                self.flatten(cell["type"], path + "/", child_bits)
                continue
            directions = cell.get("port_directions", {})
            if not directions and connections:
                fail(f"cell {path} ({cell['type']}) has no pin directions")
            entry = {"type": cell["type"], "inputs": {}, "outputs": {}}
            for pin, pin_bits in connections.items():
                side = "outputs" if directions[pin] == "output" else "inputs"
                entry[side][pin] = [self.net(bits, bit, prefix) for bit in pin_bits]
            self.cells[path] = entry

    def is_leaf(self, cell):
        return bool(LEAF_TYPES.match(self.cells[cell]["type"]))


# Name a cell's function without its drive and threshold voltage
def function_name(cell_type):
    match = re.match(r"^([A-Z]+[0-9]*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$", cell_type)
    return match.group(1) if match else cell_type


# Give every net a structural signature
# Buffers are transparent, since placement removes and repair adds them, and a gate is known by its
# function, since repair resizes. Registers, clock gates, macros, ties, ports and constants are the
# leaves.
class Signatures:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def leaf(self, net):
        netlist = self.netlist
        if net[0] == "C":
            return ("const", net[1])
        if net[0] == "P" and net[1] in netlist.inputs:
            return ("port", net[1])
        if net not in netlist.driver:
            return ("undriven",)
        cell, pin, index = netlist.driver[net]
        kind = netlist.cells[cell]["type"]
        if kind.startswith("TIEHI"):
            return ("const", "1")
        if kind.startswith("TIELO"):
            return ("const", "0")
        if netlist.is_leaf(cell):
            width = len(netlist.cells[cell]["outputs"][pin])
            return ("leaf", cell, f"{pin}[{index}]" if width > 1 else pin)
        return None

    def of(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.memo[net] = self.intern(leaf)
                stack.pop()
                continue
            cell, pin, _ = self.netlist.driver[net]
            entry = self.netlist.cells[cell]
            inputs = [entry["inputs"][name][0] for name in sorted(entry["inputs"])]
            pending = [source for source in inputs if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if BUFFER_TYPES.match(entry["type"]):
                self.memo[net] = self.memo[inputs[0]]
            else:
                key = ("gate", function_name(entry["type"]), pin, tuple(self.memo[source] for source in inputs))
                self.memo[net] = self.intern(key)
            stack.pop()
        return self.memo[start]


# Read cell functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    python = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]*", python):
                        fail(f"{path}: function of {cell}/{pin} not read: {expression}")
                    functions[(cell, pin)] = compile(python.strip(), f"{cell}/{pin}", "eval")
                    functions[(cell, pin, "tree")] = ast.parse(python.strip(), mode="eval").body
    if not functions:
        fail("no cell functions read")
    return functions


# Prove two cones equal with z3
# Both cones become one SMT-LIB problem over their leaves, shared by name, and z3 looks for an
# assignment on which they differ. A leaf that only one cone reads is free, so a cone that reads a
# new register is equal only if that register cannot change it.
def prove_equal(functions, pairs):
    names = {}
    lines = ["(set-logic QF_UF)"]

    def term(node, pins):
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {term(node.left, pins)} {term(node.right, pins)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand, pins)})"
        if isinstance(node, ast.Name):
            return pins[node.id]
        fail(f"function node {ast.dump(node)} not handled")

    def define(netlist, signatures, start, side):
        stack = [start]
        while stack:
            net = stack[-1]
            key = (side, net)
            if key in names:
                stack.pop()
                continue
            leaf = signatures.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    names[key] = "true" if leaf[1] == "1" else "false"
                else:
                    symbol = "|" + "/".join(str(part) for part in leaf).replace("|", "_") + "|"
                    if symbol not in names.values():
                        lines.append(f"(declare-const {symbol} Bool)")
                    names[key] = symbol
                stack.pop()
                continue
            cell, pin, _ = netlist.driver[net]
            entry = netlist.cells[cell]
            pending = [bits[0] for bits in entry["inputs"].values() if (side, bits[0]) not in names]
            if pending:
                stack.extend(pending)
                continue
            pins = {name: names[(side, bits[0])] for name, bits in entry["inputs"].items()}
            symbol = f"n{len(names)}"
            lines.append(f"(define-fun {symbol} () Bool {term(functions[(entry['type'], pin, 'tree')], pins)})")
            names[key] = symbol
            stack.pop()
        return names[(side, start)]

    differences = []
    for old, old_signatures, old_net, new, new_signatures, new_net in pairs:
        differences.append(f"(not (= {define(old, old_signatures, old_net, 'old')} {define(new, new_signatures, new_net, 'new')}))")
    lines.append(f"(assert (or {' '.join(differences)}))" if len(differences) > 1 else f"(assert {differences[0]})")
    lines.append("(check-sat)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2") as problem:
        problem.write("\n".join(lines) + "\n")
        problem.flush()
        result = subprocess.run(["z3", "-T:600", problem.name], capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        fail(f"z3 gave no answer: {answer} {result.stderr.strip()}")
    return answer == "unsat"


# List endpoints: every input of a leaf cell, and every output port
def endpoints(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        if not netlist.is_leaf(name) or cell["type"].startswith("TIE"):
            continue
        for pin, nets in cell["inputs"].items():
            for index, net in enumerate(nets):
                key = (name, f"{pin}[{index}]" if len(nets) > 1 else pin)
                found[key] = net
    for port, net in netlist.outputs.items():
        found[("port", port)] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release netlist, Yosys JSON")
    parser.add_argument("new", help="patched netlist, Yosys JSON")
    parser.add_argument("--top", default="demod_lane")
    parser.add_argument("--out", required=True, help="Tcl patch for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cell functions")
    args = parser.parse_args()

    print(f"netlist patch: reading {args.old} and {args.new}")
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    print(f"netlist patch: {len(old.cells)} cells before, {len(new.cells)} after")

    # Compare endpoint cones by structure
    # Both netlists share one table of signatures, so equal structures get equal numbers.
    table = {}
    old_signatures = Signatures(old, table)
    new_signatures = Signatures(new, table)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    removed = sorted(set(old_ends) - set(new_ends))

    restructured = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
        elif old_signatures.of(old_ends[key]) != new_signatures.of(net):
            restructured.append(key)
    print(f"netlist patch: {len(restructured)} endpoints differ in structure")

    # Keep only the endpoints whose function changed
    # Synthesis can restructure a module whose logic did not change, so each cone that differs in
    # structure is proved against its release cone by z3. An endpoint proved equal keeps its cells.
    functions = read_functions(args.liberty)
    changed = []
    for key in restructured:
        pair = (old, old_signatures, old_ends[key], new, new_signatures, new_ends[key])
        if not prove_equal(functions, [pair]):
            changed.append(key)
    print(f"netlist patch: {len(changed)} endpoints changed in function, {len(restructured) - len(changed)} proved equal by z3")
    new_cells = sorted(name for name in new.cells if name not in old.cells and new.is_leaf(name))
    print(f"netlist patch: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed, "
          f"{len(new_cells)} new registers")
    with open(args.report, "w") as report:
        for kind, keys in (("changed", changed), ("added", added), ("removed", removed)):
            for cell, pin in keys:
                report.write(f"{kind} {cell}/{pin}\n")
    for kind, keys in (("changed", changed), ("added", added), ("removed", removed)):
        modules = Counter(cell.split("/")[0] for cell, _ in keys)
        if keys:
            print(f"netlist patch: {kind} by unit: " + ", ".join(f"{m} {n}" for m, n in sorted(modules.items())))

    # Removed registers are not handled
    if removed:
        fail(f"{len(removed)} endpoints of the release netlist are gone, first {removed[0]}")

    write_patch(args, old, new, old_signatures, new_signatures, changed + added, new_cells)


# Copy the cones of the changed endpoints
# Every gate of a changed cone is copied, shared logic too, so no existing net gains a driver. A
# cone ends at registers, clock gates, macros, ports and constants, which the stage finds by name.
def write_patch(args, old, new, old_signatures, signatures, keys, new_cells):
    prefix = args.prefix
    copied = {}
    nets = {}
    lines = []

    # Index the release netlist's gate outputs by signature
    # A gate of a changed cone whose structure the release netlist already has is taken from there.
    # Buffers are skipped, since placement removed most of them.
    kept = {}
    for net, (cell, pin, _) in old.driver.items():
        entry = old.cells[cell]
        if old.is_leaf(cell) or BUFFER_TYPES.match(entry["type"]):
            continue
        kept.setdefault(old_signatures.of(net), (cell, pin))
    reused = set()

    def reference(net):
        leaf = signatures.leaf(net)
        if leaf is not None:
            if leaf[0] == "leaf":
                return f"{{pin {{{leaf[1]}}} {leaf[2]}}}"
            if leaf[0] == "port":
                return f"{{port {{{leaf[1]}}}}}"
            if leaf[0] == "const":
                return f"{{const {leaf[1]}}}"
            fail(f"net {net} has no driver")
        cell, pin, _ = new.driver[net]
        entry = new.cells[cell]
        if BUFFER_TYPES.match(entry["type"]):
            return reference(entry["inputs"]["A"][0])
        existing = kept.get(signatures.of(net))
        if existing is not None:
            reused.add(existing)
            return f"{{pin {{{existing[0]}}} {existing[1]}}}"
        if cell not in copied:
            copy_cell(cell)
        return f"{{net {nets[(cell, pin)]}}}"

    def copy_cell(cell):
        entry = new.cells[cell]
        unit = cell.rsplit("/", 1)[0] + "/" if "/" in cell else ""
        name = f"{unit}{prefix}_{len(copied)}"
        copied[cell] = name
        for pin in entry["outputs"]:
            nets[(cell, pin)] = f"{prefix}_net_{len(nets)}"
        pins = [f"{pin} {{net {nets[(cell, pin)]}}}" for pin in sorted(entry["outputs"])]
        for pin in sorted(entry["inputs"]):
            pins.append(f"{pin} {reference(entry['inputs'][pin][0])}")
        lines.append(f"  {{{{{name}}} {entry['type']} {{{' '.join(pins)}}}}}")

    # Registers new in the patch, each beside the register of the same clock with the nearest name
    flops = []
    for cell in new_cells:
        entry = new.cells[cell]
        if not entry["type"].startswith("DFF"):
            fail(f"new leaf cell {cell} ({entry['type']}) is not a flop")
        clock = signatures.of(entry["inputs"]["CLK"][0])
        best = None
        for other, other_entry in new.cells.items():
            if other in new_cells or not other_entry["type"].startswith("DFF") or other not in old.cells:
                continue
            if signatures.of(other_entry["inputs"]["CLK"][0]) != clock:
                continue
            shared = len(commonprefix(cell, other))
            if best is None or shared > best[0]:
                best = (shared, other)
        if best is None:
            fail(f"new flop {cell} has no register on its clock")
        flops.append(f"  {{{{{cell}}} {entry['type']} {{{best[1]}}}}}")

    # Endpoints and their new drivers
    # The clock pins of new flops are left to the stage, which takes the sibling's tree net.
    endpoints_out = []
    new_flops = set(new_cells)
    for cell, pin in keys:
        if cell in new_flops and pin == "CLK":
            continue
        if cell == "port":
            fail(f"output port {pin} changed, which the stage does not handle")
        net = new.cells[cell]["inputs"][pin.split("[")[0]]
        index = int(pin.split("[")[1][:-1]) if "[" in pin else 0
        endpoints_out.append(f"  {{{{{cell}}} {pin} {reference(net[index])}}}")

    with open(args.out, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from the release and patched netlists; do not edit\n")
        out.write("set patch_flops {\n" + "\n".join(flops) + "\n}\n")
        out.write("set patch_cells {\n" + "\n".join(lines) + "\n}\n")
        out.write("set patch_endpoints {\n" + "\n".join(endpoints_out) + "\n}\n")
    types = Counter(new.cells[cell]["type"] for cell in copied)
    print(f"netlist patch: {len(flops)} flops, {len(copied)} gates and {len(endpoints_out)} endpoints written to {args.out}, "
          f"{len(reused)} gate outputs of the release netlist reused")
    print("netlist patch: gates " + ", ".join(f"{n} {t}" for t, n in types.most_common()))


def commonprefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


if __name__ == "__main__":
    main()
