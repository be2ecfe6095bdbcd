#!/usr/bin/env bash
set -u
out=${1:?usage: tools/index_check.sh OUT [--break KIND [PLUSARGS]]}
kind=""
if [ "${2:-}" = "--break" ]; then
  kind=${3:?--break needs write, neighbor or head}
  bad_args=${4:-+test=workload}
fi
threads=${TOOL_THREADS:-4}
field() { python3 -c 'import json, sys; value = json.load(open("design.json"))
for key in sys.argv[1:]: value = value[int(key) if key.isdigit() else key]
print("\n".join(value) if isinstance(value, list) else value)' "$@"; }

rtl=$(field files)
bench=$(field bench files)
top=$(field bench top)
period=+period_ns=$(field clocks 0 period_ns)
mkdir -p "$out"

if [ -n "$kind" ]; then
  note=$(python3 tests/index_break.py "$out/rtl" --break "$kind") || exit 1
  echo "$note"
  broken=$(echo "$note" | sed -n 's/^index break: \([^:]*\):.*/\1/p')
  rtl=$(echo "$rtl" | sed "s|^$broken\$|$out/rtl/$(basename "$broken")|")
fi

# one run: plusargs, log
run() {
  timeout 900 poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" --cache "$out/cache" \
    $rtl rtl/fakeram7_256x34_model.v sim/*.v $bench tb/rss_index_check.sv \
    $1 $period > "$2" 2>&1
}

# broken copy: the run must stop on an index assertion
if [ -n "$kind" ]; then
  run "$bad_args" "$out/run.log"; status=$?
  grep -E 'index_check: .* out of range|^BENCH|^index checks' "$out/run.log" | head -4
  echo "index check: simulator exit $status"
  if [ $status -ne 0 ] && grep -q 'index_check: .* out of range' "$out/run.log" && ! grep -q '^BENCH PASS' "$out/run.log"; then
    echo "index check: $kind break found"
    exit 0
  fi
  echo "index check: $kind break NOT found"
  exit 1
fi

# every run must pass with the count line, which shows that the checker was bound
failed=0
total=0
while read -r args; do
  total=$((total + 1))
  log=$out/$(echo "$args" | tr -c 'A-Za-z0-9=\n' '_').log
  run "$args" "$log"; status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  counts=$(grep '^index checks:' "$log")
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || ! echo "$counts" | grep -q ', 0 out of range;'; then
    failed=$((failed + 1))
    verdict="FAIL (exit $status)"
  fi
  echo "$args: $verdict; ${counts:-no index checks}"
  grep 'index_check: .* out of range' "$log" | head -3
done < <(field bench plusargs)
echo "index check: $failed of $total runs failed"
[ $failed -eq 0 ] && [ $total -gt 0 ]
