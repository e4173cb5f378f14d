#!/usr/bin/env bash
# Hand-off views read back
set -euo pipefail

usage() {
  echo "usage: $0 BUILD_FLOW_FOLDER [--out DIR]" >&2
  exit 2
}

fail() {
  echo "views check: FAIL, $*"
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
[[ -n $folder ]] || usage
[[ -d $folder ]] || fail "no build folder $folder"
folder=$(realpath "$folder")
out=$(realpath -m "${out:-$folder/../views_check}")
mkdir -p "$out"
cd "$root"

# Check the tools and the views
for tool in openroad sta python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -n ${PYTHON_EXE:-} ]] && "$PYTHON_EXE" -c "import klayout.db" 2> /dev/null || fail "PYTHON_EXE has no klayout module"
: "${FLOW_HOME:?FLOW_HOME names no flow}"
export SYNTH_VARS=${SYNTH_VARS:-$folder/../orfs/objects/asap7/demod_lane/base/vars.tcl}
[[ -f $SYNTH_VARS ]] || fail "no synthesis variables $SYNTH_VARS"
for view in 6_final.odb 6_final.def 6_final.lef 6_final.gds 6_final.v 6_final.spef 6_final.sdc \
  demod_lane_{ss,tt,ff}.lib demod_lane_shift_{ss,tt,ff}.lib; do
  [[ -f $folder/$view ]] || fail "no view $folder/$view"
done
openroad="openroad -no_init -no_splash -exit -threads 1"
sta="sta -no_init -no_splash -exit -threads 1"
jobs=${VIEWS_JOBS:-3}
start=$(date +%s)
echo "views check: $folder, output in $out, $jobs sessions of one thread side by side"

# Take the die and the rows from the layout
read -r die_width die_height < <(awk '/^DIEAREA/ {printf "%.3f %.3f\n", $7 / 1000, $8 / 1000; exit}' "$folder/6_final.def") || true
rows=$(awk '/^COMPONENTS/ {exit} /^ROW/ {print $5}' "$folder/6_final.def" | sort -n -u)
read -r core_south core_north < <(echo "$rows" | awk 'NR == 1 {first = $1} {previous = last; last = $1}
  END {if (NR > 1) printf "%.3f %.3f\n", first / 1000, (2 * last - previous) / 1000}') || true
[[ -n ${die_width:-} && -n ${core_north:-} ]] || fail "no die area or rows in 6_final.def"
echo "views check: die $die_width x $die_height um, rows from y = $core_south to $core_north um"

# Run one session
# A session prints its findings as 'views: ...' lines and ends with 'views: NAME done'. One that
# stops early, crashes or runs out of time is a failure of its own. Sessions run side by side, and
# each one's lines are printed in order once all have ended.
names=()
trap 'for file in "$out"/*.pid; do [[ -f $file ]] && kill "$(cat "$file")" 2> /dev/null; done; true' EXIT
session() {
  local name=$1
  shift
  local began=$SECONDS
  local status=0
  timeout 3600 "$@" > "$out/$name.log" 2>&1 &
  echo $! > "$out/$name.pid"
  wait $! || status=$?
  rm -f "$out/$name.pid"
  echo "$status" > "$out/$name.status"
  echo "== $name finished after $((SECONDS - began)) s (exit $status)"
}
run() {
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n || true
  done
  names+=("$1")
  echo "== $1 started"
  session "$@" &
}

# Find the table points of every view
python3 scripts/views_check/points.py "$folder" "$out" > "$out/points.log" 2>&1 || true
grep -E '^views: ' "$out/points.log" || true
grep -q '^views: points done$' "$out/points.log" || { tail -n 20 "$out/points.log"; fail "the table points could not be read"; }

# Time the flat lane and each view in a wrapper, at the specification's drivers and at every point
for mode in func shift; do
  for corner in ss tt ff; do
    VIEWS_DIR=$folder VIEWS_OUT=$out VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_POINTS=$out/points_${mode}_$corner.tsv \
      run "flat_${mode}_${corner}_table" $openroad scripts/views_check/flat.tcl
  done
done
for mode in func shift; do
  for corner in ss tt ff; do
    VIEWS_DIR=$folder VIEWS_OUT=$out VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_POINTS="" \
      run "flat_${mode}_${corner}_drivers" $openroad scripts/views_check/flat.tcl
    for points in "" "$out/points_${mode}_$corner.tsv"; do
      VIEWS_DIR=$folder VIEWS_LIBS=$folder VIEWS_OUT=$out VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_POINTS=$points \
        run "model_${mode}_${corner}_$([[ -n $points ]] && echo table || echo drivers)" $sta scripts/views_check/model.tcl
    done
  done
done

# Read the other views
VIEWS_LEF=$folder/6_final.lef VIEWS_DIE="$die_width $die_height" VIEWS_CORE="$core_south $core_north" \
  run lef $openroad scripts/views_check/lef.tcl
run gds "$PYTHON_EXE" scripts/views_check/gds.py "$folder/6_final.gds" --die "$die_width" "$die_height"
VIEWS_DIR=$folder VIEWS_OUT=$out run netlist $sta scripts/views_check/netlist.tcl
for sdc in "$root/flow/sdc/func.sdc" "$root/flow/sdc/shift.sdc" "$folder/6_final.sdc"; do
  VIEWS_DIR=$folder VIEWS_SDC=$sdc run "sdc_$(basename "$sdc" .sdc)" $sta scripts/views_check/sdc.tcl
done
wait

# Compare
session compare python3 scripts/views_check/compare.py "$folder" "$out" --die "$die_width" "$die_height"
names+=(compare)

# Collect the findings
findings=()
for name in "${names[@]}"; do
  log=$out/$name.log
  echo "== $name"
  grep -E '^views: ' "$log" || true
  if ! grep -q "^views: .*done$" "$log"; then
    tail -n 20 "$log"
    findings+=("$name: the session stopped before its end (exit $(cat "$out/$name.status")), log in $log")
  fi
  while read -r line; do
    findings+=("${line#views: FAIL, }")
  done < <(grep -E '^views: FAIL, ' "$log")
done
echo "views check: $((${#names[@]})) sessions in $(($(date +%s) - start)) s"

# Report
if ((${#findings[@]})); then
  for finding in "${findings[@]}"; do
    echo "views check: finding $finding"
  done
  fail "${#findings[@]} findings"
fi
echo "views check: PASS, every view read back clean"
