#!/usr/bin/env bash
# =============================================================================
# eco2_bench_fault.sh    ECO 2 bench against mutated counter control
# =============================================================================
#
# Each case runs the whole ECO 2 bench on its own copy of the patched
# sources under build/eco2/bench_fault, with the case's patch applied to the
# RTL there. The bench must fail, and on counter or FREEZE checks alone.
# ECO2_FAULT_DESIGN names another design description, whose sources may sit
# anywhere, to try a bench that is not yet part of eco/eco2.patch.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${ECO2_FAULT_OUT:-build/eco2/bench_fault}
design=${ECO2_FAULT_DESIGN:-eco/design_eco2.json}
counter_check='^ERROR cycle [0-9]+: (.*(NONMIN_)?GRANTS reads? [0-9]+|.*counter at 0x2[01][0-9A-Fa-f]|.*counter cleared under FREEZE|read of 0x218 gave|write to 0x218 answered|COUNTER_CONTROL reads|grant counters left 0xFFFF)'

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"

mapfile -t files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"] + d["bench"]["files"]:
    print(f)
' "$design")
for f in "$design" sim/fakeregfile_128x64.sv tests/run_bench.sh "${files[@]}"; do
  test -s "$f" || { echo "eco2-bench-fault: $f is missing, run make eco2-sources"; exit 1; }
done
src=$(dirname "$(dirname "${files[0]}")")

# $1 case, $2 patch
fault_case() {
  local name=$1 patch=$2
  local dir=$out/$name
  local logs=$dir/build/bench
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp --parents sim/fakeregfile_128x64.sv tests/run_bench.sh "$dir"
  cp -r "$src/rtl" "$src/tb" "$dir/src"

  # Same description, with every source taken from the copy
  python3 -c '
import json, os, sys
d = json.load(open(sys.argv[1]))
local = lambda f: os.path.join("src", os.path.relpath(f, sys.argv[2]))
d["files"] = [local(f) for f in d["files"]]
d["bench"]["files"] = [local(f) for f in d["bench"]["files"]]
json.dump(d, open(sys.argv[3], "w"), indent=2)
' "$design" "$src" "$dir/design.json"

  patch -p1 -d "$dir/src" -i "$root/$patch" > "$dir/patch.log"
  if DESIGN_JSON=design.json BENCH_OUT=build/bench bash "$dir/tests/run_bench.sh" > "$dir/bench.log" 2>&1; then
    cat "$dir/bench.log"
    echo "eco2-bench-fault: $name passed every run"
    return 1
  fi
  if ! grep -q '^BENCH FAIL' "$logs"/run.*.log 2> /dev/null; then
    cat "$dir/bench.log"
    echo "eco2-bench-fault: $name did not run to a verdict, see $dir"
    return 1
  fi
  if ! grep -h -m 1 -E "$counter_check" "$logs"/run.*.log; then
    grep -h '^ERROR' "$logs"/run.*.log | head -5
    echo "eco2-bench-fault: $name failed, but not on a counter or FREEZE check, see $logs"
    return 1
  fi
  if grep -h '^ERROR' "$logs"/run.*.log | grep -v -E "$counter_check|further errors are counted only"; then
    echo "eco2-bench-fault: $name failed on other checks too, see $logs"
    return 1
  fi
  grep -E ' (pass|FAIL) ' "$dir/bench.log" | sed "s/^/  /"
  echo "eco2-bench-fault: $name failed as it must"
}

# Cases
fault_case clear_loads_events tests/cases/eco2_clear_loads_events.patch
fault_case freeze_grants_only tests/cases/eco2_freeze_grants_only.patch
fault_case freeze_ignores_strobe tests/cases/eco2_freeze_ignores_strobe.patch
fault_case freeze_kept_by_reset tests/cases/eco2_freeze_kept_by_reset.patch
fault_case freeze_read_inverted tests/cases/eco2_freeze_read_inverted.patch
fault_case control_slverr tests/cases/eco2_control_slverr.patch
echo "eco2-bench-fault: every case failed as it must"
