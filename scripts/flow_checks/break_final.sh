#!/usr/bin/env bash
# Broken final databases for the project checks
set -u -o pipefail

stages=${STAGES:?}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
final=$stages/6_final.odb
for file in "$final" "$stages/6_final.spef"; do
  [ -f "$file" ] || { echo "check-broken-final: FAIL, no $file"; exit 1; }
done
: "${SYNTH_VARS:?SYNTH_VARS names no synthesis variables}"
work=$(mktemp -d "$stages/broken_final.XXXXXX")
trap 'rm -rf "$work"' EXIT
export FINAL_DB=$final

# Case, the check that must catch it, and the words it must fail with
# TARGET in the words stands for the instance that the break names on its "break: target" line.
cases=(
  "slvt        vt      SLVT share [0-9.]+% is over the limit"
  "crossing    clock   missed func (ss|tt|ff), crossing offset"
  "port_skew   clock   missed func (ss|tt|ff), m_axis outputs skew"
  "clock_slew  clock   ss: clock slew [0-9.]+ ps at \S+ \(core_clk [a-z ]+\), worst of [0-9]+ pins driven by TARGET, [1-9][0-9]* over the limit"
  "slices      slices  sliced registers, 1 off their sites"
  "tree_buffer clock   limit core_clk tree cells, 1 of [0-9]+ buffers and inverters not built by the tree stage, FAIL"
  "scan_enable clock   limit scan enable insertion earliest [0-9.]+ ps, at least [0-9]+ ps, FAIL"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r case check words <<< "$entry"
  if [ -n "${CASES:-}" ] && [[ " $CASES " != *" $case "* ]]; then
    continue
  fi
  log=$work/$case.log
  echo "== $case"

  # Break a copy of the final database
  CASE=$case BROKEN_DB=$work/$case.odb $openroad scripts/flow_checks/break_final.tcl > "$log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $case: the broken database could not be made (log $log)"
    tail -n 5 "$log"
    failed=$((failed + 1))
    continue
  fi
  grep '^break: ' "$log"
  target=$(sed -n 's/^break: target //p' "$log" | sed 's/[][\.*^$+?(){}|]/\\&/g')
  words=${words//TARGET/"$target"}

  # Run the check on it
  case $check in
    vt)
      DB_IN=$work/$case.odb $openroad scripts/flow_checks/check_vt.tcl > "$log" 2>&1
      ;;
    clock)
      # Reuse the SPEF of the final layout. The nets that a broken case adds get no parasitics
      # from it, and the net it split keeps its old RC with one pin gone (STA-1651), so the
      # added delay is that of the buffers alone.
      ln -s "$(realpath "$stages/6_final.spef")" "$work/$case.spef"
      OPENROAD="$openroad" scripts/clock_report/run.sh "$work/$case.odb" > "$log" 2>&1
      ;;
    slices)
      DB_IN=$work/$case.odb SLICE_PATTERNS=${SLICE_PATTERNS:-flow/slice_table.tcl} \
        $openroad flow/scripts/check_slices.tcl > "$log" 2>&1
      ;;
  esac
  status=$?

  if [ $status -ne 0 ] && grep -qE "$words" "$log"; then
    echo "ok   $case: caught by the $check check"
    grep -E "$words" "$log" | head -n 3 | sed 's/^/     /'
    passed=$((passed + 1))
  else
    echo "FAIL $case: the $check check did not fail with '$words' (exit $status)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  fi
done

echo "check-broken-final: $passed passed, $failed failed"
[ $failed -eq 0 ]
