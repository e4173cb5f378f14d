#!/usr/bin/env bash
# Broken inputs for the ECO's functional stage
set -u -o pipefail

release_db=${RELEASE_DB:?}
patch=${ECO_PATCH:?}
chains=${CHAINS_IN:?}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
for file in "$release_db" "$patch" "$chains"; do
  [ -f "$file" ] || { echo "eco-broken: FAIL, no $file"; exit 1; }
done
: "${SYNTH_VARS:?SYNTH_VARS names no synthesis variables}"
work=$(mktemp -d "${WORK_ROOT:-/tmp}/eco_broken.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Case and the words the stage must stop with
# TARGET stands for the cell or chain that the break names on its "break: target" line.
cases=(
  "kept_moved        1 kept cells moved, first TARGET"
  "gate_unplaced     TARGET is connected to no placed cell"
  "flop_unchained    new flop \S+ is left out of every chain, because its sibling \S+ is in no chain"
  "pattern_unmatched no instance TARGET in the database"
  "chain_unbalanced  the core_clk chains hold [0-9]+ to [0-9]+ flops, more than one flop apart"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r case words <<< "$entry"
  if [ -n "${CASES:-}" ] && [[ " $CASES " != *" $case "* ]]; then
    continue
  fi
  log=$work/$case.log
  echo "== $case"

  # Break a copy of one input
  CASE=$case BROKEN_DIR=$work DB_IN=$release_db ECO_PATCH=$patch CHAINS_IN=$chains \
    $openroad eco/break_functional.tcl > "$log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work/$case.inputs" ]; then
    echo "FAIL $case: the broken input could not be made (log $log)"
    tail -n 5 "$log"
    failed=$((failed + 1))
    continue
  fi
  grep '^break: ' "$log"
  target=$(sed -n 's/^break: target //p' "$log" | sed 's/[][\.*^$+?(){}|]/\\&/g')
  words=${words//TARGET/"$target"}
  read -r broken_db broken_patch broken_chains < "$work/$case.inputs"

  # Run the functional stage on it
  mkdir -p "$work/$case.reports"
  REPORTS=$work/$case.reports DB_IN=$broken_db DB_OUT=$work/$case.out.odb ECO_PATCH=$broken_patch \
    ECO_PREFIX=${ECO_PREFIX:-spectrum_eco} CHAINS_IN=$broken_chains \
    timeout 1800 $openroad eco/functional.tcl > "$log" 2>&1
  status=$?

  if [ $status -ne 0 ] && grep -qE "$words" "$log"; then
    echo "ok   $case: the functional stage stopped"
    grep -E "$words" "$log" | head -n 1 | sed 's/^/     /'
    passed=$((passed + 1))
  else
    echo "FAIL $case: the functional stage did not stop with '$words' (exit $status)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  fi
done

echo "eco-broken: $passed passed, $failed failed"
[ $failed -eq 0 ]
