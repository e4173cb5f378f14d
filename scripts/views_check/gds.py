#!/usr/bin/env python3
# Layout stream read back

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
args = parser.parse_args()

faults = 0


def fault(text):
    global faults
    print(f"views: FAIL, gds: {text}", flush=True)
    faults += 1


# Read the stream
layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"views: gds: {layout.cells()} cells, {layout.layers()} layers, top cells {', '.join(tops)}", flush=True)
if tops != ["demod_lane"]:
    fault(f"top cells are {tops}, not demod_lane alone")
    sys.exit(1)
top = layout.cell("demod_lane")

# Compare the extent with the die
box = top.dbbox()
print(f"views: gds: demod_lane spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um", flush=True)
width, height = args.die
if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
    fault(f"shapes reach outside the die of {width:.3f} x {height:.3f} um")

# List the empty cells
# The register files have no layout in the kit, so they stand in the stream as empty cells.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
expected = [name for name in empty if name.startswith("fakeregfile_")]
print(f"views: gds: empty cells {', '.join(empty) if empty else 'none'}", flush=True)
if empty != expected:
    fault(f"empty cells beyond the register files: {', '.join(sorted(set(empty) - set(expected)))}")

# Count register file instances
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeregfile_"):
        placed[name] = placed.get(name, 0) + 1
print(f"views: gds: register file instances {placed}", flush=True)
if sum(placed.values()) != 4:
    fault(f"{sum(placed.values())} register file instances, 4 expected")

if faults:
    print(f"views: gds: {faults} faults", flush=True)
print("views: gds done", flush=True)
