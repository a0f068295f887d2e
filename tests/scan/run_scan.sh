#!/bin/bash
# run_scan.sh RUN_DIR TOP CLOCK CHAINS PARTITION_CHAINS|- [NETLIST...] [-- PLUSARG...]
set -eo pipefail

run_dir=$1
top=$2
clock=$3
chains=$4
partition_chains=$5
shift 5
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ "$1" = "--" ] && shift
plusargs=("$@")

here=$(dirname "$0")
liberty=${SCAN_LIBERTY:?}
threads=${SCAN_THREADS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$run_dir"

for file in "${netlists[@]}" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan: FAIL, $file missing"
    exit 1
  fi
done
partition_args=()
if [ "$partition_chains" != "-" ]; then
  partition_args=(--partition-chains "$partition_chains")
fi
netlist_args=()
for file in "${netlists[@]}"; do
  netlist_args+=(--netlist "$file")
done

# vectors, expected values and the harness
start=$SECONDS
python3 "$here/scan_vectors.py" build --liberty "$liberty" --top "$top" --clock "$clock" --chains "$chains" \
  "${partition_args[@]}" "${netlist_args[@]}" --program "$run_dir/program.txt" --origins "$run_dir/origins.tsv" \
  --expect "$run_dir/expect.tsv" --harness "$run_dir/harness.sv"

# cell models from the liberty, and the simulator, rebuilt only when an input changed
cells=$run_dir/../cells.v
if [ ! -f "$cells" ] || [ "$liberty" -nt "$cells" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp"
  mv "$cells.tmp" "$cells"
fi
sources=("$cells" "$here/clock_gate_cells.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${netlists[@]}" "$run_dir/harness.sv" "$here/scan_tb.sv")
digest=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$run_dir/obj/Vscan_tb" ] || [ "$(cat "$run_dir/obj/inputs.sha256" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$run_dir/obj"
  verilator --binary --timing -j "$threads" --top-module scan_tb -Mdir "$run_dir/obj" --trace-saif -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD "${sources[@]}" \
    > "$run_dir/verilator.log" 2>&1 || { tail -20 "$run_dir/verilator.log"; echo "scan: FAIL, verilator"; exit 1; }
  echo "$digest" > "$run_dir/obj/inputs.sha256"
  echo "scan: simulator built in $((SECONDS - start)) s"
fi

# simulation and verdict
start=$SECONDS
status=0
if [ -n "$SCAN_ACTIVITY" ]; then
  plusargs+=(+activity="$run_dir/activity.saif")
fi
"$run_dir/obj/Vscan_tb" +program="$run_dir/program.txt" "${plusargs[@]}" > "$run_dir/sim.log" 2>&1 || status=$?
echo "scan: simulation took $((SECONDS - start)) s, exit $status"
grep -E "^SCAN (CHECKED|PASS|FAIL)" "$run_dir/sim.log" || true
if [ $status -ne 0 ]; then
  tail -5 "$run_dir/sim.log"
  echo "scan: FAIL, the simulator stopped with $status"
  exit 1
fi
grep "^SCAN CHAIN" "$run_dir/sim.log" | awk '{printf "%s%s:%s/%s", (NR > 1 ? ", " : "scan: chain:mismatches/checked "), $3, $7, $5} END {print ""}'
status=0
python3 "$here/scan_vectors.py" verdict --log "$run_dir/sim.log" --origins "$run_dir/origins.tsv" \
  --expect "$run_dir/expect.tsv" || status=$?
if [ $status -eq 0 ] && [ -n "$SCAN_ACTIVITY" ]; then
  python3 "$here/scan_vectors.py" activity --log "$run_dir/sim.log" --saif "$run_dir/activity.saif" \
    --output "$SCAN_ACTIVITY"
fi
exit $status
