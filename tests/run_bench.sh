#!/usr/bin/env bash
# =============================================================================
# run_bench.sh    Builds the testbench and runs every bench run
# =============================================================================

set -euo pipefail

# BENCH_ROOT runs the bench of another tree with the same layout (rtl/, tb/,
# sim/), BENCH_EXTRA adds source files, and BENCH_PERIOD replaces the first
# clock's period.
root=${BENCH_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cd "$root"
out=${BENCH_OUT:-build/bench}
design_json=${DESIGN_JSON:-design.json}
mkdir -p "$out"

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources, runs and the first clock's period from the design description
test -f "$design_json" || { echo "run_bench: no design description $design_json"; exit 1; }
mapfile -t design < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"] + d["bench"]["files"]:
    print(f)
' "$design_json")
mapfile -t runs < <(python3 -c '
import json, sys
for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(r)
' "$design_json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
period=${BENCH_PERIOD:-$period}
read -r -a extra <<< "${BENCH_EXTRA:-}"
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 4 \
  --top-module "$top" --Mdir "$out/obj" -o bench \
  sim/fakeregfile_128x64.sv "${design[@]}" "${extra[@]}" "$cells" > "$out/build.log" 2>&1 || {
    grep -m 5 '%Error' "$out/build.log" || tail -20 "$out/build.log"
    echo "bench build failed, see $out/build.log"
    exit 1
  }

# Runs
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    status=pass
  else
    failed=$((failed + 1))
    status=FAIL
  fi
  printf '%-24s %-5s %6.1f s  %s\n' "$name" "$status" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
