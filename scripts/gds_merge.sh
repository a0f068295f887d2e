#!/usr/bin/env bash
# Streams a routed DEF and merges the cells' layouts: gds_merge.sh DESIGN DEF OUT_GDS LEF... -- GDS...
set -euo pipefail
design=$1
def=$2
out=$3
shift 3
lefs=()
while [ "$1" != "--" ]; do
  lefs+=("$1")
  shift
done
shift
platform=$FLOW_HOME/platforms/ihp-sg13g2

# the SRAMs' bit-cell kit cells are empty in their layouts
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

# The technology's LEF paths are read relative to the DEF's folder, so the copy is written beside it.
work=$(dirname "$def")
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output "$work/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$work" --map-files $platform/sg13g2.map
klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="$*" -rd seal_file="" -rd out_file="$out" \
  -rd tech_file="$work/klayout.lyt" -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
test -s "$out"
