#!/usr/bin/env bash
# Clock tree trial: the tree stage, and optionally global route, of the base
# flow on a copy of the placed database, in a work folder of its own, at four
# threads. Judged by the clock tree report on placement estimates and by a
# count of the tree's cells.
#
#   scripts/tree_trial.sh NAME [grt] [MAKE_VARIABLE=value ...]
#
# NAME's work folder is build/trials/NAME. Variables such as CTS_ARGS or
# FLOW_SCRIPTS (a folder with other hook scripts) go to the flow's make.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
name=$1
shift
route=0
if [ "${1:-}" = grt ]; then
  route=1
  shift
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}
base=$root/build/flow
work=$root/build/trials/$name
stage=ihp-sg13g2/woodchuck/base
for file in 3_place.odb 3_place.sdc; do
  test -s "$base/results/$stage/$file" || { echo "tree_trial: $base/results/$stage/$file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/results/$stage" "$work/logs/$stage" "$work/reports/$stage"
cp -a "$base/objects" "$work/objects"
cp "$base/results/$stage"/[123]_* "$work/results/$stage/"

make_flow() {
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" NUM_CORES=4 "$@"
}
make_flow do-cts "$@" > "$work/cts.log" 2>&1 || { tail -20 "$work/cts.log"; echo "tree_trial: $name tree stage failed"; exit 1; }
if [ $route = 1 ]; then
  make_flow do-5_1_grt "$@" > "$work/grt.log" 2>&1 || { tail -20 "$work/grt.log"; echo "tree_trial: $name global route failed"; exit 1; }
fi

# Clock tree report on placement estimates; a figure over its limit is shown,
# not a stop, since trials are judged against each other.
CLOCK_DB="$work/results/$stage/4_cts.odb" CLOCK_PARASITICS=placement \
  CLOCK_REPORT="$work/clock_tree.rpt" openroad -exit -no_init scripts/clock_tree_report.tcl \
  > "$work/clock_report.log" 2>&1 || true
grep -q "^clock_tree_report: written" "$work/clock_report.log" || { tail -20 "$work/clock_report.log"; exit 1; }
if [ $route = 1 ]; then
  CLOCK_DB="$work/results/$stage/5_1_grt.odb" CLOCK_PARASITICS=global_route \
    CLOCK_REPORT="$work/clock_tree_grt.rpt" openroad -exit -no_init scripts/clock_tree_report.tcl \
    > "$work/clock_report_grt.log" 2>&1 || true
  grep -q "^clock_tree_report: written" "$work/clock_report_grt.log" || { tail -20 "$work/clock_report_grt.log"; exit 1; }
fi
CELLS_DB="$work/results/$stage/4_cts.odb" openroad -exit -no_init scripts/tree_cells.tcl > "$work/cells.txt" 2>&1
echo "tree_trial: $name done in $work"
