#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")
LINK_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(L|SL|R)$")
CLOCK_PORTS = ("core_clk", "cfg_clk")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def fail(message):
    print(f"trace: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Read the flat netlist into pins and nets
class Netlist:
    def __init__(self, path, top):
        text = path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            fail(f"no module {top} in {path}")
        body = match.group(1)

        self.alias = {}
        self.loads = defaultdict(list)
        self.driver = defaultdict(list)
        self.cells = {}
        self.gates = set()

        # Skip the port list
        for statement in self.statements(body)[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.join(plain(left), plain(right))
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"cannot read statement: {statement[:120]}")
            master, name, pins = instance.group(1), plain(instance.group(2)), instance.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                net = net.strip()
                if net and not net.startswith("{"):
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)

        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[self.find(net)].append((name, pin))
                else:
                    self.loads[self.find(net)].append((name, pin))

    @staticmethod
    def statements(body):
        return [part.strip() for part in body.split(";")]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[right] = left

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        net = self.cells[name][1].get(pin)
        return self.find(net) if net is not None else None


# Check that a net carries scan_en, through buffers and pairs of inverters
def is_scan_enable(netlist, net):
    inverted = False
    for _ in range(64):
        if net == netlist.find("scan_en"):
            return not inverted
        drivers = netlist.driver[net]
        if len(drivers) != 1:
            return False
        cell, _ = drivers[0]
        master = netlist.master(cell)
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return False
        inverted ^= bool(INVERTER.match(master))
        net = netlist.pin_net(cell, "A")
    return False


# Walk buffers, inverters and scan_en gates from a net to the next scan input or port
# An AND2 passes the chain only where its other input is scan_en. Any other AND2 on a flop output
# is functional logic, so a gate that lost scan_en stops the chain there.
def next_stages(netlist, net, targets):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in targets:
            found.append(("port", targets[net], inversions))
        for cell, pin in netlist.loads[net]:
            master = netlist.master(cell)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", cell, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = netlist.pin_net(cell, "Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
            elif LINK_GATE.match(master) and pin in ("A", "B"):
                other = netlist.pin_net(cell, "B" if pin == "A" else "A")
                output = netlist.pin_net(cell, "Y")
                if other is not None and output is not None and is_scan_enable(netlist, other):
                    netlist.gates.add(cell)
                    pending.append((output, inversions))
    return found


# Find the port behind a clock pin
def clock_source(netlist, net):
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        drivers = netlist.driver[net]
        if len(drivers) != 1:
            return None
        cell, _ = drivers[0]
        master = netlist.master(cell)
        if CLOCK_GATE.match(master):
            net = netlist.pin_net(cell, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin_net(cell, "A")
        else:
            return None
    return None


def trace(netlist):
    scan_out = {netlist.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    chains = []
    problems = []
    for index in range(CHAINS):
        net = netlist.find(f"scan_in[{index}]")
        flops = []
        inversions = 0
        clocks = set()
        end = None
        while True:
            stages = next_stages(netlist, net, scan_out)
            if len(stages) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                if not stages:
                    problems.append(f"chain {index} stops after {len(flops)} flops at {where}")
                else:
                    names = ", ".join(name if kind == "flop" else f"scan_out[{name}]" for kind, name, _ in stages)
                    problems.append(f"chain {index} branches after {where} to {names}")
                break
            kind, name, extra = stages[0]
            inversions += extra
            if kind == "port":
                end = name
                break
            if name in flops:
                problems.append(f"chain {index} loops at {name}")
                break
            flops.append(name)
            inversions += 1
            clocks.add(clock_source(netlist, netlist.pin_net(name, "CLK")))
            net = netlist.pin_net(name, "QN")
        if end is not None and end != index:
            problems.append(f"chain {index} ends on scan_out[{end}]")
        if None in clocks or len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks or has a clock from no port: {sorted(map(str, clocks))}")
        chains.append({
            "index": index,
            "flops": flops,
            "inverts": inversions % 2,
            "clock": next(iter(clocks)) if len(clocks) == 1 else "unknown",
            "complete": end == index,
        })
    for index in range(CHAINS):
        drivers = netlist.driver[netlist.find(f"scan_out[{index}]")]
        if len(drivers) > 1:
            names = ", ".join(f"{cell}/{pin}" for cell, pin in drivers)
            problems.append(f"scan_out[{index}] has {len(drivers)} drivers: {names}")
    return chains, problems


# Compare with the stitching report
def compare(chains, report_path):
    problems = []
    rows = {}
    for line in report_path.read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 6 or fields[4] != "...":
            problems.append(f"cannot read report line: {line}")
            continue
        rows[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[5]))
    if sorted(rows) != list(range(CHAINS)):
        problems.append(f"the report lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    for chain in chains:
        row = rows.get(chain["index"])
        if row is None:
            continue
        clock, count, first, last = row
        flops = chain["flops"]
        traced = (chain["clock"], len(flops), flops[0] if flops else "-", flops[-1] if flops else "-")
        if traced != (clock, count, first, last):
            problems.append(f"chain {chain['index']}: report {clock} {count} {first} ... {last}, "
                            f"netlist {traced[0]} {traced[1]} {traced[2]} ... {traced[3]}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--include", type=Path, required=True, help="chain table for the testbench")
    parser.add_argument("--top", default="demod_lane")
    args = parser.parse_args()

    print(f"trace: reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    chains, problems = trace(netlist)
    if not args.report.is_file():
        fail(f"no chain report {args.report}")
    rows, report_problems = compare(chains, args.report)
    problems += report_problems

    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'report':>6}  parity")
    for chain in chains:
        reported = rows.get(chain["index"], (None, "-"))[1]
        parity = "inverts" if chain["inverts"] else "keeps"
        print(f"{chain['index']:>5} {chain['clock']:<9} {len(chain['flops']):>6} {reported:>6}  {parity}")

    # Write the table from the report, so a broken netlist is still shifted against the intended chains
    lines = [f"// Generated by scripts/scan_shift/trace_chains.py from {args.netlist.name}\n"]
    for chain in chains:
        index = chain["index"]
        length = rows[index][1] if index in rows else len(chain["flops"])
        lines.append(f"chain_length[{index}] = {length};\n")
        lines.append(f"chain_inverts[{index}] = {chain['inverts'] if chain['complete'] else length % 2};\n")
        lines.append(f"chain_clock[{index}] = \"{rows[index][0] if index in rows else chain['clock']}\";\n")
    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text("".join(lines))

    for problem in problems:
        print(f"trace: {problem}")
    if problems:
        print("trace: FAIL")
        sys.exit(1)
    print(f"trace: {CHAINS} chains agree with {args.report.name}, {len(netlist.gates)} links gated by scan_en")


if __name__ == "__main__":
    main()
