#!/usr/bin/env bash
# unit benches of the model and of the RTL units
set -u
cd "$(dirname "$0")/.."
status=0

run() {
  local name=$1
  shift
  echo "== unit: $name"
  if "$@"; then
    echo "unit $name: passed"
  else
    echo "unit $name: FAILED"
    status=1
  fi
}

solver_bench() {
  local out=build/units/solver
  mkdir -p "$out"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style --top-module cal_solver_tb -Mdir "$out" \
    rtl/partition/cal_solver_pkg.sv rtl/partition/cal_term_engine.sv rtl/partition/cal_normal_acc.sv \
    rtl/partition/cal_reciprocal.sv rtl/partition/cal_inverter_round.sv rtl/partition/cal_inverter.sv \
    rtl/partition/cal_update.sv rtl/partition/cal_solver.sv tests/solver/cal_solver_tb.sv >"$out/build.log" 2>&1 || return 1
  "$out/Vcal_solver_tb" | tee "$out/run.log" | tail -n 3
  tail -n 5 "$out/run.log" | grep -q "BENCH PASS"
}

correlator_bench() {
  BUILD_DIR=build/units/correlator bash tests/partition/run_correlator_tb.sh | tee build/units/correlator.log | tail -n 3
  grep -q "BENCH PASS" build/units/correlator.log
}

mkdir -p build/units
run model python3 -m pytest -q tests/model
run solver solver_bench
run correlator correlator_bench
run control make -s -C tests/control
run top bash tests/top/run.sh
exit $status
