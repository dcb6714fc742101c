#!/usr/bin/env bash
# =============================================================================
# eco1_bench_fault.sh    ECO 1 bench against mutated grant counters
# =============================================================================
#
# Each case runs the whole ECO 1 bench on its own copy of the patched
# sources under build/eco1/bench_fault, with the case's patch applied to the
# RTL there. The bench must fail, and on grant counter reads alone.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${ECO1_FAULT_OUT:-build/eco1/bench_fault}
design=eco/design_eco1.json
counter_check='^ERROR cycle [0-9]+: (NONMIN_)?GRANTS reads? [0-9]+'

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"

mapfile -t files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in [sys.argv[1], "sim/fakeregfile_128x64.sv", "tests/run_bench.sh"] + d["files"] + d["bench"]["files"]:
    print(f)
' "$design")
for f in "${files[@]}"; do
  test -s "$f" || { echo "eco1-bench-fault: $f is missing, run make eco1-sources"; exit 1; }
done
src=$(dirname "$(dirname "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' "$design")")")

# $1 case, $2 patch
fault_case() {
  local name=$1 patch=$2
  local dir=$out/$name
  local logs=$dir/build/bench
  rm -rf "$dir"
  mkdir -p "$dir"
  cp --parents "${files[@]}" "$dir"
  patch -p1 -d "$dir/$src" -i "$root/$patch" > "$dir/patch.log"
  if DESIGN_JSON=$design BENCH_OUT=build/bench bash "$dir/tests/run_bench.sh" > "$dir/bench.log" 2>&1; then
    cat "$dir/bench.log"
    echo "eco1-bench-fault: $name passed every run"
    return 1
  fi
  if ! grep -q '^BENCH FAIL' "$logs"/run.*.log 2> /dev/null; then
    cat "$dir/bench.log"
    echo "eco1-bench-fault: $name did not run to a verdict, see $dir"
    return 1
  fi
  if ! grep -h -m 1 -E "$counter_check" "$logs"/run.*.log; then
    grep -h '^ERROR' "$logs"/run.*.log | head -5
    echo "eco1-bench-fault: $name failed, but not on a grant counter check, see $logs"
    return 1
  fi
  if grep -h '^ERROR' "$logs"/run.*.log | grep -v -E "$counter_check|further errors are counted only"; then
    echo "eco1-bench-fault: $name failed on other checks too, see $logs"
    return 1
  fi
  grep -E ' (pass|FAIL) ' "$dir/bench.log" | sed "s/^/  /"
  echo "eco1-bench-fault: $name failed as it must"
}

# Cases
fault_case one_bus_not_counted tests/cases/eco1_one_bus_not_counted.patch
fault_case clear_written_only tests/cases/eco1_clear_written_only.patch
echo "eco1-bench-fault: both cases failed as they must"
