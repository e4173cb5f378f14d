#!/usr/bin/env python3
# Liberty views and parasitics against the flat lane

import argparse
import re
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="build flow folder")
parser.add_argument("out", type=Path, help="views check output folder")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
parser.add_argument("--config", type=Path, default=Path("signoff/demod_lane.toml"))
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
args = parser.parse_args()

# A view may be optimistic against the flat lane by no more than 1% of the arc's own value or
# 0.5 ps, whichever is larger.
SHARE = 0.01
FLOOR = 0.5

faults = 0


def fault(text):
    global faults
    print(f"views: FAIL, {text}", flush=True)
    faults += 1


# Parse a Liberty file into nested groups
# Complex attributes such as voltage_map can repeat, so a list keeps each of them as well.
def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*);?|'
                         r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*;', text)
    root = {"name": "root", "args": "", "attributes": {}, "complex": [], "groups": []}
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = {"name": token.group(1), "args": token.group(2).strip().strip('"'), "attributes": {}, "complex": [],
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
            stack[-1]["complex"].append((token.group(5), token.group(6).strip()))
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


# Read a port table of the flat lane or of a wrapped view
def read_ports(path):
    figures = {}
    directions = {}
    for line in path.read_text().splitlines()[1:]:
        port, direction, edge, setup, hold, late, early = line.split("\t")
        directions[port] = direction
        for check, value in (("setup", setup), ("hold", hold), ("late", late), ("early", early)):
            if value:
                figures[(port, edge, check)] = float(value)
    return figures, directions


def read_table(path):
    return [line.split("\t") for line in path.read_text().splitlines()]


# Read the ports that need no arc
config = tomllib.loads(args.config.read_text())
listed = set()
for entry in config.get("allow", []):
    if entry["what"] in ("constant_output", "unread_input"):
        listed.update(entry["names"])
final_sdc = (args.folder / "6_final.sdc").read_text()
held = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)", final_sdc))

# Output loads as the constraints set them
# The AXI4-Lite outputs carry 8 fF and every other output 4 fF.
def load_of(port):
    if port.startswith("s_axil_"):
        return 8.0
    return 4.0


supplies = {name: kind for name, kind in read_table(args.out / "supplies.tsv")}
die_area = args.die[0] * args.die[1]
groups = (("s_axis inputs", "input", r"s_axis_"), ("s_axil inputs", "input", r"s_axil_"),
          ("resets", "input", r"(core|cfg)_rst_n"), ("scan_in", "input", r"scan_in"),
          ("m_axis outputs", "output", r"m_axis_"), ("s_axil outputs", "output", r"s_axil_"),
          ("scan_out", "output", r"scan_out"))

