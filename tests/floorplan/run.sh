#!/usr/bin/env bash
# the floorplan check against the placed partition, and once against targets it must reject
set -u
odb=${1:-build/cal_partition/5_3_place.odb}
log=build/floorplan_check
mkdir -p "$log"
status=0

CHECK_ODB=$odb CHECK_TARGETS=flow/cal_partition/floorplan_targets.toml \
  openroad -python -exit scripts/check_floorplan.py >"$log/partition.log" 2>&1
result=$?
grep -E '^(ok|FAIL|floorplan)' "$log/partition.log"
if [ $result -ne 0 ]; then
  echo "floorplan check of the partition failed"
  status=1
fi

# wrong orientation and pin side: the check must fail and name both
CHECK_ODB=$odb CHECK_TARGETS=tests/cases/floorplan/partition_wrong_targets.toml \
  openroad -python -exit scripts/check_floorplan.py >"$log/wrong.log" 2>&1
result=$?
if [ $result -eq 0 ] || ! grep -q 'orientation MX' "$log/wrong.log" || ! grep -q 'on the east edge' "$log/wrong.log"; then
  echo "floorplan check accepted wrong targets"
  status=1
else
  echo "floorplan check rejects wrong targets: ok"
fi
exit $status
