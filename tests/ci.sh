#!/bin/bash
# every landing, for rss and rss64: function checks, the flow through
# placement, equivalence, early sign-off and the floorplan targets
#
# The layout of rss64 and its early sign-off are the longest chain, so they
# start first and run beside the steps of rss. Sign-off's function checks
# run in a chain of their own, rss and then rss64, and each level's mutant
# check runs beside them on five cores.
# Every step writes its log and exit status to build/ci; a step whose
# status is missing fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.rc
passed=0
failed=0
declare -A chain_of

# run_to NAME COMMAND...: run a step, keep its log and exit status
run_to() {
  local name=$1
  shift
  "$@" > build/ci/$name.log 2>&1
  echo $? > build/ci/$name.rc
}

# report NAME: print a finished step's verdict and count it
report() {
  local name=$1
  local status
  status=$(cat build/ci/$name.rc 2>/dev/null)
  echo "== $name"
  if [ "$status" = 0 ]; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    tail -25 build/ci/$name.log 2>/dev/null
    echo "FAIL  $name (exit status ${status:-missing})"
    failed=$((failed + 1))
  fi
  # sign-off's verdict lines, if the step is a sign-off run
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A)  |^SIGNOFF ' build/ci/$name.log 2>/dev/null
}

# step NAME COMMAND...: run a step in the foreground
step() {
  local name=$1
  shift
  run_to "$name" "$@"
  report "$name"
}

# chain "NAMES" FUNCTION: run a chain of steps in the background
chain() {
  local names=$1
  local name
  "$2" &
  for name in $names; do
    chain_of[$name]=$!
  done
}

# collect NAME: wait for the chain that runs the step, then report it
collect() {
  wait "${chain_of[$1]}" 2>/dev/null
  report "$1"
}

# Sign-off exits 0 on PASS, OPEN (every miss listed as pending) and PARTIAL.
function_chain() {
  run_to function signoff run signoff/rss.toml --only lock,design,bench,coverage --out build/ci/function -j 4
  run_to rss64_function signoff run signoff/rss64.toml --only lock,design,bench,coverage --out build/ci/function64 -j 4
}

mutant_check() {
  run_to mutants signoff run signoff/rss.toml --only mutants --out build/ci/mutants -j 5
}

rss64_mutant_check() {
  run_to rss64_mutants signoff run signoff/rss64.toml --only mutants --out build/ci/mutants64 -j 5
}

rss64_layout_chain() {
  run_to rss64_flow make rss64-place
  [ "$(cat build/ci/rss64_flow.rc)" = 0 ] || return
  run_to rss64_early signoff run signoff/rss64.toml --early build/rss64/dplace.def --out build/ci/early64 -j 8 &
  local early=$!
  run_to rss64_flow_checks make rss64-flow-checks
  run_to rss64_equivalence make rss64-equiv
  run_to rss64_floorplan make rss64-check
  wait $early
}

# The patched copy of the sources comes first: the rss64 checks read it.
step rss64_source make rss64-source

chain "rss64_flow rss64_early rss64_flow_checks rss64_equivalence rss64_floorplan" rss64_layout_chain
chain "function rss64_function" function_chain
chain mutants mutant_check
chain rss64_mutants rss64_mutant_check

step reset_x make reset-x
step reset_x_bad make reset-x-bad
step rss64_reset_x make rss64-reset-x
step flow make dplace
run_to early signoff run signoff/rss.toml --early build/rss/dplace.def --out build/ci/early -j 8 &
early_job=$!
step flow_checks make flow-checks
step equivalence make equiv EQUIV_NETLIST=build/rss/dplace_logic.v
step floorplan make check
wait $early_job
report early

for name in function mutants rss64_function rss64_mutants rss64_flow rss64_flow_checks \
    rss64_equivalence rss64_early rss64_floorplan; do
  collect $name
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 18 ]
