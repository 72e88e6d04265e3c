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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
