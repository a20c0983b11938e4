#!/usr/bin/env bash
# Checks of continuous integration
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Check the verdict line of a sign-off run
verdict() {
  local log=$1
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log" > /dev/null
}

mkdir -p build/ci

step model make model-test
step vt-mix-test python3 scripts/test_vt_mix.py
step bumps-selftest make bumps-selftest
step grade-limits make grade-limits
step grade-limits-selftest make grade-limits-selftest
step function make mutants
step bypass-bench make bypass-bench
step bypass-mutants scripts/bypass_mutants.sh
step xprop make xprop
step crossing-bench make crossing-bench
step gate-assert make gate-assert-selftest
step spare-selftest make spare-selftest
step mask-list-selftest make mask-list-selftest
step synth-layer make synth-layer
step equiv-layer make equiv-layer
step place-layer make place-layer
step check-layer make check-layer
step equiv-placed-layer make equiv-placed-layer
step early-layer make early-layer
step synth-top make synth-top
step place-top make place-top
step check-top make check-top
step early-top make early-top
step place-narrow make place-narrow
step check-narrow make check-narrow
step check-narrow-selftest make check-narrow-selftest

echo "ci: ${passed} passed, ${failed} failed"
if ((failed > 0)); then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
