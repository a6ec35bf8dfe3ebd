#!/usr/bin/env bash
# Steps of continuous integration, each judged on its exit status
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/steps
begin=$SECONDS

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "--- $name passed in $((SECONDS - start)) s"
    echo "$name passed $((SECONDS - start))" >> build/ci/steps
  else
    echo "--- $name FAILED in $((SECONDS - start)) s"
    echo "$name FAILED $((SECONDS - start))" >> build/ci/steps
  fi
}

# Copies of releases 2.0.1 and 2.1.1
step six-source make source-6
step power-source make source-6p

# Later steps keep the copies with make's -o. Remaking a copy rewrites its bench cases and design
# description, which the other lane may be reading at that moment.
keep="-o source-6 -o source-6p -o source-131"

# Layout lane (8 threads). Release 1.3.1's placement remakes its copy through the grade's rules,
# which -o does not reach, so it runs first, before any step reads that copy.
layout_lane() {
  step r131-place make $keep place-131
  step r131-equivalence make equiv-placed-131
  step r131-early make early-131 THREADS=8

  step six-place make $keep place-6
  step six-equivalence make equiv-placed-6
  step six-early make early-6 THREADS=8

  step power-place make $keep place-6p
  step power-equivalence make equiv-placed-6p
  step power-early make early-6p THREADS=8

  step r131-function signoff run signoff/cfm131.toml --only lock,design,bench,mutants,coverage -j 8 \
    --out build/ci/signoff-r131-function
}

# Function lane (6 threads)
function_lane() {
  step power-function signoff run signoff/cfm6_power.toml --only lock,design,bench,mutants,coverage -j 6 \
    --out build/ci/signoff-power-function
  step six-function signoff run signoff/cfm6.toml --only lock,design,bench,mutants,coverage -j 6 \
    --out build/ci/signoff-six-function

  step prev-reads make $keep sim-prev-reads
  step prev-reads-selftest make $keep sim-prev-reads-selftest

  step config-resume make $keep sim-config-resume
  step config-resume-selftest make $keep sim-config-resume-selftest

  step apb-reset make $keep sim-apb-reset
  step apb-reset-selftest make $keep sim-apb-reset-selftest
}

layout_lane &
function_lane &
wait

echo
echo "=== results"
passed=0
failed=0
while read -r name result seconds; do
  printf '%-24s %-7s %5s s\n' "$name" "$result" "$seconds"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < build/ci/steps

while read -r name result seconds; do
  [ "$result" = passed ] && continue
  echo
  echo "=== $name FAILED, last lines of build/ci/$name.log:"
  tail -25 "build/ci/$name.log"
done < build/ci/steps

echo
echo "ci: $passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
