#!/usr/bin/env bash
# Clock report on the routed lane
set -euo pipefail

fail() {
  echo "clock report: FAIL, $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${1:-}
[[ -n $design ]] || { echo "usage: $0 DESIGN.odb" >&2; exit 2; }
[[ -f $design ]] || fail "no design $design"
spef=${design%.odb}.spef
[[ -f $spef ]] || fail "no parasitics $spef"
command -v openroad > /dev/null || fail "openroad is not installed"
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
: "${SYNTH_VARS:?SYNTH_VARS names no synthesis variables}"
logs=$(dirname "$design")/logs
mkdir -p "$logs"

# Run one session per mode and corner
# Skew and insertion are taken in func mode. In shift mode OpenSTA passes no edge through a clock
# gate whose test enable is held at 1, so only the slew is read there.
for mode in func shift; do
  for corner in ss ff; do
    log=$logs/clock_report_${mode}_$corner.log
    echo "== clock report, $mode mode, $corner corner"
    DB_IN=$design SPEF=$spef REPORT_CORNER=$corner MODE=$mode SDC=flow/sdc/$mode.sdc \
      timeout 1800 $openroad scripts/clock_report/clock_report.tcl > "$log" 2>&1 \
      || { tail -n 20 "$log"; fail "$mode $corner session failed, log in $log"; }
    grep -E "^(== |$corner: )" "$log" || true

    # Check every section printed its figures
    expected=("^clock report: done" "^$corner: clock slew worst" "^$corner: clock slew limit")
    if [[ $mode == func ]]; then
      for group in "s_axis inputs +core_clk" "s_axil inputs +cfg_clk" "m_axis outputs +core_clk" \
        "s_axil outputs +cfg_clk" "crossing +core_clk" "crossing +cfg_clk" "crossing offset"; do
        expected+=("^$corner: $group")
      done
    fi
    for pattern in "${expected[@]}"; do
      grep -qE "$pattern" "$log" || fail "$mode $corner: no line matching '$pattern' in $log"
    done
  done
done
echo "clock report: PASS, every section at ss and ff"
