#!/usr/bin/env bash
# every level to GDS, the release's ECOs, the sign-off run of each level and the project's own checks; the
# failures are the next work
#
# Release 1.1 is release 1.0's flows, unchanged, with a metal-only antenna ECO of the partition and the top
# on its partition (make part-antenna-eco, make top-antenna-eco). The sign-off runs and the checks judge
# the ECOs' databases.
#
# Steps that need nothing from each other run side by side, so that the whole fits in fewer hours:
#   the RTL random starts beside the partition's flow;
#   the partition's sign-off run and then its run with the release bars (8 cores), and its antenna probe,
#   beside the top's flow, which reads only release 1.0's partition;
#   the top's sign-off run (8 cores), its run with the release bars (6 cores) and its antenna probe beside
#   the views and the netlist simulations, which read only the top's database; the own checks last, since
#   they read both sign-off runs.
# The flows keep their thread counts (partition 8, top 12), so their results are those of a run one step at
# a time. The top's sign-off run reads the partition's report for its levels check, so it waits for it.
# The top's flow runs at a lower priority while the partition's sign-off run goes on: at 4 cores beside it,
# that run's rtl check took over 35 minutes before its proof and then fell back to a weaker one that
# reported 82 registers as different (runs/clean_signoff_1).
set -u
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

step() {
  local name=$1
  shift
  echo "== $name: $* (started $(date -u +%H:%M:%S))"
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo pass >"$logs/$name.status"
    echo "step $name passed ($((SECONDS - start)) s)"
  else
    echo fail >"$logs/$name.status"
    echo "step $name FAILED ($((SECONDS - start)) s)"
  fi
  tail -n 5 "$logs/$name.log"
}

passed_step() {
  [ "$(cat "$logs/$1.status" 2>/dev/null)" = pass ]
}

# A sign-off verdict of OPEN exits 0 and leaves its misses in signoff/pending.
step random-starts make random-starts &
random_pid=$!
step partition-flow make part-final
step partition-eco make part-antenna-eco

partition_signoff() {
  step partition-signoff signoff run signoff/cal_partition_eco.toml -j 8 --out build/signoff/cal_partition_eco
  step partition-release signoff run signoff/cal_partition_eco.toml --release -j 8 \
    --out build/signoff/cal_partition_eco_release
}
partition_signoff &
part_signoff_pid=$!
step partition-probe make strict-antenna-partition &
part_probe_pid=$!
step top-flow nice -n 10 make top-final
step top-eco make top-antenna-eco
wait "$part_signoff_pid"

step top-signoff signoff run signoff/grysbok_cal_eco.toml -j 8 --out build/signoff/grysbok_cal_eco &
top_signoff_pid=$!
step top-release nice -n 5 signoff run signoff/grysbok_cal_eco.toml --release -j 6 \
  --out build/signoff/grysbok_cal_eco_release &
top_release_pid=$!
step top-probe make strict-antenna &
top_probe_pid=$!
step views make views
step scan-shift make scan-shift
step chains make chains
step netlist-xcheck make netlist-xcheck NETLIST=final
step netlist-bist make netlist-bist NETLIST=final
wait "$top_signoff_pid"
step own-checks make own-checks
wait "$random_pid" "$part_probe_pid" "$top_probe_pid" "$top_release_pid"

names="random-starts partition-flow partition-eco partition-signoff partition-release partition-probe top-flow top-eco
  views top-signoff top-release top-probe scan-shift chains netlist-xcheck netlist-bist own-checks"
passed=0
failed=0
for name in $names; do
  if passed_step "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
