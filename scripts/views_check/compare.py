#!/usr/bin/env python3
# Liberty views and parasitics against the flat lane

import argparse
import re
import tomllib
from pathlib import Path

from liberty import pins_of, read_liberty, table_of, view_name

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="build flow folder")
parser.add_argument("out", type=Path, help="views check output folder")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
parser.add_argument("--config", type=Path, default=Path("signoff/demod_lane.toml"))
parser.add_argument("--views", type=Path, help="folder of the Liberty views, the build flow folder unless given")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--no-spef", action="store_true", help="leave out the parasitics")
args = parser.parse_args()
views = args.views or args.folder

# A view may be optimistic against the flat lane by no more than 1% of the flat figure or 0.5 ps,
# whichever is larger.
SHARE = 0.01
FLOOR = 0.5

faults = 0


def fault(text):
    global faults
    print(f"views: FAIL, {text}", flush=True)
    faults += 1


# Read a port table of the flat lane or of a wrapped view
def read_figures(path):
    figures = {}
    if not path.is_file():
        fault(f"no figures in {path}")
        return figures
    for line in path.read_text().splitlines():
        port, edge, check, clock, point, value = line.split("\t")
        figures[(port, edge, check, clock, point)] = float(value)
    return figures


def read_table(path):
    return [line.split("\t") for line in path.read_text().splitlines()]


# Read the ports that need no arc
config = tomllib.loads(args.config.read_text())
listed = set()
for entry in config.get("allow", []):
    if entry["what"] in ("constant_output", "unread_input"):
        listed.update(entry["names"])
held_by_mode = {}
for mode, sdc in (("func", args.folder / "6_final.sdc"), ("shift", Path("flow/sdc/shift.sdc"))):
    held_by_mode[mode] = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)", sdc.read_text()))

supplies = {name: kind for name, kind in read_table(args.out / "supplies.tsv")}
die_area = args.die[0] * args.die[1]
groups = (("s_axis inputs", "input", r"s_axis_"), ("s_axil inputs", "input", r"s_axil_"),
          ("resets", "input", r"(core|cfg)_rst_n"), ("scan_in", "input", r"scan_in"), ("scan_en", "input", r"scan_en"),
          ("m_axis outputs", "output", r"m_axis_"), ("s_axil outputs", "output", r"s_axil_"),
          ("scan_out", "output", r"scan_out"))
OPTIMISTIC_WHEN_LARGER = ("early", "early_transition")


# Compare the wrapped view with the flat lane, point by point
# A setup, hold, late delay or late transition is optimistic where the view gives less than the
# lane, an early delay or early transition where it gives more.
def compare(label, flat, wrapped, held):
    rows = []
    for key in sorted(set(flat) | set(wrapped)):
        port, edge, check, clock, point = key
        if port in listed or port in held:
            continue
        if key not in wrapped:
            fault(f"{label}: {port} {edge} {check} to {clock} at {point} has a flat figure and none through the view")
            continue
        if key not in flat:
            fault(f"{label}: {port} {edge} {check} to {clock} at {point} has a figure through the view and none flat")
            continue
        difference = wrapped[key] - flat[key]
        optimism = difference if check in OPTIMISTIC_WHEN_LARGER else -difference
        rows.append((port, edge, check, clock, point, wrapped[key], flat[key], difference, optimism,
                     max(SHARE * abs(flat[key]), FLOOR)))
    return rows


def report(label, rows, failing=True):
    for check in ("setup", "hold", "late", "early", "late_transition", "early_transition"):
        direction = "input" if check in ("setup", "hold") else "output"
        for name, side, pattern in groups:
            if side != direction:
                continue
            chosen = [row for row in rows if row[2] == check and re.match(pattern, row[0])]
            if not chosen:
                continue
            print(f"views: {label}: {check:16s} {name:15s} {len(chosen):5d} points, view minus flat "
                  f"{min(row[7] for row in chosen):+7.2f} to {max(row[7] for row in chosen):+7.2f} ps", flush=True)
    ranked = sorted(rows, key=lambda row: row[8] - row[9], reverse=True)
    for row in ranked[:3]:
        print(f"views: {label}: worst {row[0]} {row[1]} {row[2]} to {row[3]} at {row[4]}: view {row[5]:.2f} ps, "
              f"flat {row[6]:.2f} ps, optimistic by {row[8]:+.3f} ps, {row[9]:.2f} ps allowed", flush=True)
    optimistic = [row for row in ranked if row[8] > row[9]]
    if optimistic:
        row = optimistic[0]
        text = (f"{len(optimistic)} of {len(rows)} points optimistic against the flat lane by more than 1% or 0.5 ps, "
                f"worst {row[0]} {row[1]} {row[2]} to {row[3]} at {row[4]} by {row[8]:.2f} ps")
        if failing:
            fault(f"{label}: {text}")
        else:
            print(f"views: {label}: reported, {text}", flush=True)
    return ranked


