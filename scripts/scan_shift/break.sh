#!/usr/bin/env bash
# Scan shift on a netlist with one cut chain
set -euo pipefail

usage() {
  echo "usage: $0 DESIGN.odb|NETLIST.v [--report CHAIN_REPORT] [--build DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
design=""
report=""
build="$root/build/scan_shift_broken"
while (($#)); do
  case $1 in
    --report) report=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) design=$1; shift ;;
  esac
done
[[ -f $design ]] || usage
design=$(realpath "$design")
report=${report:-$(dirname "$design")/reports/3_2_scan_chains.rpt}
mkdir -p "$build"
cd "$root"

# Write the netlist from the database
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$build/demod_lane.v
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$build/write_netlist.tcl"
  timeout 300 openroad -no_init -no_splash -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1
fi

# Break one chain per case
# The cut opens the scan input of the 101st flop of chain 3, which the shift must catch. The
# enable case feeds the gate ahead of the 201st flop of chain 6 from the data on its other input,
# which still shifts, so the trace alone must catch it.
failed=0
for case in cut enable; do
  python3 - "$netlist" "$build/demod_lane_$case.v" "$case" <<'PYTHON'
import re
import sys
from pathlib import Path

sys.path.insert(0, "scripts/scan_shift")
from trace_chains import Netlist, trace

netlist = Netlist(Path(sys.argv[1]), "demod_lane")
chains, _ = trace(netlist)
text = Path(sys.argv[1]).read_text()
if sys.argv[3] == "cut":
    cell, pin = chains[3]["flops"][100], "SI"
else:
    flop = chains[6]["flops"][200]
    gates = [name for name, _ in netlist.driver[netlist.pin_net(flop, "SI")] if name.startswith("scan_gate_")]
    if len(gates) != 1:
        sys.exit(f"scan shift: no scan gate ahead of {flop}")
    cell, pin = gates[0], "B"
name = re.escape(cell) if re.fullmatch(r"\w+", cell) else re.escape(f"\\{cell}")
match = re.search(rf"^\s*\w+\s+{name}\s*\([^;]*;", text, re.M)
if not match:
    sys.exit(f"scan shift: no cell {cell} in the netlist")
statement = match.group(0)
if pin == "SI":
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", statement)
else:
    data = re.search(r"\.A\(([^()]*)\)", statement).group(1)
    statement, count = re.subn(r"\.B\([^()]*\)", lambda _: f".B({data})", statement)
if count != 1:
    sys.exit(f"scan shift: no {pin} pin on {cell}")
Path(sys.argv[2]).write_text(text[:match.start()] + statement + text[match.end():])
print(f"scan shift: {cell}/{pin} {'opened' if pin == 'SI' else 'moved to the net on A'}")
PYTHON

  status=0
  scripts/scan_shift/run.sh "$build/demod_lane_$case.v" --report "$report" --build "$build/$case" \
    | tee "$build/break_$case.log" || status=$?
  case $case in
    cut) words="^chain  3: scan_out follows scan_in at no shift" ;;
    enable) words="^trace: chain 6 stops after 200 flops" ;;
  esac
  if ((status == 0)) || ! grep -q "$words" "$build/break_$case.log"; then
    echo "scan shift: the $case case was not caught"
    failed=1
  else
    echo "scan shift: the $case case was caught"
  fi
done
exit $failed
