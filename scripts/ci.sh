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

# SOURCES
step eco-sources make eco-src
step w64-sources make w64-src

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
  echo "$passed $failed" > build/ci/w64.count
}
passed_before=$passed
failed_before=$failed
passed=0
failed=0
rm -f build/ci/w64.count
w64_steps > build/ci/w64.txt 2>&1 &
w64_pid=$!
passed=$passed_before
failed=$failed_before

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

wait $w64_pid
cat build/ci/w64.txt
if [ -f build/ci/w64.count ]; then
  read -r w64_passed w64_failed < build/ci/w64.count
  passed=$((passed + w64_passed))
  failed=$((failed + w64_failed))
else
  echo "FAIL  w64 steps ended without a count (build/ci/w64.txt)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
