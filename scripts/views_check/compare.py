#!/usr/bin/env python3
# Liberty models and parasitics against the flat lane

import argparse
import re
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="build flow folder")
parser.add_argument("out", type=Path, help="views check output folder")
parser.add_argument("--config", type=Path, default=Path("signoff/demod_lane.toml"))
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
args = parser.parse_args()

# The model may be optimistic against the flat lane by no more than this, in ps. It covers the
# faster input slew of the model, which is characterized without the port drivers.
OPTIMISM_MAX = 5.0

faults = 0


def fault(text):
    global faults
    print(f"views: FAIL, {text}", flush=True)
    faults += 1


# Parse a Liberty file into nested groups
def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*);?|'
                         r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*;', text)
    root = {"name": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = {"name": token.group(1), "args": token.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(value):
    return [float(item) for item in value.replace('"', "").replace(",", " ").split()]


# Look up a one-dimensional table at a load
def table_at(group, load):
    values = numbers(group["attributes"]["values"])
    if len(values) == 1:
        return values[0]
    index = numbers(group["attributes"]["index_1"])
    for i in range(1, len(index)):
        if load <= index[i] or i == len(index) - 1:
            low, high = index[i - 1], index[i]
            return values[i - 1] + (values[i] - values[i - 1]) * (load - low) / (high - low)
    return values[-1]


def pins_of(cell):
    for group in cell["groups"]:
        if group["name"] == "pin":
            yield group
        elif group["name"] == "bus":
            yield from (member for member in group["groups"] if member["name"] == "pin")


# Read the ports that need no arc
config = tomllib.loads(args.config.read_text())
listed = set()
for entry in config.get("allow", []):
    if entry["what"] in ("constant_output", "unread_input"):
        listed.update(entry["names"])

views_sdc = (args.folder / "6_final.views.sdc").read_text()
held = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)", views_sdc))
uncertainty = {}
for kind, value, clock in re.findall(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\S+)", views_sdc):
    uncertainty[(kind, clock)] = float(value)

# Output loads as the constraints set them
# The AXI4-Lite outputs carry 8 fF and every other output 4 fF.
def load_of(port):
    if port.startswith("s_axil_"):
        return 8.0
    return 4.0


# Compare each corner
summary = []
for corner in args.corners:
    path = args.folder / f"demod_lane_{corner}.lib"
    library = read_liberty(path)["groups"][0]
    cell = next(group for group in library["groups"] if group["name"] == "cell")
    header = library["attributes"]
    print(f"views: liberty {corner}: {path.name} library {library['args']}, {header.get('nom_voltage')} V, "
          f"{header.get('nom_temperature')} C, area {cell['attributes'].get('area')} um2", flush=True)

    # Collect the arcs of every port
    model = {}
    clock_tree = {}
    missing = []
    for pin in pins_of(cell):
        name = pin["args"]
        timings = [group for group in pin["groups"] if group["name"] == "timing"]
        if not timings:
            if name in ("VDD", "VSS") or name in listed or name in held:
                continue
            missing.append(name)
            continue
        for timing in timings:
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", "")
            tables = {group["name"]: group for group in timing["groups"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock_tree[(name, kind)] = table_at(tables["cell_rise"], 0)
            elif kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    model[(name, edge, check)] = (table_at(tables[f"{edge}_constraint"], 0), related)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    model[(name, edge, "output")] = (table_at(tables[f"cell_{edge}"], load_of(name)), related)
            else:
                missing.append(f"{name} ({kind})")
    print(f"views: liberty {corner}: {len(list(pins_of(cell)))} pins, {len(model)} checks and delays, "
          f"{len(listed)} listed unused pins, {len(held)} held by case analysis ({', '.join(sorted(held))})", flush=True)
    for (clock, kind), value in sorted(clock_tree.items()):
        print(f"views: liberty {corner}: {clock} {kind.replace('_', ' ')} {value:.1f} ps", flush=True)
    if missing:
        fault(f"liberty {corner}: {len(missing)} pins without an arc: {', '.join(missing[:10])}")

    # Read the flat figures and their clock pin offsets
    flat = {}
    directions = {}
    offsets = {}
    for line in (args.out / f"flat_{corner}.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == "clock_pin":
            offsets[(fields[1], fields[2])] = float(fields[3])
            continue
        port, direction, edge, setup, hold, late, early = fields
        directions[port] = direction
        for check, value in (("setup", setup), ("hold", hold), ("output", late)):
            if value:
                flat[(port, edge, check)] = float(value)

    # Compare like with like
    # The model counts from the clock at the pin, without the driver that the constraints put at
    # the clock pin and without clock uncertainty, which the chip applies to the model's arcs.
    rows = []
    for key, (value, clock) in sorted(model.items()):
        port, edge, check = key
        if key not in flat:
            fault(f"liberty {corner}: {port} {edge} {check} has no flat figure")
            continue
        if check == "setup":
            reference = flat[key] + offsets[(clock, "early")] - uncertainty[("setup", clock)]
        elif check == "hold":
            reference = flat[key] - offsets[(clock, "late")] - uncertainty[("hold", clock)]
        else:
            reference = flat[key] - offsets[(clock, "late")]
        rows.append((port, edge, check, clock, value, reference, value - reference))
    for key in sorted(set(flat) - set(model)):
        port, edge, check = key
        if port not in listed and port not in held:
            fault(f"liberty {corner}: {port} {edge} {check} has a flat figure and no arc")

    with open(args.out / f"compare_{corner}.tsv", "w") as sink:
        sink.write("port\tedge\tcheck\tclock\tmodel\tflat\tdifference\n")
        for row in rows:
            sink.write("\t".join(row[:4]) + "\t" + "\t".join(f"{value:.2f}" for value in row[4:]) + "\n")

    # Summarize by interface
    groups = (("s_axis inputs", "input", r"s_axis_"), ("s_axil inputs", "input", r"s_axil_"),
              ("resets", "input", r"(core|cfg)_rst_n"), ("scan_in", "input", r"scan_in"),
              ("m_axis outputs", "output", r"m_axis_"), ("s_axil outputs", "output", r"s_axil_"),
              ("scan_out", "output", r"scan_out"))
    for check in ("setup", "hold", "output"):
        for label, direction, pattern in groups:
            chosen = [row for row in rows if row[2] == check and directions[row[0]] == direction and re.match(pattern, row[0])]
            if not chosen:
                continue
            worst_model = max(row[4] for row in chosen)
            worst_flat = max(row[5] for row in chosen)
            low = min(row[6] for row in chosen)
            high = max(row[6] for row in chosen)
            summary.append((corner, check, label, len(chosen), worst_model, worst_flat, low, high))
            print(f"views: liberty {corner}: {check:6s} {label:15s} {len(chosen):4d} arcs, worst model {worst_model:7.1f} ps, "
                  f"flat {worst_flat:7.1f} ps, model minus flat {low:+6.1f} to {high:+6.1f} ps", flush=True)

    # Fail where the model promises more than the lane gives
    optimistic = [row for row in rows if row[6] < -OPTIMISM_MAX]
    for row in optimistic[:10]:
        print(f"views: liberty {corner}: optimistic {row[0]} {row[1]} {row[2]}: model {row[4]:.1f} ps, flat {row[5]:.1f} ps",
              flush=True)
    if optimistic:
        fault(f"liberty {corner}: {len(optimistic)} arcs more than {OPTIMISM_MAX:.0f} ps optimistic against the flat lane")

# Compare the nets of the netlist and the parasitics
# A net that connects one pin needs no wire, so it may be missing from the parasitics.
names = {}
spef_nets = set()
with open(args.folder / "6_final.spef") as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            spef_nets.add(names.get(line.split()[1], line.split()[1]))
            break
        match = re.match(r"\*(\d+)\s+(\S+)", line)
        if match:
            names["*" + match.group(1)] = match.group(2).replace("\\", "")
    for line in spef:
        if line.startswith("*D_NET"):
            key = line.split()[1]
            spef_nets.add(names.get(key, key.replace("\\", "")))
netlist_nets = {}
for line in (args.out / "netlist_nets.txt").read_text().splitlines():
    name, connections = line.rsplit("\t", 1)
    netlist_nets[name] = int(connections)
only_netlist = sorted(set(netlist_nets) - spef_nets)
only_spef = sorted(spef_nets - set(netlist_nets))
unwired = [name for name in only_netlist if netlist_nets[name] > 1]
print(f"views: spef: {len(spef_nets)} nets in the parasitics, {len(netlist_nets)} in the netlist", flush=True)
print(f"views: spef: {len(only_netlist)} netlist nets not in the parasitics, {len(only_netlist) - len(unwired)} of them "
      f"with one connection", flush=True)
for name in (unwired + only_spef)[:10]:
    print(f"views: spef: unmatched net {name}", flush=True)
if unwired:
    fault(f"spef: {len(unwired)} netlist nets with two or more connections have no parasitics")
if only_spef:
    fault(f"spef: {len(only_spef)} nets in the parasitics are not in the netlist")

if faults:
    print(f"views: compare: {faults} faults", flush=True)
print("views: compare done", flush=True)
