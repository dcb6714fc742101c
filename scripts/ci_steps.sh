#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh    Continuous integration steps of the injection arbiter
# =============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# One step: a name and a command, with its log kept under build/ci
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "$log"
    echo "--- $name FAILED in $((SECONDS - start)) s (log $log)"
  fi
}

# A step in the background, with its own log and result file, collected by
# finish_background at the end
background_names=()
background() {
  local name=$1
  shift
  echo "=== $name (in the background): $*"
  ( start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
      echo "passed $((SECONDS - start))" > "build/ci/$name.result"
    else
      echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
    fi ) &
  background_names+=("$name")
}

finish_background() {
  wait
  local name result seconds
  for name in "${background_names[@]}"; do
    read -r result seconds < "build/ci/$name.result" || result=FAILED
    if [ "$result" = passed ]; then
      passed=$((passed + 1))
      echo "--- $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      tail -40 "build/ci/$name.log"
      echo "--- $name FAILED (log build/ci/$name.log)"
    fi
  done
}

# Sign-off of the lock, design description, bench, coverage and mutants
step front signoff run signoff/injection_arbiter.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_front

# ECO 1, ECO 2 and the repairs: the patched design descriptions and
# benches, the spares' level on ECO 1's sources and the compact outline on
# ECO 2's, against the same lock. They run beside the flow steps below,
# because their benches take minutes to build.
make eco1-sources eco2-sources repair-sources > build/ci/patch-sources.log 2>&1 || { cat build/ci/patch-sources.log; exit 1; }
background eco1-front signoff run signoff/injection_arbiter_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1_front
background spares-front signoff run signoff/injection_arbiter_spares.toml --only lock,design,bench --out build/signoff/ci_spares_front
background eco2-front signoff run signoff/injection_arbiter_eco2.toml --only lock,design,bench --out build/signoff/ci_eco2_front
background compact-front signoff run signoff/injection_arbiter_compact.toml --only lock,design,bench --out build/signoff/ci_compact_front
background repair-front signoff run signoff/injection_arbiter_repair.toml --only lock,design,bench --out build/signoff/ci_repair_front

# Stack script and the project's own checks on bad inputs
step stack make check-stack
step stack-fault make check-stack-fault
# The reset-edge run at a period whose clk low phase cannot hold a fall
step reset-edge-fault make bench-reset-edge-fault

# Synthesis and the flow through global placement
step synthesis make synth
step global-place make place-gp
step floorplan make check-floorplan-gp
step floorplan-fault make check-floorplan-fault-gp

# Equivalence of the placed netlist with the RTL
step equivalence make equivalence

# Early sign-off of the constraints and taps on the placed design. The three
# early runs go beside the later steps, called without make, because two
# make calls in one build folder race on the platform's input stamp.
background early signoff run signoff/injection_arbiter.toml -j 4 \
  --early build/flow/results/asap7_m7/injection_arbiter/base/3_3_place_gp.def --out build/signoff/early_place

# The 1 GHz grade: sources against release 1.1, design description and bench
# against the same lock, flow through global placement with the floorplan
# check, equivalence of its placed netlist with its RTL, and early sign-off
step grade-sources make grade-sources-check
step grade-sources-fault make grade-sources-check-fault
step grade-front make signoff-front-grade
step grade-synthesis make grade-synth
step grade-global-place make grade-place-gp
step grade-floorplan make grade-check-floorplan-gp
step grade-equivalence make grade-equivalence
background grade-early signoff run signoff/injection_arbiter_1ghz.toml -j 4 \
  --early build/grade/flow/results/asap7_m7/injection_arbiter/base/3_3_place_gp.def --out build/signoff/grade_early_place

# The compact outline (release 1.4): synthesis of ECO 2's RTL, its own
# floorplan and flow through global placement with the level's floorplan
# check and its fault cases, the feed points against the level's own file,
# equivalence of its placed netlist with its RTL, and early sign-off
step compact-synthesis make compact-synth
step compact-global-place make compact-place-gp
step compact-floorplan make compact-check-floorplan-gp
step compact-floorplan-fault make compact-check-floorplan-fault-gp
step compact-floorplan-level-fault make compact-check-floorplan-level-fault-gp
step compact-feed-points make power-sources-check-compact
step compact-feed-points-fault make power-sources-check-compact-fault
step compact-equivalence make compact-equivalence
background compact-early signoff run signoff/injection_arbiter_compact.toml -j 4 \
  --early build/compact/flow/results/asap7_m7/injection_arbiter/base/3_3_place_gp.def --out build/signoff/compact_early_place

# The repaired RTL (release 1.4.1) on the compact outline: synthesis, the
# flow through global placement, equivalence and early sign-off
step repair-synthesis make repaired-synth
step repair-global-place make repaired-place-gp
step repair-floorplan make repaired-check-floorplan-gp
step repair-feed-points make power-sources-check-repaired
step repair-equivalence make repaired-equivalence
background repair-early signoff run signoff/injection_arbiter_repair.toml -j 4 \
  --early build/repaired/flow/results/asap7_m7/injection_arbiter/base/3_3_place_gp.def --out build/signoff/repair_early_place

finish_background

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
