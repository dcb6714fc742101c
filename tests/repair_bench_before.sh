#!/usr/bin/env bash
# =============================================================================
# repair_bench_before.sh    Repaired bench against the RTL before the repairs
# =============================================================================
#
# The repaired bench and reference model run on ECO 2's RTL, which has the
# three defects that the repairs mend. Each test of a repair, and the
# sustained workload, must fail there on its own check: the outstanding
# count, the aborted AXI accesses, req_ready at the core reset, and the
# reference model's path and discard checks over the long workload.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${REPAIR_BEFORE_OUT:-build/repair/bench_before}
design=${REPAIR_BEFORE_DESIGN:-eco/design_repair.json}
before=${REPAIR_BEFORE_RTL:-build/eco2/src/rtl}

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"

# Repaired bench, released RTL
mkdir -p "$out"
python3 -c '
import json, os, sys
d = json.load(open(sys.argv[1]))
d["files"] = [os.path.join(sys.argv[2], os.path.basename(f)) for f in d["files"]]
json.dump(d, open(sys.argv[3], "w"), indent=2)
' "$design" "$before" "$out/design.json"
python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"] + d["bench"]["files"]:
    print(f)
' "$out/design.json" | while read -r f; do
  test -s "$f" || { echo "repair-bench-before: $f is missing, run make eco2-sources repair-sources"; exit 1; }
done

# Test, and the check on which it must fail
cases=(
  "outstanding_count|ACK_DISCARDS reads [0-9]+, expected 0|took path [0-9]+.*path [0-9]+"
  "axi_reset_abort|read of 0x1[0-7][0-9a-f] gave [0-9a-f]+ resp 0, expected 00000802|VC_CREDIT\[[0-9]+\] reads [0-9a-f]+ after the AXI reset"
  "reset_ready|req_ready is [0-9a-f]+ after (the second )?clk edge (2 )?after rst_n fell|transferred at clk edge 3"
  "workload|counter at 0x208 reads [1-9][0-9]*|ACK_DISCARDS reads [1-9]|path rule"
)

# One build, one run per test
runs=()
for entry in "${cases[@]}"; do
  runs+=("+test=${entry%%|*}")
done
rm -f "$out"/bench/run.*.log
DESIGN_JSON=$out/design.json BENCH_OUT=$out/bench bash tests/run_bench.sh "${runs[@]}" > "$out/bench.log" 2>&1 || true

failed=0
for entry in "${cases[@]}"; do
  test_name=${entry%%|*}
  pattern=${entry#*|}
  log="$out/bench/run.test=$test_name.log"
  if [ ! -s "$log" ]; then
    tail -5 "$out/bench.log"
    echo "repair-bench-before: $test_name did not run, see $out/bench.log"
    failed=1
    continue
  fi
  if ! grep -q '^BENCH FAIL' "$log" && grep -q '^BENCH PASS$' "$log"; then
    echo "repair-bench-before: $test_name passed on the RTL before the repairs"
    failed=1
    continue
  fi
  if ! grep -q '^BENCH FAIL' "$log"; then
    tail -5 "$log"
    echo "repair-bench-before: $test_name did not run to a verdict, see $log"
    failed=1
    continue
  fi
  first=$(grep -m 1 '^ERROR' "$log" || true)
  if grep -q "unknown test" <<< "$first" || ! grep -q -E "$pattern" <<< "$first"; then
    echo "  $first"
    echo "repair-bench-before: $test_name failed, but not on its own check ($pattern), see $log"
    failed=1
    continue
  fi
  echo "  $first"
  echo "repair-bench-before: $test_name failed as it must"
done

if [ "$failed" -ne 0 ]; then
  echo "repair-bench-before: FAIL"
  exit 1
fi
echo "repair-bench-before: every test of a repair failed on the RTL before the repairs"
