#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

usage() {
  echo "usage: $0 DESIGN.odb|NETLIST.v [--report CHAIN_REPORT] [--build DIR]" >&2
  exit 2
}

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
design=""
report=""
build="$root/build/scan_shift"
while (($#)); do
  case $1 in
    --report) report=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) design=$1; shift ;;
  esac
done
[[ -n $design ]] || usage
[[ -f $design ]] || fail "no design $design"
design=$(realpath "$design")
report=${report:-$(dirname "$design")/reports/3_2_scan_chains.rpt}
[[ -f $report ]] || fail "no chain report $report"

for tool in python3 iverilog vvp stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
cd "$root"

# Write the netlist from the database
netlist=$design
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  netlist=$build/demod_lane.v
  echo "scan shift: writing $netlist from $design"
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$build/write_netlist.tcl"
  timeout 300 openroad -no_init -no_splash -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -n 20 "$build/write_netlist.log"; fail "openroad could not write the netlist"; }
fi

# Trace the chains and compare with the report
# A failed trace still goes on to the shift, which then shows how the chain really behaves.
rm -f "$build/chains.svh"
trace_status=0
python3 scripts/scan_shift/trace_chains.py "$netlist" --report "$report" --include "$build/chains.svh" \
  || trace_status=$?
[[ -f $build/chains.svh ]] || fail "the trace wrote no chain table"

# Build the cell models
models=(tb/models/*.v tb/models/*.sv)
python3 scripts/scan_shift/cell_models.py "$netlist" "$build/cells.v" --models "${models[@]}" \
  || fail "no cell models"

# Compile and shift
echo "scan shift: compiling with Icarus"
timeout 300 iverilog -g2012 -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
  scripts/scan_shift/scan_shift_tb.sv "$netlist" "$build/cells.v" "${models[@]}" > "$build/compile.log" 2>&1 \
  || { tail -n 20 "$build/compile.log"; fail "the netlist did not compile"; }

echo "scan shift: shifting, log in $build/shift.log"
sim_status=0
timeout 600 stdbuf -oL vvp -n "$build/scan_shift.vvp" 2>&1 | tee "$build/shift.log" || sim_status=$?
if ((sim_status == 124)); then
  fail "the simulation timed out"
fi
if ((sim_status != 0)) || ! grep -qx "SCAN SHIFT PASS" "$build/shift.log"; then
  fail "the shift simulation did not pass"
fi
if ((trace_status != 0)); then
  fail "the netlist trace found faults"
fi
echo "scan shift: PASS"
