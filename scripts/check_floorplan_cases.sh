#!/bin/sh
# scripts/check_floorplan_cases.sh OUT_DIR CHECK_COMMAND..
set -u
out=$1
shift
cases=tests/cases
mkdir -p "$out"

# The base case holds the banks, sixteen flops and the spares, so it fails on utilization alone.
"$@" --config $cases/floorplan_settings.mk --def $cases/floorplan_base.def > "$out/base.txt"
if [ "$(grep -c '^FAIL' "$out/base.txt")" != 1 ] || ! grep -q '^FAIL starting utilization' "$out/base.txt"; then
  cat "$out/base.txt"
  echo "floorplan_base: expected a fault on utilization alone"
  exit 1
fi

# listed as open, the same fault is reported and passes
printf 'floorplan_utilization  open in this case\n' > "$out/pending"
if ! "$@" --pending "$out/pending" --config $cases/floorplan_settings.mk --def $cases/floorplan_base.def \
  > "$out/base_open.txt" || ! grep -q '^OPEN starting utilization' "$out/base_open.txt"; then
  cat "$out/base_open.txt"
  echo "floorplan_base: expected the utilization fault to stand open"
  exit 1
fi

# each case must fail with the fault of its "# expect:" line, which the base case lacks
failed=0
passed=0
for case in $cases/floorplan_*.sed $cases/floorplan_layers.mk $cases/floorplan_spare_channel_clusters.mk; do
  name=$(basename "$case")
  expect=$(sed -n 's/^# expect: //p' "$case")
  config=$cases/floorplan_settings.mk
  layout=$cases/floorplan_base.def
  if [ "${case##*.}" = sed ]; then
    layout=$out/$name.def
    sed -f "$case" $cases/floorplan_base.def > "$layout"
  else
    config=$case
  fi
  if "$@" --config "$config" --def "$layout" > "$out/$name.txt"; then
    echo "$name: the check passed, expected it to fail"
    failed=$((failed + 1))
  elif ! grep -qF "FAIL $expect" "$out/$name.txt" || grep -qF "$expect" "$out/base.txt"; then
    echo "$name: no fault \"$expect\" of its own"
    failed=$((failed + 1))
  else
    echo "$name: fails with \"$expect\""
    passed=$((passed + 1))
  fi
done

# a level's own channel limit: 244 um into a channel passes 300 um, fails 200 um, and a
# limit that cannot be read stops the check
layout=$out/spare_clusters_channel.def
sed -f $cases/spare_clusters_channel.sed $cases/floorplan_base.def > "$layout"
"$@" --config $cases/floorplan_settings.mk --def "$layout" > "$out/spare_reach_300.txt"
"$@" --config $cases/floorplan_settings.mk --config $cases/spare_clusters_reach.mk --def "$layout" \
  > "$out/spare_reach_200.txt"
sed 's/= 200/= 200 um/' $cases/spare_clusters_reach.mk > "$out/spare_reach_unread.mk"
if grep -q 'in the channels lies over' "$out/spare_reach_300.txt"; then
  echo "spare_clusters_reach.mk: the 300 um limit failed a cell 244 um from a cluster"
  failed=$((failed + 1))
elif ! grep -q '^FAIL 1 cell in the channels lies over 200 um' "$out/spare_reach_200.txt"; then
  echo "spare_clusters_reach.mk: no fault on a cell 244 um from a cluster at 200 um"
  failed=$((failed + 1))
elif "$@" --config $cases/floorplan_settings.mk --config "$out/spare_reach_unread.mk" --def "$layout" \
  > "$out/spare_reach_unread.txt" 2>&1 || ! grep -q 'is not a distance in um' "$out/spare_reach_unread.txt"; then
  echo "spare_clusters_reach.mk: the check ran with a channel limit of \"200 um\""
  failed=$((failed + 1))
else
  echo "spare_clusters_reach.mk: fails with \"$(grep -o '1 cell in the channels lies over 200 um' "$out/spare_reach_200.txt")\""
  passed=$((passed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
