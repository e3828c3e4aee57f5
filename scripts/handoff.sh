#!/usr/bin/env bash
# Hand-off views of both levels for chip integration, from their routed layouts
set -euo pipefail

build=${BUILD_ROOT:-build}
export BUILD_ROOT=$build
out=$build/handoff.tmp
work=$build/handoff_logs
openroad="openroad -exit -no_init -threads 3"

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# A part fails the hand-off unless it wrote every file that it names.
part() {
  local name=$1 files=$2 start
  shift 2
  start=$(date +%s)
  "$@" || fail "$name failed, see $work"
  for file in $files; do
    [ -s "$file" ] || fail "$name: $file was not written"
  done
  echo "handoff: $name, $(( $(date +%s) - start )) s"
}

# Inputs
corners="slow typ fast"
views=$build/correlator/views
inputs="$views/correlator.lef"
for level in correlator sawyer_ps; do
  inputs="$inputs $(printf "$build/$level/%s " final.odb final.gds final.v final.spef final_slow.spef final_fast.spef)"
done
for corner in $corners; do
  inputs="$inputs $views/correlator_$corner.lib $views/correlator_latency_$corner.txt"
done
flat=""
for mode in func shift; do
  for corner in slow fast; do
    flat="$flat $build/flat/timing_${mode}_$corner.txt $build/flat/timing_${mode}_${corner}_paths.rpt"
  done
done
flat="$flat $build/flat/clock_func_slow.txt $build/flat/clock_func_fast.txt"
for file in $inputs $flat; do
  [ -s "$file" ] || fail "missing input $file"
done

# Flat timing reads sign-off's copies of both layouts, so a layout built after
# it leaves the reports stale.
for file in $flat; do
  for layout in $build/correlator/final.odb $build/sawyer_ps/final.odb; do
    [ "$file" -nt "$layout" ] || fail "$file is older than $layout; run make signoff-correlator signoff-top flat-timing clock-targets"
  done
done

rm -rf "$out" "$work"
mkdir -p "$out/correlator" "$out/sawyer_ps/htree" "$out/sawyer_ps/flat_timing" "$work"

# Layout, netlist and parasitics
# final.spef holds the nominal extraction, the other two its corners' scaling.
copy_layout() {
  local level=$1
  cp "$build/$level/final.gds" "$out/$level/$level.gds" &&
    cp "$build/$level/final.v" "$out/$level/$level.v" &&
    cp "$build/$level/final.spef" "$out/$level/${level}_nominal.spef" &&
    cp "$build/$level/final_slow.spef" "$out/$level/${level}_slow.spef" &&
    cp "$build/$level/final_fast.spef" "$out/$level/${level}_fast.spef"
}
for level in correlator sawyer_ps; do
  part "$level GDS, netlist and SPEF" "" copy_layout $level
done

# Partition abstract and Liberty, as the views stage wrote them
# A views stage older than the antenna areas wrote an abstract without them.
partition_views() {
  if ! grep -q ANTENNAGATEAREA "$views/correlator.lef"; then
    echo "handoff: $views/correlator.lef carries no antenna areas" >&2
    return 1
  fi
  cp "$views/correlator.lef" "$out/correlator/" &&
    for corner in $corners; do
      cp "$views/correlator_$corner.lib" "$views/correlator_latency_$corner.txt" "$out/correlator/" || return 1
    done
}
part "correlator LEF and Liberty" "" partition_views

# Top abstract
top_abstract() {
  LEVEL=sawyer_ps HANDOFF_DIR=$out/sawyer_ps HANDOFF_WORK=$work $openroad scripts/handoff_abstract.tcl \
    > "$work/sawyer_ps_abstract.log" 2>&1
}
part "sawyer_ps LEF" "$out/sawyer_ps/sawyer_ps.lef" top_abstract

# Top Liberty, one corner a session
top_liberty() {
  LEVEL=sawyer_ps CORNER=$1 HANDOFF_DIR=$out/sawyer_ps HANDOFF_WORK=$work $openroad scripts/handoff_liberty.tcl \
    > "$work/sawyer_ps_liberty_$1.log" 2>&1
}
for corner in $corners; do
  part "sawyer_ps Liberty, $corner" "$out/sawyer_ps/sawyer_ps_$corner.lib $out/sawyer_ps/sawyer_ps_latency_$corner.txt" \
    top_liberty $corner
done

# Constraints, one level and mode a session, and the partition's budgets
level_sdc() {
  LEVEL=$1 MODE=$2 HANDOFF_DIR=$out/$1 $openroad scripts/handoff_sdc.tcl > "$work/${1}_sdc_$2.log" 2>&1
}
for mode in func shift; do
  part "correlator SDC and budgets, $mode" "$out/correlator/correlator_$mode.sdc $out/correlator/correlator_budgets_$mode.txt" \
    level_sdc correlator $mode
  part "sawyer_ps SDC, $mode" "$out/sawyer_ps/sawyer_ps_$mode.sdc" level_sdc sawyer_ps $mode
done

# H-tree scripts and flat timing
copy_reports() {
  cp flow/htree_*.tcl "$out/sawyer_ps/htree/" && cp $flat "$out/sawyer_ps/flat_timing/"
}
part "H-tree scripts and flat timing" "" copy_reports

cp scripts/handoff_readme.txt "$out/README.txt"
part "manifest" "$out/MANIFEST.txt" scripts/handoff_manifest.sh "$out"

# A failed run leaves the last complete hand-off in place.
rm -rf "$build/handoff"
mv "$out" "$build/handoff"
echo "handoff: $build/handoff"