# Check each corner
for corner in args.corners:
    path = args.folder / f"demod_lane_{corner}.lib"
    library = read_liberty(path)["groups"][0]
    cell = next(group for group in library["groups"] if group["name"] == "cell")
    header = library["attributes"]
    print(f"views: liberty {corner}: {path.name} library {library['args']}, {header.get('nom_voltage')} V, "
          f"{header.get('nom_temperature')} C", flush=True)

    # Check the supply pins against the kit and the area against the die
    kit = {name: float(value) for name, value in read_table(args.out / f"voltages_{corner}.tsv")}
    voltage_map = {}
    for name, value in library["complex"]:
        if name == "voltage_map":
            supply, voltage = [item.strip() for item in value.split(",")]
            voltage_map[supply] = float(voltage)
    pg_pins = {group["args"]: group["attributes"] for group in cell["groups"] if group["name"] == "pg_pin"}
    for supply, kind in supplies.items():
        pg_type = pg_pins.get(supply, {}).get("pg_type")
        voltage_name = pg_pins.get(supply, {}).get("voltage_name", supply)
        if supply not in pg_pins:
            fault(f"liberty {corner}: {supply} is not a pg_pin")
        elif pg_type != f"primary_{kind}":
            fault(f"liberty {corner}: pg_pin {supply} has pg_type {pg_type}, not primary_{kind}")
        if voltage_name not in voltage_map:
            fault(f"liberty {corner}: no voltage_map gives {voltage_name}")
        elif supply not in kit:
            fault(f"liberty {corner}: the kit maps no voltage to {supply}")
        elif abs(voltage_map[voltage_name] - kit[supply]) > 1e-6:
            fault(f"liberty {corner}: voltage_map gives {voltage_name} {voltage_map[voltage_name]} V, the kit "
                  f"{kit[supply]} V")
        print(f"views: liberty {corner}: {supply} pg_pin {pg_type}, voltage_map {voltage_map.get(voltage_name)} V, "
              f"kit {kit.get(supply)} V", flush=True)
    for pin in pins_of(cell):
        if pin["args"] in supplies:
            fault(f"liberty {corner}: supply {pin['args']} is a signal pin")
    area = float(cell["attributes"].get("area", "nan").rstrip(";"))
    print(f"views: liberty {corner}: area {area:.4f} um2, die {die_area:.4f} um2", flush=True)
    if not abs(area - die_area) <= 0.01:
        fault(f"liberty {corner}: area {area:.4f} um2 is not the die's {die_area:.4f} um2")

    # Collect the arcs of every port
    # An output's late delay is its largest clock-to-output arc at its load and its early delay the
    # smallest, as a timer takes them.
    model = {}
    clock_tree = {}
    missing = []
    for pin in pins_of(cell):
        name = pin["args"]
        timings = [group for group in pin["groups"] if group["name"] == "timing"]
        if not timings:
            if name in supplies or name in listed or name in held:
                continue
            missing.append(name)
            continue
        for timing in timings:
            kind = timing["attributes"].get("timing_type")
            tables = {group["name"]: group for group in timing["groups"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock_tree[(name, kind)] = table_at(tables["cell_rise"], 0)
            elif kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    model[(name, edge, check)] = table_at(tables[f"{edge}_constraint"], 0)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        continue
                    value = table_at(tables[f"cell_{edge}"], load_of(name))
                    model[(name, edge, "late")] = max(value, model.get((name, edge, "late"), value))
                    model[(name, edge, "early")] = min(value, model.get((name, edge, "early"), value))
            else:
                missing.append(f"{name} ({kind})")
    print(f"views: liberty {corner}: {len(list(pins_of(cell)))} signal pins, {len(model)} checks and delays, "
          f"{len(listed)} listed unused pins, {len(held)} held by case analysis ({', '.join(sorted(held))})", flush=True)
    if missing:
        fault(f"liberty {corner}: {len(missing)} pins without an arc: {', '.join(missing[:10])}")

    # Compare the wrapped view with the flat lane
    # Both tables count the specification's drivers and loads and the clock uncertainty. A late
    # figure is optimistic where the view gives less than the lane, an early one where it gives more.
    flat, directions = read_ports(args.out / f"flat_{corner}.tsv")
    wrapped, _ = read_ports(args.out / f"model_{corner}.tsv")
    rows = []
    for key in sorted(set(flat) | set(wrapped)):
        port, edge, check = key
        if port in listed or port in held:
            continue
        if key not in wrapped:
            fault(f"liberty {corner}: {port} {edge} {check} has a flat figure and none through the view")
            continue
        if key not in flat:
            fault(f"liberty {corner}: {port} {edge} {check} has a figure through the view and none flat")
            continue
        if key not in model:
            fault(f"liberty {corner}: {port} {edge} {check} has no arc in the view")
            continue
        difference = wrapped[key] - flat[key]
        optimism = difference if check == "early" else -difference
        allowed = max(SHARE * abs(model[key]), FLOOR)
        rows.append((port, edge, check, model[key], wrapped[key], flat[key], difference, optimism, allowed))

    # Compare the clock tree arcs with the lane's insertion delays
    for clock, early, late in read_table(args.out / f"clock_tree_{corner}.tsv")[1:]:
        for kind, reference, sign in (("min_clock_tree_path", float(early), 1), ("max_clock_tree_path", float(late), -1)):
            if (clock, kind) not in clock_tree:
                fault(f"liberty {corner}: {clock} has no {kind} arc")
                continue
            value = clock_tree[(clock, kind)]
            rows.append((clock, "rise", kind, value, value, reference, value - reference, sign * (value - reference),
                         max(SHARE * abs(value), FLOOR)))

    with open(args.out / f"compare_{corner}.tsv", "w") as sink:
        sink.write("port\tedge\tcheck\tarc\tview\tflat\tdifference\toptimism\tallowed\n")
        for row in rows:
            sink.write("\t".join(row[:3]) + "\t" + "\t".join(f"{value:.3f}" for value in row[3:]) + "\n")

    # Summarize by interface
    for check in ("setup", "hold", "late", "early"):
        for label, direction, pattern in groups:
            chosen = [row for row in rows if row[2] == check and directions.get(row[0]) == direction
                      and re.match(pattern, row[0])]
            if not chosen:
                continue
            pick = min if check == "early" else max
            print(f"views: liberty {corner}: {check:5s} {label:15s} {len(chosen):4d} arcs, worst view "
                  f"{pick(row[4] for row in chosen):7.1f} ps, flat {pick(row[5] for row in chosen):7.1f} ps, view minus "
                  f"flat {min(row[6] for row in chosen):+7.2f} to {max(row[6] for row in chosen):+7.2f} ps", flush=True)
    for row in rows:
        if row[2].endswith("clock_tree_path"):
            print(f"views: liberty {corner}: {row[0]} {row[2].replace('_', ' ')} {row[3]:.1f} ps, flat insertion "
                  f"{row[5]:.1f} ps", flush=True)

    # Print the worst arcs and fail where the view promises more than the lane gives
    ranked = sorted(rows, key=lambda row: row[7] - row[8], reverse=True)
    for row in ranked[:5]:
        print(f"views: liberty {corner}: worst {row[0]} {row[1]} {row[2]}: arc {row[3]:.2f} ps, view {row[4]:.2f} ps, "
              f"flat {row[5]:.2f} ps, optimistic by {row[7]:+.3f} ps, {row[8]:.2f} ps allowed", flush=True)
    optimistic = [row for row in ranked if row[7] > row[8]]
    if optimistic:
        fault(f"liberty {corner}: {len(optimistic)} of {len(rows)} arcs optimistic against the flat lane by more than "
              f"1% of the arc or 0.5 ps, up to {ranked[0][7]:.1f} ps")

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
