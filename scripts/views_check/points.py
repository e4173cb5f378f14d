#!/usr/bin/env python3
# Table points of the Liberty views

import argparse
from pathlib import Path

from liberty import numbers, pins_of, read_liberty, table_of, view_name

parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path, help="folder of the Liberty views")
parser.add_argument("out", type=Path, help="views check output folder")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

faults = 0


def fault(text):
    global faults
    print(f"views: FAIL, {text}", flush=True)
    faults += 1


# Take each axis from the view's own tables
# The clock points come from each clock pin's clock tree arcs, an input's from its setup and hold
# tables and an output's loads from its delay tables. Every table of a pin must share its points.
for mode in args.modes:
    for corner in args.corners:
        label = f"points {mode} {corner}"
        path = args.views / view_name(mode, corner)
        if not path.is_file():
            fault(f"{label}: no view {path}")
            continue
        library = read_liberty(path)["groups"][0]
        cell = next(group for group in library["groups"] if group["name"] == "cell")
        clocks = {}
        inputs = {}
        outputs = {}
        constraint_clocks = {}
        for pin in pins_of(cell):
            name = pin["args"]
            for timing in (group for group in pin["groups"] if group["name"] == "timing"):
                kind = timing["attributes"].get("timing_type", "")
                for table in timing["groups"]:
                    index_1, index_2, rows = table_of(table)
                    edge = "fall" if "fall" in table["name"] else "rise"
                    if kind.endswith("clock_tree_path"):
                        axis, found = index_1, clocks.setdefault(name, {})
                    elif kind in ("setup_rising", "hold_rising"):
                        axis, found = (index_2 or index_1), inputs.setdefault(name, {})
                        if index_2:
                            constraint_clocks.setdefault((timing["attributes"]["related_pin"], "rise"), set()).add(
                                tuple(index_1))
                    else:
                        axis, found = (index_2 or index_1), outputs.setdefault(name, {})
                        edge = "load"
                    if found.setdefault(edge, axis) != axis:
                        fault(f"{label}: {name} {table['name']} has points {axis}, another table {found[edge]}")
        for (clock, edge), axes in constraint_clocks.items():
            if axes != {tuple(clocks.get(clock, {}).get(edge, []))}:
                fault(f"{label}: the constraint tables related to {clock} do not share its clock tree points")
        if not clocks or not inputs or not outputs:
            fault(f"{label}: {path.name} lacks clock, input or output tables")
        with open(args.out / f"points_{mode}_{corner}.tsv", "w") as sink:
            for kind, table in (("clock", clocks), ("input", inputs)):
                for name, edges in sorted(table.items()):
                    for edge in ("rise", "fall"):
                        sink.write(f"{kind}\t{name}\t{edge}\t{' '.join(f'{value:g}' for value in edges.get(edge, []))}\n")
            for name, edges in sorted(outputs.items()):
                sink.write(f"output\t{name}\t{' '.join(f'{value:g}' for value in edges['load'])}\n")
        count = [len(next(iter(table.values()))["rise" if kind != "output" else "load"])
                 for kind, table in (("clock", clocks), ("input", inputs), ("output", outputs)) if table]
        print(f"views: {label}: {path.name}, {len(clocks)} clocks, {len(inputs)} inputs, {len(outputs)} outputs, "
              f"{' x '.join(str(value) for value in count)} points (clock, input, load)", flush=True)

if faults:
    print(f"views: points: {faults} faults", flush=True)
print("views: points done", flush=True)
