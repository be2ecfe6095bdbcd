#!/bin/bash
# every landing: function checks, the flow through placement, equivalence,
# early sign-off and the floorplan targets
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# A step whose failure stands in signoff/pending under its key is reported
# as a listed miss, and the run goes on; any other failure fails the run.
listed=0

listed_step() {
  local key=$1
  shift
  local name=$1
  shift
  echo "== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    echo "pass  $name"
    passed=$((passed + 1))
  elif grep -q "^$key " signoff/pending; then
    tail -5 build/ci/$name.log
    echo "FAIL  $name (listed miss: $key in signoff/pending)"
    listed=$((listed + 1))
  else
    tail -25 build/ci/$name.log
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
}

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

# sign-off exits 0 on PASS, OPEN (every miss listed as pending) and PARTIAL
function_checks() {
  signoff run signoff/rss.toml --only lock,design,bench --out build/ci/function -j 8
}

early_signoff() {
  signoff run signoff/rss.toml --early build/rss/dplace.def --out build/ci/early -j 8
}

step function function_checks
step reset_x make reset-x
step reset_x_bad make reset-x-bad
step flow make dplace
step flow_checks make flow-checks
step equivalence make equiv EQUIV_NETLIST=build/rss/dplace_logic.v
step early early_signoff
step floorplan make check

echo "ci: $listed failed steps listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
