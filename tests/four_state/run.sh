#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

usage() {
  echo "usage: $0 [--netlist NETLIST.v|DESIGN.odb] [--replace FILE]... [--build DIR]" >&2
  exit 2
}

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=""
replacements=()
build="$root/build/four_state"
while (($#)); do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --replace) replacements+=("$(realpath -m "$2")"); shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) usage ;;
  esac
done

for tool in python3 yosys iverilog vvp stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
cd "$root"
models=(tb/models/*.v tb/models/*.sv)

if [[ -z $netlist ]]; then
  # Take the design files, swapping in replacements by name
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  ((${#files[@]})) || fail "design.json lists no files"
  for replacement in "${replacements[@]}"; do
    found=0
    for i in "${!files[@]}"; do
      if [[ $(basename "${files[$i]}") == $(basename "$replacement") ]]; then
        echo "four-state: ${files[$i]} replaced by $replacement"
        files[$i]=$replacement
        found=1
      fi
    done
    ((found)) || fail "no design file is named $(basename "$replacement")"
  done

  # Elaborate the RTL
  # Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates it first and writes plain
  # Verilog. The clock gate cell stays a black box there and takes its model in the simulation. The
  # assertions are dropped, because they fire on unknown state before the reset has arrived, and the
  # lane testbench checks them.
  design=$build/demod_lane_rtl.v
  echo "four-state: elaborating ${#files[@]} RTL files with Yosys"
  {
    echo "read_verilog -lib tb/models/ICGx2_ASAP7_75t_L.v"
    echo "read_slang --top demod_lane ${files[*]}"
    echo "hierarchy -top demod_lane"
    echo "proc"
    echo "chformal -remove"
    echo "opt_clean"
    echo "write_verilog -noattr $design"
  } > "$build/elaborate.ys"
  timeout 120 yosys -q -l "$build/elaborate.log" "$build/elaborate.ys" > /dev/null 2>&1 \
    || { tail -n 20 "$build/elaborate.log"; fail "the RTL did not elaborate"; }
  sources=("$design" tb/models/ICGx2_ASAP7_75t_L.v)
  limit=60
else
  ((${#replacements[@]} == 0)) || fail "--replace applies to the RTL only"
  [[ -f $netlist ]] || fail "no netlist $netlist"

  # Write the netlist from a database
  if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not installed"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$build/demod_lane.v" > "$build/write_netlist.tcl"
    timeout 300 openroad -no_init -no_splash -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
      || { tail -n 20 "$build/write_netlist.log"; fail "openroad could not write the netlist"; }
    netlist=$build/demod_lane.v
  fi
  echo "four-state: gate-level run on $netlist"
  python3 scripts/scan_shift/cell_models.py "$netlist" "$build/cells.v" --models "${models[@]}" \
    || fail "no cell models"
  sources=("$netlist" "$build/cells.v" "${models[@]}")
  limit=600
fi

# Compile and run
echo "four-state: compiling with Icarus"
timeout 120 iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" tests/four_state/four_state_tb.sv \
  "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { tail -n 20 "$build/compile.log"; fail "the simulation did not build"; }

echo "four-state: simulating, log in $build/four_state.log"
status=0
timeout $limit stdbuf -oL vvp -n "$build/four_state.vvp" 2>&1 | tee "$build/four_state.log" || status=$?
if ((status == 124)); then
  fail "the simulation ran past $limit seconds"
fi
if ((status != 0)) || ! grep -qx "FOUR STATE PASS" "$build/four_state.log"; then
  fail "an output was unknown or the run did not finish"
fi
echo "four-state: PASS"
