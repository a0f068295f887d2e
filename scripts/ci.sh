#!/usr/bin/env bash
# the checks of every landing, each counted once
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "step $name passed ($((SECONDS - start)) s)"
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    echo "step $name FAILED ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# sign-off verdicts: OPEN and PARTIAL exit 0, FAIL and ERROR do not
step lock signoff lock
step units bash tests/run_units.sh
step bench signoff run signoff/grysbok_cal.toml -j 8 --only lock,design,bench,mutants --out build/ci/signoff_bench
step coverage signoff run signoff/grysbok_cal.toml -j 8 --only lock,design,coverage --out build/ci/signoff_coverage
step partition-place make part-place
step partition-constraints make part-check
step constraints-bad-input bash -c '! python3 scripts/check_constraints_log.py tests/cases/constraints/bad_check.log'
step partition-early signoff run signoff/cal_partition.toml --early build/cal_partition/5_3_place.odb --out build/ci/early_partition
step top-synth make top-synth
step top-early signoff run signoff/grysbok_cal.toml --early build/grysbok_cal/1_synth.v --out build/ci/early_top
step floorplan bash tests/floorplan/run.sh build/cal_partition/5_3_place.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
