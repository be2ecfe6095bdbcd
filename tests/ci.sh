#!/bin/bash
# every landing, for rss and then rss64: function checks, the flow through
# placement, equivalence, early sign-off and the floorplan targets
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    tail -25 build/ci/$name.log
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
}

collect() {
  local name=$1
  local job=$2
  echo "== $name"
  if wait $job; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    tail -25 build/ci/$name.log
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)' build/ci/$name.log
}

# Sign-off exits 0 on PASS, OPEN (every miss listed as pending) and PARTIAL.
# The function checks need only the sources, so they run beside the flow.
function_checks() {
  signoff run signoff/rss.toml --only lock,design,bench,coverage --out build/ci/function -j 4
}

mutant_checks() {
  signoff run signoff/rss.toml --only mutants --out build/ci/mutants -j 6
}

early_signoff() {
  signoff run signoff/rss.toml --early build/rss/dplace.def --out build/ci/early -j 8
}

function_checks > build/ci/function.log 2>&1 &
function_job=$!
mutant_checks > build/ci/mutants.log 2>&1 &
mutant_job=$!

step reset_x make reset-x
step reset_x_bad make reset-x-bad
step flow make dplace
step flow_checks make flow-checks
step equivalence make equiv EQUIV_NETLIST=build/rss/dplace_logic.v
step early early_signoff
step floorplan make check

collect function $function_job
collect mutants $mutant_job

# rss64, after rss, so that the two levels' runs do not share the memory
rss64_function_checks() {
  signoff run signoff/rss64.toml --only lock,design,bench,coverage --out build/ci/function64 -j 4
}

rss64_mutant_checks() {
  signoff run signoff/rss64.toml --only mutants --out build/ci/mutants64 -j 6
}

rss64_early_signoff() {
  signoff run signoff/rss64.toml --early build/rss64/dplace.def --out build/ci/early64 -j 8
}

step rss64_source make rss64-source
rss64_function_checks > build/ci/rss64_function.log 2>&1 &
function_job=$!
rss64_mutant_checks > build/ci/rss64_mutants.log 2>&1 &
mutant_job=$!

step rss64_reset_x make rss64-reset-x
step rss64_flow make rss64-place
step rss64_flow_checks make rss64-flow-checks
step rss64_equivalence make rss64-equiv
step rss64_early rss64_early_signoff
step rss64_floorplan make rss64-check

collect rss64_function $function_job
collect rss64_mutants $mutant_job

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
