#!/usr/bin/env bash
# Worst paths of the routed lane
set -euo pipefail

fail() {
  echo "worst paths: FAIL, $*"
  exit 1
}

[[ $# -eq 3 ]] || { echo "usage: $0 DESIGN.odb PARASITICS.spef REPORT" >&2; exit 2; }
design=$(realpath -m "$1")
spef=$(realpath -m "$2")
report=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Check the inputs
rm -f "$report"
[[ -f $design ]] || fail "no design $design"
[[ -f $spef ]] || fail "no parasitics $spef"
: "${SYNTH_VARS:?SYNTH_VARS names no synthesis variables}"
[[ -f $SYNTH_VARS ]] || fail "no synthesis variables $SYNTH_VARS"
sdc=${WORST_PATHS_SDC:-flow/sdc/func.sdc}
[[ -f $sdc ]] || fail "no constraints $sdc"
command -v openroad > /dev/null || fail "openroad is not installed"
openroad=${OPENROAD:-openroad -no_init -no_splash -exit -threads 2}
mkdir -p "$(dirname "$report")"
parts=$(mktemp -d "$(dirname "$report")/.worst_paths.XXXXXX")
trap 'rm -rf "$parts"' EXIT

# Run setup at SS and hold at FF, one session each
for session in "setup ss" "hold ff"; do
  read -r check corner <<< "$session"
  log=${report%.rpt}_$corner.log
  section=$parts/$corner.txt
  echo "== worst paths, $check at $corner"
  start=$(date +%s)
  status=0
  DB_IN=$design SPEF=$spef SDC=$sdc MODE=func REPORT_CORNER=$corner REPORT_CHECK=$check SECTION=$section \
    timeout 1800 $openroad scripts/worst_paths/worst_paths.tcl > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]]; then
    if grep -qE "^(\[ERROR|Error)" "$log"; then
      sed -n '/^\(\[ERROR\|Error\)/,$p' "$log" | head -n 20
    else
      tail -n 20 "$log"
    fi
    fail "$check session at $corner exited with $status, log in $log"
  fi
  grep -q "^worst paths: done" "$log" || fail "$check session at $corner did not finish, log in $log"

  # Check the section has five paths with their points and stages
  [[ -s $section ]] || fail "$check at $corner wrote an empty section"
  heads=$(grep -cE "^$check $corner [1-5]: slack [-+][0-9.]+ ps" "$section" || true)
  starts=$(grep -cE "^  start \S+ at \(" "$section" || true)
  ends=$(grep -cE "^  end   \S+ at \(" "$section" || true)
  spans=$(grep -cE "^  span  x " "$section" || true)
  stages=$(grep -cE "^  stage [1-3] " "$section" || true)
  [[ $heads -eq 5 && $starts -eq 5 && $ends -eq 5 && $spans -eq 5 ]] \
    || fail "$check at $corner: $heads paths, $starts start points, $ends end points and $spans spans, log in $log"
  [[ $stages -ge 5 ]] || fail "$check at $corner: $stages stage lines for 5 paths, log in $log"
  grep -E "^worst paths: $corner $check worst" "$section" || fail "$check at $corner: no worst slack line"
  echo "worst paths: $check at $corner took $(( $(date +%s) - start )) s"
done

# Write the report
{
  echo "Worst paths, func mode"
  echo "database: $design"
  echo "parasitics: $spef"
  echo
  cat "$parts/ss.txt"
  echo
  cat "$parts/ff.txt"
} > "$report"
echo "worst paths: PASS, report in $report"
