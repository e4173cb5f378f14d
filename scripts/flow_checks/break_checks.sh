#!/usr/bin/env bash
# Broken inputs for the project checks
set -u -o pipefail

stages=${STAGES:?}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
work=$(mktemp -d "$stages/broken.XXXXXX")
trap 'rm -rf "$work"' EXIT
export FLOORPLAN_DB=$stages/2_1_floorplan.odb PLACED_DB=$stages/3_2_scan_stitch.odb BROKEN_DIR=$work
export LIMITS=signoff/demod_lane.limits.toml SETTINGS=flow/settings.tcl FUNC_SDC=${FUNC_SDC:-flow/sdc/func.sdc}

# Case, the check that must catch it, and the words it must fail with
cases=(
  "utilization      floorplan  FAIL utilization"
  "aspect           floorplan  FAIL die aspect"
  "pin_north        floorplan  scan_en is on the north edge"
  "signal_pin_on_m8 floorplan  signal pin m_axis_tvalid on M8"
  "macro_rotated    floorplan  is in R180"
  "macro_off_edge   floorplan  against the none edge"
  "row_in_keepout   floorplan  enters the keep-out"
  "chain_mixed      floorplan  mixes clocks"
  "chain_ungated    floorplan  passes 0 scan_en gates"
  "gate_off_enable  floorplan  chain 4: a stage reaches 0 scan inputs"
  "macro_overlap    flow       illegal register file placement"
  "supply_open      flow       supply pins unconnected"
  "sdc_unmatched    flow       constraint warnings"
  "unconstrained    flow       check_setup is not clean"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r case check words <<< "$entry"
  log=$work/$case.log
  export CASE=$case BROKEN_DB=$work/$case.odb

  # Break the input; a flow check runs in the same session and must stop it
  $openroad scripts/flow_checks/break_input.tcl > "$log" 2>&1
  status=$?
  if [ "$check" = floorplan ]; then
    if [ $status -ne 0 ]; then
      echo "FAIL $case: the broken input could not be made (log $log)"
      tail -n 5 "$log"
      failed=$((failed + 1))
      continue
    fi
    if [ "$case" = utilization ]; then
      FLOORPLAN_DB=$BROKEN_DB $openroad scripts/flow_checks/check_floorplan.tcl > "$log" 2>&1
    else
      PLACED_DB=$BROKEN_DB $openroad scripts/flow_checks/check_floorplan.tcl > "$log" 2>&1
    fi
    status=$?
  fi

  if [ $status -ne 0 ] && grep -q "$words" "$log"; then
    echo "ok   $case: caught by the $check check ($words)"
    passed=$((passed + 1))
  else
    echo "FAIL $case: the $check check did not fail with '$words' (exit $status)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  fi
done

echo "check-broken: $passed passed, $failed failed"
[ $failed -eq 0 ]
