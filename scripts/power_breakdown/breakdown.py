#!/usr/bin/env python3
"""Power breakdown of a sign-off run by kind of cell and by unit."""
import argparse
import collections
import json
import pathlib
import re
import sys

KINDS = [
    ("register files", lambda name, cell: cell.startswith("fakeregfile")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: re.search(r"(^|/)(clkbuf_|clkload|delaybuf_|core_clk_|cfg_clk_)", name)),
    ("registers", lambda name, cell: cell.startswith(("SDFH", "DFF"))),
    ("hold buffers", lambda name, cell: re.search(r"(^|/)hold\d+$", name)),
    ("scan enable tree", lambda name, cell: re.search(r"(^|/)scan_en_", name)),
    ("other buffers and inverters", lambda name, cell: cell.startswith(("BUF", "INV", "CKINV"))),
    ("logic", lambda name, cell: True),
]


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    raise AssertionError(name)


def unit_of(name):
    # Tree buffers sit at the top and carry the unit of the clock net that they drive
    match = re.match(r"(u_[a-z_]+?)/", name)
    if match:
        return match.group(1)
    match = re.search(r"_(u_(?:timing|sample_delay|strobe|farrow|phase|symbol_delay|derotator|frame_sync|output|control))", name)
    if match:
        return match.group(1)
    return "top level"


def table(title, rows, total):
    width = max(len(title), *(len(row[0]) for row in rows), len("total"))
    rule = "=" * width + "  ========  =========  =========  ========  ======"
    lines = [rule, f"{title:<{width}}  {'cells':>8}  {'internal':>9}  {'switching':>9}  {'total':>8}  {'share':>6}", rule]
    for name, cells, internal, switching, leakage in rows:
        whole = internal + switching + leakage
        lines.append(f"{name:<{width}}  {cells:>8}  {internal:>9.3f}  {switching:>9.3f}  {whole:>8.3f}  {100 * whole / total:>5.1f}%")
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/demod_lane")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report["checks"]["power"]["figures"]
    instances = run / "power" / "instances.tsv"
    if not instances.is_file():
        sys.exit(f"breakdown: {instances} is missing")

    # Read the instance table
    print(f"breakdown: reading {instances}")
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    count = 0
    with instances.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"breakdown: unexpected columns {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"breakdown: cannot read line {count + 2}: {line!r}")
            name = fields[0].replace("\\", "")
            if fields[1].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            for key, group in ((kind_of(name, fields[1]), by_kind), (unit_of(name), by_unit)):
                entry = group[key]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
            count += 1
    print(f"breakdown: {count} instances")

    # Add the fixed register file power
    # The limits add a fixed figure for each register file on top of its Liberty, and the
    # sign-off total holds it. It is the difference between the macro group and the table.
    fixed = figures["macro_power_mw"]["value"] - sum(by_kind["register files"][1:])
    if fixed < -0.01:
        sys.exit(f"breakdown: the table's register files exceed the macro group by {-fixed:.3f} mW")
    by_kind["register files, fixed figure"] = [0, fixed, 0.0, 0.0]
    total = figures["power_mw"]["value"]
    table_total = sum(sum(entry[1:]) for entry in by_kind.values())
    print(f"breakdown: table and fixed figure {table_total:.3f} mW, sign-off total {total:.3f} mW")
    if abs(table_total - total) > 0.05:
        sys.exit("breakdown: the table does not add up to the sign-off total")

    # Print the tables
    kind_rows = [(kind, *by_kind[kind]) for kind, _ in KINDS if kind in by_kind]
    kind_rows.insert(1, ("register files, fixed figure", *by_kind["register files, fixed figure"]))
    print(table("kind", kind_rows, total))
    print()
    unit_rows = sorted(((unit, *entry) for unit, entry in by_unit.items()), key=lambda row: -sum(row[2:]))
    unit_rows.append(("register files, fixed figure", *by_kind["register files, fixed figure"]))
    print(table("unit", unit_rows, total))
    print()
    groups = ["clock", "sequential", "combinational", "macro"]
    print("groups (mW): " + ", ".join(f"{group} {figures[group + '_power_mw']['value']:.3f}" for group in groups)
          + f", leakage {figures['leakage_power_mw']['value']:.3f}, total {total:.3f}")
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps({"kind": by_kind, "unit": by_unit, "total_mw": total}, indent=1))


if __name__ == "__main__":
    main()
