#!/usr/bin/env bash
# the block bench on the RTL from random starts: every run of design.json at each seed
# usage: run.sh [first_seed last_seed [patch]]; a patch is applied to a copy of the RTL first
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
first=${1:-4}
last=${2:-16}
patch=${3:-}
out=${BUILD_DIR:-$root/build/random_starts}$([ -n "$patch" ] && echo "_$(basename "$patch" .patch)")
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# sources and runs from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t tests < <(python3 -c '
import json
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    print(args.split()[0])')
if [ ${#rtl[@]} -eq 0 ] || [ ${#tests[@]} -eq 0 ]; then
  echo "random starts: no sources or runs in design.json"
  exit 1
fi

if [ -n "$patch" ]; then
  mkdir -p "$out/rtl"
  cp -r rtl/. "$out/rtl/"
  if ! patch -s -d "$out" -p1 <"$patch"; then
    echo "random starts: $patch does not apply"
    exit 1
  fi
  rtl=("${rtl[@]/#rtl\//$out/rtl/}")
fi

# project cell models and the kit's SRAM models
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tests/top/cell_models.sv
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "random starts: model $file is missing"; exit 1; }
done

if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --top-module grysbok_cal_tb -Itb -Irtl -Mdir "$out/obj" -o bench +define+FUNCTIONAL \
      --output-split 20000 --output-split-cfuncs 1000 \
      "${models[@]}" "${rtl[@]}" "${bench[@]}" >"$out/build.log" 2>&1; then
  echo "random starts: build failed, see $out/build.log"
  exit 1
fi

passed=0
failed=0
for seed in $(seq "$first" "$last"); do
  for test in "${tests[@]}"; do
    log="$out/${test#+test=}.seed$seed.log"
    "$out/obj/bench" "$test" +period_ns=8.68 +verilator+rand+reset+2 +verilator+seed+"$seed" >"$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL ${test#+test=} seed $seed: $(grep -m1 "BENCH FAIL" "$log" || tail -n 1 "$log")"
    fi
  done
done
echo "random starts: $passed passed, $failed failed (seeds $first to $last, ${#tests[@]} runs each)"
[ "$failed" -eq 0 ]
