#!/usr/bin/env bash
# Run flow stages of one level in order, each only when the content of its inputs has changed.
# Usage: flow/run.sh LEVEL STAGE...
set -euo pipefail

level=$1
shift
build=${BUILD_ROOT:-build}/$level
mkdir -p "$build"

export LEVEL=$level BUILD_ROOT=${BUILD_ROOT:-build}
export TMPDIR=/tmp
# Yosys's abc hangs when TERM is unset or dumb.
export TERM=xterm
threads=${FLOW_THREADS:-8}

script() {
  if [ -f "flow/$1_$level.tcl" ]; then echo "flow/$1_$level.tcl"; else echo "flow/$1.tcl"; fi
}

# Files whose content keys each stage, besides the key of the stage before it
inputs() {
  case $1 in
    synth) echo "flow/$level/config.mk constraints/${level}_func.sdc $(find rtl -type f 2>/dev/null | sort)" ;;
    views) echo "flow/common.tcl flow/settings.tcl flow/routing_common.tcl flow/views.tcl flow/boundary_registers.tcl constraints/${level}_func.sdc" ;;
    cts|grt|route|eco|final)
      echo "flow/common.tcl flow/settings.tcl flow/routing_common.tcl $(script "$1") constraints/${level}_func.sdc"
      if [ "$1" = eco ] || [ "$1" = final ]; then echo "flow/parasitics.tcl"; fi
      if [ "$1" = eco ]; then echo "flow/eco_procs.tcl"; fi
      # The top's final stage runs the clock ECO first (flow/skew_sawyer_ps.tcl).
      if [ "$1" = final ] && [ "$level" = sawyer_ps ]; then echo "flow/skew_sawyer_ps.tcl flow/eco_procs.tcl flow/grt_settings.tcl"; fi
      if [ "$1" = grt ] || [ "$1" = eco ]; then echo "flow/grt_settings.tcl"; fi
      if [ "$level" = sawyer_ps ]; then echo "flow/htree_build.tcl flow/htree_balance.tcl flow/boundary_registers.tcl flow/htree_guides.tcl flow/htree_route.tcl flow/test_controls_sawyer_ps.tcl flow/rebuffer_chains.tcl flow/repair_sawyer_ps.tcl"; fi
      ;;
    gds) echo "flow/gds.sh" ;;
    global_place) echo "flow/common.tcl flow/settings.tcl $(script global_place) flow/ties.tcl flow/scan_stitch.tcl flow/checks.tcl constraints/${level}_func.sdc" ;;
    *) echo "flow/common.tcl flow/settings.tcl $(script "$1") constraints/${level}_func.sdc" ;;
  esac
}

# Each stage's key holds the key of the stage before it in the flow's order,
# whichever stages a call names: a call that began at the repair stage once
# keyed it without the routing stage's key, and a later call of the whole
# flow then ran it again.
order="synth floorplan scan pdn global_place place cts grt route eco final gds views"
before() {
  local last="" each
  for each in $order; do
    if [ "$each" = "$1" ]; then echo "$last"; return; fi
    last=$each
  done
  echo "flow/run.sh: unknown stage $1" >&2
  exit 1
}

for stage in "$@"; do
  key_file=$build/$stage.key
  previous=$(before "$stage")
  if [ -n "$previous" ] && [ ! -f "$build/$previous.key" ]; then
    echo "flow/run.sh: $level $stage needs $previous first" >&2
    exit 1
  fi
  {
    sha256sum $(inputs "$stage")
    echo "${ORFS_ARGS:-}"
    [ -z "$previous" ] || cat "$build/$previous.key"
    # The top floorplan reads the partition's views, and its layout holds the partition's.
    if [ "$level" = sawyer_ps ] && [ "$stage" = floorplan ]; then cat "$BUILD_ROOT/correlator/views.key"; fi
    if [ "$level" = sawyer_ps ] && [ "$stage" = gds ]; then cat "$BUILD_ROOT/correlator/gds.key"; fi
  } | sha256sum | cut -d' ' -f1 > "$key_file.new"

  if [ -f "$key_file" ] && cmp -s "$key_file" "$key_file.new"; then
    echo "== $level $stage: inputs unchanged"
    rm -f "$key_file.new"
    continue
  fi
  rm -f "$key_file"
  echo "== $level $stage"
  start=$(date +%s)

  case $stage in
    synth)
      # The netlist alone: the top's database would need the partition's
      # abstract, which comes later.
      orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/$level/config.mk WORK_HOME=$PWD/$build/orfs NUM_CORES=$threads ${ORFS_ARGS:-}"
      netlist=$build/orfs/results/ihp-sg13g2/$level/base/1_2_yosys.v
      eval "$orfs clean_synth" > "$build/synth.log" 2>&1
      eval "$orfs $PWD/$netlist" >> "$build/synth.log" 2>&1 || { tail -20 "$build/synth.log"; exit 1; }
      cp "$netlist" "$build/synth.v"
      cp "$build/orfs/reports/ihp-sg13g2/$level/base/synth_stat.txt" "$build/synth_stat.txt"
      ;;
    views)
      # One corner a session: with several loaded, every view gets the slow
      # corner's clock-to-output, which hides hold misses at the top.
      for corner in slow fast typ; do
        CORNER=$corner openroad -exit -no_init -threads $threads flow/views.tcl > "$build/views_$corner.log" 2>&1 \
          || { tail -20 "$build/views_$corner.log"; exit 1; }
      done
      ;;
    gds)
      flow/gds.sh "$level" > "$build/gds.log" 2>&1 || { tail -20 "$build/gds.log"; exit 1; }
      ;;
    *)
      QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $threads "$(script "$stage")" > "$build/$stage.log" 2>&1 \
        || { tail -30 "$build/$stage.log"; exit 1; }
      ;;
  esac

  mv "$key_file.new" "$key_file"
  echo "== $level $stage done in $(( $(date +%s) - start )) s"
done
