#!/usr/bin/env bash
# unit benches of the top's datapath: build each with Verilator and run it
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/top_rtl}
mkdir -p "$out"

passed=0
failed=0

run() {
  local name=$1
  shift
  local sources=("$@")
  local dir=$out/$name
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$name" -Mdir "$dir" -o sim "${sources[@]}" >"$dir.build.log" 2>&1; then
    echo "$name: build failed, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  for args in "${plusargs[@]}"; do
    if "$dir/sim" $args >"$dir.run.log" 2>&1 && grep -q "PASS" "$dir.run.log"; then
      passed=$((passed + 1))
      echo "$name $args: $(grep -v "^-" "$dir.run.log" | tail -n 2 | head -n 1)"
    else
      failed=$((failed + 1))
      echo "$name $args: FAIL"
      tail -n 20 "$dir.run.log"
    fi
  done
}

rtl=$root/rtl
cells=$root/tests/top/cell_models.sv

plusargs=("+lag=1 +seed=1" "+lag=1 +seed=2" "+lag=1 +seed=3" "+lag=0 +seed=4")
run weight_merge_tb $rtl/top/cal_merge_queue.sv $rtl/top/cal_weight_output.sv \
  $rtl/top/cal_weight_merge.sv $root/tests/top/weight_merge_tb.sv

plusargs=("+seed=1")
run beam_pipe_tb $rtl/top/cal_beam_pipe.sv $root/tests/top/beam_pipe_tb.sv

plusargs=("+seed=1")
run shift_clock_gen_tb $cells $rtl/common/cal_clock_gate.sv $rtl/common/cal_nonscan_flop.sv \
  $rtl/top/cal_shift_clock_gen.sv $root/tests/top/shift_clock_gen_tb.sv

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
plusargs=("+seed=1")
run top_smoke_tb +define+FUNCTIONAL $cells \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $rtl/cal_pkg.sv $rtl/partition/cal_solver_pkg.sv $rtl/common/*.sv \
  $(ls $rtl/partition/*.sv | grep -v cal_solver_pkg) $rtl/top/*.sv $root/tests/top/top_smoke_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
