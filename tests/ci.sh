#!/bin/bash
# every landing: function checks, the flow through placement, equivalence,
# early sign-off and the floorplan targets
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

# Sign-off exits 0 on PASS, OPEN (every miss listed as pending) and PARTIAL.
# The function checks need only the sources, so they run beside the flow.
function_checks() {
  signoff run signoff/rss.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 6
}

early_signoff() {
  signoff run signoff/rss.toml --early build/rss/dplace.def --out build/ci/early -j 8
}

function_checks > build/ci/function.log 2>&1 &
function_job=$!

step reset_x make reset-x
step reset_x_bad make reset-x-bad
step flow make dplace
step flow_checks make flow-checks
step equivalence make equiv EQUIV_NETLIST=build/rss/dplace_logic.v
step early early_signoff
step floorplan make check

echo "== function"
if wait $function_job; then
  echo "pass  function"
  passed=$((passed + 1))
else
  tail -25 build/ci/function.log
  echo "FAIL  function"
  failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)' build/ci/function.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
