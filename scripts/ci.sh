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

# RELEASE 1.4.1 FUNCTION
# The patched copy's bench builds for about ten minutes, so it runs beside the other steps.
eco_function() {
  make eco-src && signoff run signoff/getxo_ete_eco.toml --only lock,design,bench --out build/signoff-ci/eco
}
eco_function > build/ci/eco-function.log 2>&1 &
eco_pid=$!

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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
