#!/usr/bin/env bash
# Both levels from the checkout to GDS, the sign-off command at each level and
# our own checks, with independent steps side by side
set -uo pipefail

log=build/make_signoff
mkdir -p $log
rm -f $log/*.log $log/steps.txt

# A step is a make target whose layouts were built before it, so that two
# steps never run the same level's flow at once. Its log, exit status and
# time go under build/make_signoff.
step() {
  local target=$1 start status=0
  shift
  start=$(date +%s)
  echo "== $target started $(date -u +%H:%M:%S)"
  make --no-print-directory "$@" "$target" > $log/$target.log 2>&1 || status=$?
  echo "$target $status $(( $(date +%s) - start ))" >> $log/steps.txt
  echo "== $target ended with status $status after $(( $(date +%s) - start )) s"
  return $status
}

partition_built="-o layout-correlator"
top_built="-o layout-correlator -o layout-top"

step layout-correlator

# The partition's sign-off runs beside the top's layout.
step signoff-correlator $partition_built &
partition_signoff=$!
step layout-top $partition_built

step antenna-top $top_built &
step scan-shift $top_built &
step area-correlator $partition_built &
step area-top $top_built &
step four-state &

# The top's lvs and levels checks read the partition's sign-off run, and the
# top's power counts each partition copy at that run's figure, so the top's
# sign-off starts once the partition's has ended. In R64 the top's layout
# took 11 minutes, its sign-off started beside the partition's, and lvs,
# levels and power found no partition run.
wait $partition_signoff
step signoff-top $top_built

# Flat timing reads both sign-off runs' netlists and parasitics.
step flat-timing
step clock-targets
wait

failed=$(awk '$2 != 0 { printf " %s", $1 }' $log/steps.txt)
echo "make signoff: steps, exit status and seconds"
cat $log/steps.txt
if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: every step passed"
