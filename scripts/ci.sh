#!/usr/bin/env bash
# Steps of continuous integration, each judged on its exit status
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -25 "build/ci/$name.log"
  fi
}

# Function: lock, design rules, testbench, mutants and coverage on the RTL
step function signoff run signoff/cfm.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff-function

# Release 1.1: the patches applied to a copy, and the design and testbench checks on it, the alias run included
step eco-source make eco-source
step eco-function signoff run signoff/cfm_eco.toml --only lock,design,bench -j 8 --out build/ci/signoff-eco-function

# The 125 MHz grade: its copy, and the design and testbench checks on it with the 8.0 ns clock
step grade-source make source-125
step grade-function signoff run signoff/cfm125.toml --only lock,design,bench -j 8 --out build/ci/signoff-grade-function

# Release 1.3: its copy with the fix and the bench patch, and the design and testbench checks on it
step metal-source make source-metal
step metal-function signoff run signoff/cfm125_metal.toml --only lock,design,bench -j 8 --out build/ci/signoff-metal-function

# Layout through global placement and scan stitching, with its own checks
step synthesis make synth
step placement make place-check

# Equivalence of the placed netlist with the RTL
step equivalence make equiv-placed

# Constraints and taps on the placed design
step early make early DEF=build/flow/results/placed.def

# Six-way derivative: its copy with the cases of its own model at WAYS = 6, and the design and
# testbench checks on it
step six-source make source-6
step six-function signoff run signoff/cfm6.toml --only lock,design,bench -j 8 --out build/ci/signoff-six-function

# Release 2.1: its copy, the design and testbench checks of release 2.0's locked bench on it, and the
# directed bench of the reads of the previous set with its self-test on the bad versions
step power-source make source-6p
step power-function signoff run signoff/cfm6_power.toml --only lock,design,bench -j 8 --out build/ci/signoff-power-function
step prev-reads make sim-prev-reads
step prev-reads-selftest make sim-prev-reads-selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
