#!/bin/sh
# Build and run the correlator and sampler unit bench from the repository root.
set -e
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rtl="${RTL_DIR:-rtl}"
out="${BUILD_DIR:-build/partition_rtl/correlator_tb}"
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module cal_correlator_tb -Mdir "$out" \
  "$rtl/cal_pkg.sv" "$rtl/partition/cal_sram_2p.sv" "$rtl/partition/cal_sampler.sv" "$rtl/partition/cal_correlator.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/partition/cal_correlator_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Vcal_correlator_tb" "$@"
