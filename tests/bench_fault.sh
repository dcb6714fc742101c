#!/usr/bin/env bash
# =============================================================================
# bench_fault.sh    The stream run against a mutated RTL and the former check
# =============================================================================
#
# Each case copies the design description, the RTL, the bench and
# tests/run_bench.sh into a folder of its own under build/bench_fault, applies
# its patch from tests/cases there, and runs +test=ack_stream in Verilator.
# The run must fail, and on the check that the case names:
#
#   ack_holds_bank   RTL whose acknowledges hold their bank while they wait:
#                    the reference model's bound on a lone request's wait
#   wait_limit_200   unchanged RTL, with the model's former check that no
#                    eligible request waits more than 200 cycles put back:
#                    that check, under the stream that the interface allows
#
# The script fails when a case passes, or fails on another check.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_FAULT_OUT:-build/bench_fault}
run=+test=ack_stream

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"

mapfile -t files < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in ["design.json", "sim/fakeregfile_128x64.sv", "tests/run_bench.sh"] + d["files"] + d["bench"]["files"]:
    print(f)
')

# $1 case, $2 patch, $3 pattern of the failure expected in the run's log
fault_case() {
  local name=$1 patch=$2 pattern=$3
  local dir=$out/$name
  local log=$dir/build/bench/run.${run#+}.log
  rm -rf "$dir"
  mkdir -p "$dir"
  cp --parents "${files[@]}" "$dir"
  patch -p1 -d "$dir" -i "$root/$patch" > "$dir/patch.log"
  if bash "$dir/tests/run_bench.sh" "$run" > "$dir/bench.log" 2>&1; then
    cat "$dir/bench.log"
    echo "bench-fault: $name passed the stream run"
    return 1
  fi
  if ! grep -q '^BENCH FAIL' "$log" 2> /dev/null; then
    cat "$dir/bench.log"
    echo "bench-fault: $name did not run to a verdict, see $dir"
    return 1
  fi
  if ! grep -m 1 -E "$pattern" "$log"; then
    grep '^ERROR' "$log" | head -5
    echo "bench-fault: $name failed, but not on the expected check, see $log"
    return 1
  fi
  echo "bench-fault: $name failed as it must"
}

fault_case ack_holds_bank tests/cases/bench_ack_holds_bank.patch \
  "into an idle block and eligible since, has waited [0-9]+ cycles, more than 9 with [0-9]+ acknowledges"
fault_case wait_limit_200 tests/cases/bench_wait_limit_200.patch \
  "has waited 201 cycles with its request to dest [0-9]+ eligible"
echo "bench-fault: both cases failed as they must"
