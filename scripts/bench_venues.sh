#!/bin/bash
# The bench of frp_top at another venue count. frp_top takes VENUES from the
# package default, so a copy of rtl/frp_pkg.sv with VENUES_DEFAULT changed
# is built in its place under build/; the committed RTL keeps its own.
# Usage: scripts/bench_venues.sh VENUES [PLUSARGS ...], one plusargs entry
# an argument ("+test=random +seed=1"); by default the release order run.
set -u
cd "$(dirname "$0")/.."

venues=${1:-21}
shift
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=release_order")
fi
out=build/bench_venues_$venues
mkdir -p "$out"

sed -E "s/(localparam int VENUES_DEFAULT = )[0-9]+;/\1$venues;/" rtl/frp_pkg.sv > "$out/frp_pkg.sv"
if ! grep -q "localparam int VENUES_DEFAULT = $venues;" "$out/frp_pkg.sv"; then
  echo "bench venues: no VENUES_DEFAULT in rtl/frp_pkg.sv"
  exit 1
fi

# design and bench files as the sign-off reads them, the package replaced
read -r rtl bench period < <(python3 - "$out/frp_pkg.sv" <<'PY'
import json, sys
design = json.load(open("designs/frp_top.json"))
rtl = [sys.argv[1] if f == "rtl/frp_pkg.sv" else f for f in design["files"]]
print(",".join(rtl), ",".join(design["bench"]["files"]), design["clocks"][0]["period_ns"])
PY
)
models="sim/fakeram_256x128.sv sim/icg_model.sv"

echo "bench venues: building the bench at VENUES=$venues in $out"
# The RTL keeps its hierarchy here, so the runs that read inside it are built
if ! verilator --binary --timing -Wno-fatal --top-module frp_tb -DFRP_INTERNAL_WATCH -Mdir "$out/obj" -j "${THREADS:-4}" \
    ${rtl//,/ } $models ${bench//,/ } > "$out/build.log" 2>&1; then
  echo "bench venues: build failed (see $out/build.log)"
  exit 1
fi

failures=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vfrp_tb" $run "+period_ns=$period" > "$log" 2>&1
  seconds=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench venues: VENUES=$venues $run PASS ($seconds s)"
  else
    echo "bench venues: VENUES=$venues $run FAIL ($seconds s, see $log)"
    grep -m 3 "^ERROR" "$log"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "bench venues: FAIL ($failures runs)"
  exit 1
fi
echo "bench venues: PASS"
