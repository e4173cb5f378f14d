#!/usr/bin/env bash
# Broken Liberty view for the views check
set -u -o pipefail

usage() {
  echo "usage: $0 BUILD_FLOW_FOLDER --out VIEWS_CHECK_FOLDER" >&2
  exit 2
}

fail() {
  echo "views-check-broken: FAIL, $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=""
out=""
while (($#)); do
  case $1 in
    --out) out=$2; shift 2 ;;
    -*) usage ;;
    *) folder=$1; shift ;;
  esac
done
[[ -n $folder && -n $out ]] || usage
folder=$(realpath "$folder")
out=$(realpath "$out")
cd "$root"

# The break, and the words that the check must fail with
mode=func
corner=ss
port='s_axis_tdata[0]'
check=setup
clock=core_clk
clock_point=2
data_point=3
shift_ps=20
words="liberty $mode $corner table: 1 of [0-9]+ points optimistic against the flat lane by more than 1% or 0.5 ps, worst s_axis_tdata\[0\] rise $check to $clock at $clock_point,$data_point by $shift_ps"

# Check the inputs of the last views check
: "${SYNTH_VARS:?SYNTH_VARS names no synthesis variables}"
for file in "$folder/demod_lane_$corner.lib" "$folder/6_final.v" "$out/supplies.tsv" "$out/points_${mode}_$corner.tsv" \
  "$out/voltages_${mode}_${corner}_drivers.tsv" "$out/flat_${mode}_${corner}_table.tsv" "$out/flat_${mode}_${corner}_trees.tsv" \
  "$out/flat_${mode}_${corner}_drivers.tsv" "$out/model_${mode}_${corner}_drivers.tsv"; do
  [[ -f $file ]] || fail "no $file, so run make views-check first"
done
work=$(mktemp -d "$out/broken.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/views" "$work/check"
cp "$folder"/demod_lane_*.lib "$work/views/"
cp "$out/supplies.tsv" "$out/points_${mode}_$corner.tsv" "$out/voltages_${mode}_${corner}_drivers.tsv" \
  "$out/flat_${mode}_${corner}_"{table,trees,drivers}.tsv "$out/model_${mode}_${corner}_drivers.tsv" "$work/check/"
echo "views-check-broken: views copied to $work/views"

# Move one table point of one arc to the optimistic side
python3 - "$work/views/demod_lane_$corner.lib" "$port" "$check" "$clock" "$clock_point" "$data_point" "$shift_ps" <<'EOF'
import re
import sys

path, port, check, clock, row, column, shift = sys.argv[1:]
row, column, shift = int(row), int(column), float(shift)
lines = open(path).read().split("\n")
state = "pin"
for number, line in enumerate(lines):
    if state == "pin" and line.strip() == f'pin("{port}") {{':
        state = "timing"
    elif state == "timing" and line.strip() == f'related_pin : "{clock}";' and f"{check}_rising" in lines[number + 1]:
        state = "table"
    elif state == "table" and line.strip().startswith("rise_constraint("):
        state = "values"
    elif state == "values" and line.strip().startswith("values("):
        target = number + row
        values = re.findall(r"-?[\d.]+", lines[target].split("values(")[-1])
        old = float(values[column])
        values[column] = f"{old - shift:.4f}"
        prefix = lines[target][:lines[target].index('"')]
        ending = lines[target][lines[target].rindex('"') + 1:]
        lines[target] = prefix + '"' + ", ".join(values) + '"' + ending
        open(path, "w").write("\n".join(lines))
        print(f"break: {port} rise {check} to {clock} at point {row},{column} moved from {old:.2f} to "
              f"{old - shift:.2f} ps")
        sys.exit(0)
print(f"break: no {check} table of {port} against {clock} found")
sys.exit(1)
EOF
[[ $? -eq 0 ]] || fail "the table point could not be moved"

# Time the broken view in its wrapper and compare it with the flat lane
log=$work/check/model.log
VIEWS_DIR=$folder VIEWS_LIBS=$work/views VIEWS_OUT=$work/check VIEWS_CORNER=$corner VIEWS_MODE=$mode \
  VIEWS_POINTS=$work/check/points_${mode}_$corner.tsv \
  timeout 1800 sta -no_init -no_splash -exit -threads 1 scripts/views_check/model.tcl > "$log" 2>&1
grep -q "^views: .*done$" "$log" || { tail -n 20 "$log"; fail "the wrapped view could not be timed"; }
grep -E '^views: ' "$log"
log=$work/check/compare.log
die=$(awk '/^DIEAREA/ {printf "%.3f %.3f\n", $7 / 1000, $8 / 1000; exit}' "$folder/6_final.def")
python3 scripts/views_check/compare.py "$folder" "$work/check" --die $die --views "$work/views" --corners $corner \
  --modes $mode --no-spef > "$log" 2>&1
grep -q "^views: compare done$" "$log" || { tail -n 20 "$log"; fail "the comparison stopped before its end"; }
grep -E '^views: (FAIL|summary)' "$log"

# Pass only when the check fails on the moved point
if grep -qE "^views: FAIL, $words" "$log"; then
  echo "views-check-broken: PASS, the check failed on the moved point"
else
  fail "the check did not fail with '$words'"
fi
