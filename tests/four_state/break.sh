#!/usr/bin/env bash
# Four-state check on a broken output stage
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/four_state_broken}
mkdir -p "$build"
cd "$root"

# Hold m_axis_tvalid through reset instead of clearing it
python3 - rtl/u_output.sv "$build/u_output.sv" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"if \(clear\) begin\s*tvalid_q <= 1'b0;\s*end else begin\s*(tvalid_q <= in_valid_q;)\s*end"
broken, count = re.subn(pattern, r"if (!clear) begin\n      \1\n    end", text)
if count != 1:
    sys.exit("four-state: the tvalid clear in rtl/u_output.sv was not found")
open(sys.argv[2], "w").write(broken)
PYTHON

status=0
tests/four_state/run.sh --replace "$build/u_output.sv" --build "$build" | tee "$build/break.log" || status=$?
if ((status == 0)) || ! grep -q "m_axis_tvalid is x" "$build/break.log"; then
  echo "four-state: the broken output stage was not caught"
  exit 1
fi
echo "four-state: the broken output stage was caught"
