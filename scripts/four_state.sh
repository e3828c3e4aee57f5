#!/usr/bin/env bash
# Four-state simulation of the top in Icarus: RTL, then the synthesized netlists
# Usage: scripts/four_state.sh [--fault] [rtl] [netlist]
set -euo pipefail

build=${FOUR_STATE_BUILD:-build/scansim/four_state}
top_netlist=${TOP_SYNTH:-build/sawyer_ps/synth.v}
correlator_netlist=${CORRELATOR_SYNTH:-build/correlator/synth.v}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

plusargs=()
views=()
for argument in "$@"; do
  case $argument in
    --fault) plusargs+=(+fault_x) ;;
    rtl|netlist) views+=("$argument") ;;
    *) fail "unknown argument $argument" ;;
  esac
done
[ ${#views[@]} -gt 0 ] || views=(rtl netlist)

for program in iverilog vvp; do
  command -v $program > /dev/null || fail "no $program on PATH"
done
mkdir -p "$build"

sram_models=(
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${sram_models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "no model $file"
done

# Flop and latch outputs of the kit's models get 100 ps. Without it a flop
# behind a clock gate or a clock buffer, whose edge comes a delta later, takes
# the new value of a flop on the ungated clock.
delayed_cells=$build/sg13g2_stdcell_q_delay.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells/sg13g2_stdcell.v" > "$delayed_cells"
changed=$(grep -c 'buf #0.1 (Q' "$delayed_cells" || true)
[ "$changed" -gt 0 ] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

simulate() {
  local view=$1
  shift
  local start=$SECONDS
  iverilog -g2005 -DFUNCTIONAL -s four_state_tb -o "$build/$view.vvp" tb/four_state_tb.v "$@" \
    > "$build/${view}_build.log" 2>&1 || { tail -20 "$build/${view}_build.log"; fail "$view: iverilog stopped"; }
  vvp -n "$build/$view.vvp" "${plusargs[@]}" > "$build/$view.log" 2>&1 || true
  grep "FOUR-STATE" "$build/$view.log" || true
  grep -q "^FOUR-STATE PASS" "$build/$view.log" && ! grep -q "FOUR-STATE FAIL" "$build/$view.log" \
    || fail "$view, see $build/$view.log"
  echo "$view: $((SECONDS - start)) s"
}

for view in "${views[@]}"; do
  case $view in
    rtl)
      simulate rtl -I rtl rtl/*.v "${sram_models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
      ;;
    netlist)
      for file in "$top_netlist" "$correlator_netlist"; do
        [ -f "$file" ] || fail "no netlist $file"
      done
      simulate netlist "$top_netlist" "$correlator_netlist" "${sram_models[@]}" "$delayed_cells" "$cells/sg13g2_udp.v"
      ;;
  esac
done
echo "FOUR-STATE PASS ${views[*]}"
