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
parasitics=${2:-}
[[ -n $design && ( -z $parasitics || $parasitics == --estimate ) ]] || {
  echo "usage: $0 DESIGN.odb [--estimate]" >&2
  exit 2
}
[[ -f $design ]] || fail "no design $design"

# Take the extracted parasitics beside the database
# A placed database without them is read with --estimate, and its wires are estimated from
# placement. The routed lane must have its SPEF.
if [[ -n $parasitics ]]; then
  spef=estimate
  echo "clock report: parasitics estimated from placement"
else
  spef=${design%.odb}.spef
  [[ -f $spef ]] || fail "no parasitics $spef"
fi
command -v openroad > /dev/null || fail "openroad is not installed"
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
: "${SYNTH_VARS:?SYNTH_VARS names no synthesis variables}"
logs=$(dirname "$design")/logs
mkdir -p "$logs"

# Run one session per mode and corner
# Skew and insertion are taken in func mode, where the port budgets bind, and shift mode reads the
# slew. A session that misses a limit still prints every figure, and the report fails after the
# last session.
sdc_dir=${CLOCK_SDC_DIR:-flow/sdc}
missed=()
for mode in func shift; do
  [[ -f $sdc_dir/$mode.sdc ]] || fail "no constraints $sdc_dir/$mode.sdc"
  for corner in ss tt ff; do
    log=$logs/clock_report_${mode}_$corner.log
    echo "== clock report, $mode mode, $corner corner"
    status=0
    DB_IN=$design SPEF=$spef REPORT_CORNER=$corner MODE=$mode SDC=$sdc_dir/$mode.sdc \
      timeout 1800 $openroad scripts/clock_report/clock_report.tcl > "$log" 2>&1 || status=$?
    if [[ $status -ne 0 ]] && ! grep -qE "^clock report: done, [0-9]+ limits missed" "$log"; then
      tail -n 20 "$log"
      fail "$mode $corner session failed (exit $status), log in $log"
    fi
    grep -E "^(== |$corner: )" "$log" || true

    # Check every section printed its figures and limits
    expected=("^clock report: done")
    for clock in core_clk cfg_clk; do
      expected+=("^$corner: clock tree $clock pins read: " "^$corner: limit $clock clock slew ")
    done
    if [[ $mode == func ]]; then
      expected+=("^$corner: root core_clk: core_clk \\(port\\) -> " "^$corner: root cfg_clk: cfg_clk \\(port\\) -> ")
      expected+=("^$corner: limit core_clk tree cells, " "^$corner: limit cfg_clk tree cells, ")
      for group in "s_axis inputs +core_clk" "s_axil inputs +cfg_clk" "m_axis outputs +core_clk" \
        "s_axil outputs +cfg_clk" "crossing +core_clk" "crossing +cfg_clk" "crossing offset" \
        "tree core_clk +[0-9]+ sinks, insertion" "tree cfg_clk +[0-9]+ sinks, insertion" \
        "limit s_axis inputs skew" "limit s_axil inputs skew" "limit m_axis outputs skew" \
        "limit s_axil outputs skew" "limit crossing offset"; do
        expected+=("^$corner: $group")
      done
    else
      expected+=("^$corner: scan enable tree [0-9]+ buffers" "^$corner: limit scan enable insertion earliest "
        "^$corner: limit scan enable insertion latest " "^$corner: limit scan enable slew ")
    fi
    for pattern in "${expected[@]}"; do
      grep -qE "$pattern" "$log" || fail "$mode $corner: no line matching '$pattern' in $log"
    done

    # Collect the missed limits
    session_missed=0
    while read -r line; do
      case $line in
        *", met") ;;
        *", FAIL")
          missed+=("$mode $corner, ${line#*: limit }")
          session_missed=$((session_missed + 1))
          ;;
        *) fail "$mode $corner: unparsed limit line '$line' in $log" ;;
      esac
    done < <(grep -E "^$corner: limit " "$log")
    if [[ $status -eq 0 && $session_missed -ne 0 ]] || [[ $status -ne 0 && $session_missed -eq 0 ]]; then
      fail "$mode $corner: exit $status with $session_missed missed limits, log in $log"
    fi
  done
done

# Report
if [[ ${#missed[@]} -ne 0 ]]; then
  for entry in "${missed[@]}"; do
    echo "clock report: missed $entry"
  done
  fail "${#missed[@]} limits missed"
fi
echo "clock report: PASS, every section and limit at ss, tt and ff"
