#!/usr/bin/env bash
# Continuous-integration steps; prints one result line a step and a closing count.
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (build/ci/$name.log)"
    tail -20 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# BACKGROUND GROUPS
# A group counts its own steps, prints into build/ci/NAME.txt and leaves its count beside it. A group
# that ends without a count fails.
group_names=()
group_pids=()
in_background() {
  local name=$1
  shift
  rm -f "build/ci/$name.count"
  (
    passed=0
    failed=0
    "$@"
    echo "$passed $failed" > "build/ci/$name.count"
  ) > "build/ci/$name.txt" 2>&1 &
  group_names+=("$name")
  group_pids+=($!)
}

collect() {
  local name=$1
  local group_passed group_failed
  wait "$2"
  cat "build/ci/$name.txt"
  if [ -f "build/ci/$name.count" ]; then
    read -r group_passed group_failed < "build/ci/$name.count"
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
  else
    echo "FAIL  $name steps ended without a count (build/ci/$name.txt)"
    failed=$((failed + 1))
  fi
}

# SOURCES
step eco-sources make eco-src
step w64-sources make w64-src
step l5-sources make l5-src

# READY OUTPUTS AROUND EACH RESET
# The directed test runs on the patched copy, and again with its ready registers made to fall one edge late,
# which it must catch. Each builds and runs in well under a minute, beside the other steps.
eco_copy=(CHECK_BUILD=build/getxo_ete_eco CHECK_DESIGN=build/getxo_ete_eco/src/design.json)
reset_ready_steps() {
  step reset-ready make check-reset-ready "${eco_copy[@]}"
  step reset-ready-fault make check-reset-ready-fault "${eco_copy[@]}"
}
in_background reset-ready reset_ready_steps

# RELEASE 1.4.1 FUNCTION
# The patched copy's bench builds for about ten minutes, so it runs beside the other steps.
eco_function() {
  signoff run signoff/getxo_ete_eco.toml --only lock,design,bench --out build/signoff-ci/eco
}
eco_function > build/ci/eco-function.log 2>&1 &
eco_pid=$!

# DERIVATIVE W64
# The derivative's function checks and its flow through global placement run beside the base's steps.
w64_steps() {
  step w64-signoff-function signoff run signoff/getxo_ete_w64.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci/w64-function
  step w64-flow-placement make w64-ci-flow
  step w64-equivalence make w64-equivalence
  step w64-signoff-early make w64-early
  step w64-floorplan-check make w64-floorplan-check
}
in_background w64 w64_steps

# DERIVATIVE L5
# The level's flow runs from the start, while the other levels simulate, so that at most two placements
# (8 flow threads each) run side by side. Its stall check reads the netlist that this flow synthesized.
# The clock-gate check builds the patched bench for about as long as the 1.4.1 function step, so it runs
# in a group of its own. The level's checks use the sources of the step above and do not copy them again,
# because two copies made side by side would race.
l5_function() {
  step l5-signoff-function signoff run signoff/getxo_ete_l5.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci/l5-function
}
l5_flow() {
  step l5-flow-placement make l5-ci-flow
  step l5-equivalence make l5-equivalence
  step l5-signoff-early make l5-early
  step l5-floorplan-check make l5-floorplan-check
  step l5-stall-reach make l5-check-stall L5_SOURCES=
  step l5-inlier-latency make l5-check-latency L5_SOURCES=
  step l5-solver-cycles make l5-check-solver L5_SOURCES=
}
in_background l5-function l5_function
in_background l5-flow l5_flow
in_background l5-clock-gates step l5-clock-gates make l5-check-clock-gates L5_SOURCES=

# FUNCTION
step signoff-function signoff run signoff/getxo_ete.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci/function
step model-tests python3 model/test_model.py

# FLOW THROUGH GLOBAL PLACEMENT
step flow-placement make ci-flow
step equivalence make equivalence
step signoff-early make early
step floorplan-check make floorplan-check

# OWN CHECKS ON RTL AND NETLIST
step stall-reach make check-stall
step inlier-latency make check-latency
step solver-cycles make check-solver
step clock-gates make check-clock-gates
step interrupt-edges make check-interrupt-edges
step reset-xprop make check-xprop

if wait $eco_pid; then
  echo "PASS  eco-function"
  passed=$((passed + 1))
else
  echo "FAIL  eco-function (build/ci/eco-function.log)"
  tail -20 build/ci/eco-function.log
  failed=$((failed + 1))
fi

for index in "${!group_names[@]}"; do
  collect "${group_names[$index]}" "${group_pids[$index]}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