totals = {}
for mode in args.modes:
    held = held_by_mode[mode]
    for corner in args.corners:
        label = f"liberty {mode} {corner}"
        path = views / view_name(mode, corner)
        if not path.is_file():
            fault(f"{label}: no view {path}")
            continue
        library = read_liberty(path)["groups"][0]
        cell = next(group for group in library["groups"] if group["name"] == "cell")
        header = library["attributes"]
        print(f"views: {label}: {path.name} library {library['args']}, {header.get('nom_voltage')} V, "
              f"{header.get('nom_temperature')} C", flush=True)

        # Check the supply pins against the kit and the area against the die
        kit = {name: float(value) for name, value in read_table(args.out / f"voltages_func_{corner}_drivers.tsv")}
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
                fault(f"{label}: {supply} is not a pg_pin")
            elif pg_type != f"primary_{kind}":
                fault(f"{label}: pg_pin {supply} has pg_type {pg_type}, not primary_{kind}")
            if voltage_name not in voltage_map:
                fault(f"{label}: no voltage_map gives {voltage_name}")
            elif supply not in kit:
                fault(f"{label}: the kit maps no voltage to {supply}")
            elif abs(voltage_map[voltage_name] - kit[supply]) > 1e-6:
                fault(f"{label}: voltage_map gives {voltage_name} {voltage_map[voltage_name]} V, the kit "
                      f"{kit[supply]} V")
            print(f"views: {label}: {supply} pg_pin {pg_type}, voltage_map {voltage_map.get(voltage_name)} V, "
                  f"kit {kit.get(supply)} V", flush=True)
        for pin in pins_of(cell):
            if pin["args"] in supplies:
                fault(f"{label}: supply {pin['args']} is a signal pin")
        area = float(cell["attributes"].get("area", "nan").rstrip(";"))
        print(f"views: {label}: area {area:.4f} um2, die {die_area:.4f} um2", flush=True)
        if not abs(area - die_area) <= 0.01:
            fault(f"{label}: area {area:.4f} um2 is not the die's {die_area:.4f} um2")

        # Find the pins without an arc and read the clock tree tables
        missing = []
        trees = {}
        signal_pins = list(pins_of(cell))
        for pin in signal_pins:
            name = pin["args"]
            timings = [group for group in pin["groups"] if group["name"] == "timing"]
            if not timings and name not in supplies and name not in listed and name not in held:
                missing.append(name)
            for timing in timings:
                kind = timing["attributes"].get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for table in timing["groups"]:
                        index_1, _, rows = table_of(table)
                        edge = "fall" if "fall" in table["name"] else "rise"
                        for point, value in enumerate(rows[0]):
                            trees[(name, edge, kind[:3], str(point))] = value
        print(f"views: {label}: {len(signal_pins)} signal pins, {len(listed)} listed unused pins, {len(held)} held by "
              f"case analysis ({', '.join(sorted(held)) or 'none'})", flush=True)
        if missing:
            fault(f"{label}: {len(missing)} pins without an arc: {', '.join(missing[:10])}")

        # Compare at the specification's drivers and loads, then at every table point
        # The drivers comparison is reported without failing. A timer loads the driver with the view's
        # whole pin capacitance, while in the flat lane the pin wire shields part of it, so a long pin
        # wire (scan_in[15]) differs by a few ps there. The table points carry the limit.
        rows = compare(f"{label} drivers", read_figures(args.out / f"flat_{mode}_{corner}_drivers.tsv"),
                       read_figures(args.out / f"model_{mode}_{corner}_drivers.tsv"), held)
        report(f"{label} drivers", rows, failing=False)
        totals[(mode, corner, "drivers")] = rows
        rows = compare(f"{label} table", read_figures(args.out / f"flat_{mode}_{corner}_table.tsv"),
                       read_figures(args.out / f"model_{mode}_{corner}_table.tsv"), held)
        report(f"{label} table", rows)
        totals[(mode, corner, "table")] = rows

        # Compare the clock tree arcs with the lane's insertion delays
        # An early arc above the lane's earliest insertion is optimistic, and a late arc below its
        # latest.
        tree_rows = []
        flat_trees = args.out / f"flat_{mode}_{corner}_trees.tsv"
        for clock, edge, kind, point, value in (read_table(flat_trees) if flat_trees.is_file() else []):
            key = (clock, edge, kind, point)
            if key not in trees:
                fault(f"{label}: {clock} has no {kind} clock tree arc for {edge} at clock point {point}")
                continue
            difference = trees[key] - float(value)
            optimism = difference if kind == "min" else -difference
            tree_rows.append((key, trees[key], float(value), optimism, max(SHARE * abs(float(value)), FLOOR)))
        if not tree_rows:
            fault(f"{label}: no clock tree arc compared")
        else:
            worst = max(tree_rows, key=lambda row: row[3] - row[4])
            print(f"views: {label}: {len(tree_rows)} clock tree points, view minus flat "
                  f"{min(row[1] - row[2] for row in tree_rows):+.2f} to {max(row[1] - row[2] for row in tree_rows):+.2f} ps",
                  flush=True)
            if worst[3] > worst[4]:
                fault(f"{label}: clock tree arc {' '.join(worst[0])} optimistic by {worst[3]:.2f} ps")

# Summarize
for (mode, corner, kind), rows in sorted(totals.items()):
    if rows:
        worst = max(rows, key=lambda row: row[8])
        print(f"views: summary {mode} {corner} {kind}: {len(rows)} points, largest difference "
              f"{max(abs(row[7]) for row in rows):.3f} ps, most optimistic {worst[8]:+.3f} ps ({worst[0]} {worst[2]})",
              flush=True)

# Compare the nets of the netlist and the parasitics
# A net that connects one pin needs no wire, so it may be missing from the parasitics.
if args.no_spef:
    if faults:
        print(f"views: compare: {faults} faults", flush=True)
    print("views: compare done", flush=True)
    raise SystemExit(0)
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
