#!/usr/bin/env bash
# every level to GDS, the sign-off run of each and the project's own checks; the failures are the next work
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "step $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "step $name FAILED ($((SECONDS - start)) s)"
  fi
  tail -n 5 "build/signoff_logs/$name.log"
}

# A sign-off verdict of OPEN exits 0 and leaves its misses in signoff/pending.
step random-starts make random-starts
step partition-flow make part-final
step partition-signoff signoff run signoff/cal_partition.toml -j 8 --out build/signoff/cal_partition
step top-flow make top-final
step views make views
step top-signoff signoff run signoff/grysbok_cal.toml -j 8 --out build/signoff/grysbok_cal
step scan-shift make scan-shift
step chains make chains
step netlist-xcheck make netlist-xcheck NETLIST=final
step netlist-bist make netlist-bist NETLIST=final
step own-checks make own-checks

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
