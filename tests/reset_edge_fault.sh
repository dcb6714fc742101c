#!/usr/bin/env bash
# =============================================================================
# reset_edge_fault.sh    The reset-edge run at a period too short to place a fall
# =============================================================================
#
# Runs +test=reset_edges at a clk period of 0.03 ns, where the early position
# (0.55 ns before the aclk edge at 1.176 ns, 93.5% of the clk low phase) lies
# under 1 ps after the falling clk edge (the specification, section
# Verification). The run must end with the bench's error that names the
# position and the period, and with BENCH FAIL: never pass, stop in the
# simulator or place the fall elsewhere. The script fails otherwise.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RESET_EDGE_FAULT_OUT:-build/reset_edge_fault}
run=+test=reset_edges
log=$out/run.${run#+}.log
expected='cannot be placed at a clk period of 0.030 ns'

rm -rf "$out"
if BENCH_OUT=$out BENCH_PERIOD=0.03 bash tests/run_bench.sh "$run" > "$out.txt" 2>&1; then
  cat "$out.txt"
  echo "reset-edge-fault: the run passed at 0.03 ns"
  exit 1
fi
if ! grep -q '^BENCH FAIL' "$log" 2> /dev/null; then
  cat "$out.txt"
  echo "reset-edge-fault: the run did not end with BENCH FAIL (log $log)"
  exit 1
fi
if ! grep -q "^ERROR cycle [0-9]*: reset fall 0.550 ns before the aclk edge (at 1.176 ns) $expected" "$log"; then
  grep '^ERROR' "$log" | head -5 || true
  echo "reset-edge-fault: the run failed, but not on the early position at 0.03 ns (log $log)"
  exit 1
fi
if grep -q -i 'time slot' "$log"; then
  echo "reset-edge-fault: the simulator stopped on a wait (log $log)"
  exit 1
fi
grep '^ERROR' "$log" | head -1
echo "reset-edge-fault: the run failed as it must"
