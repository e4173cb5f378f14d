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

# Open the scan input of the 101st flop of chain 3
python3 - "$netlist" "$build/demod_lane_cut.v" <<'PYTHON'
import re
import sys
from pathlib import Path

sys.path.insert(0, "scripts/scan_shift")
from trace_chains import Netlist, trace

chains, _ = trace(Netlist(Path(sys.argv[1]), "demod_lane"))
flop = chains[3]["flops"][100]
text = Path(sys.argv[1]).read_text()
start = text.index(f"\\{flop} ")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
if count != 1:
    sys.exit(f"scan shift: no SI pin on {flop}")
Path(sys.argv[2]).write_text(text[:start] + cell + text[end:])
print(f"scan shift: cut the scan input of {flop}")
PYTHON

status=0
scripts/scan_shift/run.sh "$build/demod_lane_cut.v" --report "$report" --build "$build" | tee "$build/break.log" \
  || status=$?
if ((status == 0)) || ! grep -q "^chain  3: scan_out follows scan_in at no shift" "$build/break.log"; then
  echo "scan shift: the cut chain was not caught"
  exit 1
fi
echo "scan shift: the cut chain was caught"
