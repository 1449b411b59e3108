#!/bin/bash
# Elaboration check of VENUES
set -u
cd "$(dirname "$0")/.."

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/frp_port.json'))['files']))")
models="sim/fakeram_256x128.sv sim/icg_model.sv"
out=build/venues_check
mkdir -p "$out"
failures=0

# Elaborate the partition at each venue count and compare with the expected outcome
for case in 7:refused 8:accepted 21:accepted 22:refused; do
  venues=${case%%:*}
  expected=${case#*:}
  log=$out/venues_$venues.log
  if TMPDIR=/tmp yosys -p "read_slang -G VENUES=$venues $files $models --top frp_port" > "$log" 2>&1; then
    outcome=accepted
  elif grep -q 'VENUES must' "$log"; then
    outcome=refused
  else
    outcome="failed for another reason (see $log)"
  fi
  if [ "$outcome" = "$expected" ]; then
    echo "venues check: VENUES=$venues $outcome, as expected"
  else
    echo "venues check: VENUES=$venues $outcome, expected $expected"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "venues check: FAIL ($failures cases)"
  exit 1
fi
echo "venues check: PASS"
