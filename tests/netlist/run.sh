#!/usr/bin/env bash
# usage: run.sh xcheck|bist|bist-bad NAME TOP PARTITION, with TOP and PARTITION a netlist or "rtl"
set -u
cd "$(dirname "$0")/../.."
check=$1
name=$2
top=$3
partition=$4
out=build/netlist/$name
start=$SECONDS
mkdir -p "$out"

finish() {
  echo "netlist-$check $name: $1 ($((SECONDS - start)) s; top $top, partition $partition)"
  [ "$1" = PASS ]
  exit
}

for tool in iverilog vvp python3 patch timeout; do
  command -v $tool >/dev/null || { echo "$tool is not on PATH"; finish FAIL; }
done
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "kit model $file is missing"; finish FAIL; }
done
for netlist in "$top" "$partition"; do
  [ "$netlist" = rtl ] || [ -f "$netlist" ] || { echo "netlist $netlist is missing"; finish FAIL; }
done

# RTL copy with the rewrites that Icarus 13 needs (it rejects a struct literal and enum ternaries)
rtl=$out/rtl
rm -rf "$rtl"
mkdir -p "$rtl"
cp -r rtl "$rtl/"
patch -s -d "$rtl" -p1 <tests/netlist/icarus_rtl.patch || { echo "tests/netlist/icarus_rtl.patch no longer applies"; finish FAIL; }
common=("$rtl/rtl/cal_pkg.sv" "$rtl"/rtl/common/*.sv)
top_rtl=("$rtl"/rtl/top/*.sv)
partition_rtl=("$rtl/rtl/partition/cal_solver_pkg.sv" $(ls "$rtl"/rtl/partition/*.sv | grep -v cal_solver_pkg))

# netlists: flip-flops get a clock-to-Q delay, and a top netlist loses any stub of the partition
sources=("${models[@]}")
cell_arguments=()
if [ "$top" = rtl ] || [ "$partition" = rtl ]; then
  sources+=("${common[@]}")
fi
if [ "$top" = rtl ]; then
  sources+=("${top_rtl[@]}")
else
  cell_arguments+=("$top" "$out/top.v" cal_partition)
  sources+=("$out/top.v")
fi
if [ "$partition" = rtl ]; then
  sources+=("${partition_rtl[@]}")
else
  cell_arguments+=("$partition" "$out/partition.v" -)
  sources+=("$out/partition.v")
fi
if [ ${#cell_arguments[@]} -gt 0 ]; then
  python3 tests/netlist/prepare.py cells --kit "$cells/sg13g2_stdcell.v" --wrappers "$out/flop_delay.v" \
    "${cell_arguments[@]}" || finish FAIL
  sources=("$out/flop_delay.v" "${sources[@]}")
fi

compile() {
  local bench=$1
  local image=$2
  shift 2
  if ! iverilog -g2012 -DFUNCTIONAL -s "$bench" -o "$out/$image.vvp" "${sources[@]}" "$@" >"$out/$image.compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path\|constant selects in always_" "$out/$image.compile.log" | head -n 20
    echo "$image: Icarus failed to build the bench, see $out/$image.compile.log"
    return 1
  fi
}

simulate() {
  local image=$1
  local log=$2
  shift 2
  timeout 1800 vvp -n "$out/$image.vvp" "$@" >"$out/$log.log" 2>&1
  local result=$?
  [ $result -eq 124 ] && echo "$log: time-out after 1800 s" >>"$out/$log.log"
  return $result
}

case $check in
  xcheck)
    compile netlist_xcheck_tb xcheck tests/netlist/xcheck_tb.sv || finish FAIL
    status=PASS

    simulate xcheck reset +case=tests/cases/netlist/xcheck_reset.case
    grep -E "XCHECK|samples|unknown while free" "$out/reset.log"
    tail -n 3 "$out/reset.log" | grep -q "^XCHECK PASS" || status=FAIL

    # bad input: the check must see the unknown beam_out_valid
    simulate xcheck beam_valid_x +case=tests/cases/netlist/xcheck_beam_valid_x.case
    if grep -q "^XCHECK FAIL" "$out/beam_valid_x.log" && grep -q "XCHECK ERROR.*beam_out_valid" "$out/beam_valid_x.log"; then
      echo "bad input xcheck_beam_valid_x: caught, $(grep -m1 'XCHECK ERROR' "$out/beam_valid_x.log")"
    else
      echo "bad input xcheck_beam_valid_x: not caught"
      status=FAIL
    fi
    finish $status
    ;;

  bist)
    # the clean run and one run with a stuck bit in every case file, at most one fault per partition
    fault_cases=(tests/cases/netlist/bist_stuck_*.case)
    [ -f "${fault_cases[0]}" ] || { echo "no fault case in tests/cases/netlist"; finish FAIL; }
    mkdir -p "$out/clean" "$out/fault"
    python3 tests/netlist/prepare.py macros --partition-netlist "$partition" --out "$out/bist_macros.svh" || finish FAIL
    python3 tests/netlist/prepare.py fault --partition-netlist "$partition" --out "$out/clean/bist_faults.svh" \
      || finish FAIL
    python3 tests/netlist/prepare.py fault "${fault_cases[@]/#/--case=}" --partition-netlist "$partition" \
      --out "$out/fault/bist_faults.svh" || finish FAIL

    # the two benches are built and run side by side, on two threads
    (compile netlist_bist_tb bist -I"$out/clean" -I"$out" tests/netlist/bist_tb.sv && simulate bist bist_clean) &
    clean=$!
    (compile netlist_bist_tb bist_fault -I"$out/fault" -I"$out" tests/netlist/bist_tb.sv \
      && simulate bist_fault bist_fault) &
    fault=$!
    wait $clean
    wait $fault
    status=PASS
    for log in bist_clean bist_fault; do
      [ -f "$out/$log.log" ] || { echo "$log: did not run"; status=FAIL; continue; }
      grep -E "BIST (ERROR|PASS|FAIL|status|accesses)|: fail$|time-out" "$out/$log.log" | sed "s/^/$log: /"
      tail -n 3 "$out/$log.log" | grep -q "^BIST PASS" || status=FAIL
    done
    finish $status
    ;;

  bist-bad)
    # bad input: a macro that BIST never reaches sets no fail bit, so the access count must catch it
    bad_case=tests/cases/netlist/bist_bad_idle_p1_m3.case
    mkdir -p "$out/idle"
    python3 tests/netlist/prepare.py macros --partition-netlist "$partition" --out "$out/bist_macros.svh" || finish FAIL
    python3 tests/netlist/prepare.py fault --case="$bad_case" --partition-netlist "$partition" \
      --out "$out/idle/bist_faults.svh" || finish FAIL
    compile netlist_bist_tb bist_idle -I"$out/idle" -I"$out" tests/netlist/bist_tb.sv || finish FAIL
    simulate bist_idle bist_idle
    grep -E "BIST (ERROR|PASS|FAIL|status|accesses)|time-out" "$out/bist_idle.log" | sed "s/^/bist_idle: /"
    if tail -n 3 "$out/bist_idle.log" | grep -q "^BIST FAIL" \
      && grep -q "BIST ERROR.*partition 1 macro 3: 0 writes and 0 reads" "$out/bist_idle.log"; then
      echo "bad input $(basename $bad_case .case): caught"
      finish PASS
    fi
    echo "bad input $(basename $bad_case .case): not caught"
    finish FAIL
    ;;

  *)
    echo "unknown check $check"
    finish FAIL
    ;;
esac
