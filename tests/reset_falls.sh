#!/usr/bin/env bash
# =============================================================================
# reset_falls.sh    Compares every bench run, fall by fall, with another revision
# =============================================================================
#
# Usage: tests/reset_falls.sh REVISION [PERIOD_NS]
#
# For release 1.0 (design.json) and release 1.1 (eco/design_eco1.json, the
# bench with eco/eco1.patch), builds the bench of REVISION and that of the
# working tree, runs every run of the description at PERIOD_NS (default: the
# description's clk period) with tests/reset_fall_monitor.sv bound in, and
# compares each run's two logs line for line: the reset falls with their
# simulated times, the bench's figures, grant counts and verdict. The
# simulator's own report lines ("- ...", with wall times) are left out. Exit 1
# where a log differs, a run fails, or a build or run cannot be made.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
revision=${1:?usage: tests/reset_falls.sh REVISION [PERIOD_NS]}
period=${2:-}
work=$root/build/reset_falls
git rev-parse --verify -q "$revision^{commit}" > /dev/null || { echo "reset_falls: no revision $revision"; exit 1; }

# A tree of rtl/, tb/ and sim/ with the release's design description
tree() {
  local dir=$1 source=$2 release=$3
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ "$source" = working ]; then
    cp -r rtl tb sim "$dir"/
  else
    git archive "$source" rtl tb sim | tar -x -C "$dir"
  fi
  if [ "$release" = 1.1 ]; then
    patch --no-backup-if-mismatch -s -p1 -d "$dir" < eco/eco1.patch
    sed 's#build/eco1/src/##g' eco/design_eco1.json > "$dir/design.json"
  else
    cp design.json "$dir/design.json"
  fi
}

status=0
for release in 1.0 1.1; do
  for side in before after; do
    source=$revision
    [ "$side" = after ] && source=working
    dir=$work/$release/$side
    tree "$dir/src" "$source" "$release"
    BENCH_ROOT=$dir/src BENCH_OUT=$dir/out BENCH_EXTRA=$root/tests/reset_fall_monitor.sv \
      BENCH_PERIOD=$period bash tests/run_bench.sh > "$dir/runs.txt" 2>&1 || true
    if ! grep -q '^[0-9]* passed, 0 failed$' "$dir/runs.txt"; then
      echo "reset_falls: release $release, $side: not every run passed"; cat "$dir/runs.txt"; status=1
    fi
  done
  runs=0; equal=0; falls=0
  for log in "$work/$release/before/out"/run.*.log; do
    name=$(basename "$log")
    runs=$((runs + 1))
    other=$work/$release/after/out/$name
    if [ ! -f "$other" ]; then
      echo "reset_falls: release $release: $name has no run after the change"; status=1; continue
    fi
    if diff <(grep -v '^- ' "$log") <(grep -v '^- ' "$other") > "$work/$release/$name.diff"; then
      equal=$((equal + 1))
    else
      echo "reset_falls: release $release: $name differs:"; head -20 "$work/$release/$name.diff"; status=1
    fi
    falls=$((falls + $(grep -c '^RESET_FALL' "$other" || true)))
  done
  [ "$runs" -gt 0 ] || { echo "reset_falls: release $release: no run logs"; status=1; }
  echo "release $release: $equal of $runs runs with equal logs, $falls reset falls in the runs after the change"
done
exit $status
