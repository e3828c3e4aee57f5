#!/usr/bin/env bash
# Stream a level's routed layout, with the cells', SRAMs' and partition's layouts merged in
set -euo pipefail

level=$1
build=${BUILD_ROOT:-build}/$level
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

case $level in
  correlator)
    srams="RM_IHPSG13_2P_256x32_c2_bm_bist"
    block_lef=""
    block_gds=""
    ;;
  sawyer_ps)
    srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
    # The build folder may be given relative to the checkout or absolute.
    build_root=$(cd "${BUILD_ROOT:-build}" && pwd)
    block_lef="$build_root/correlator/views/correlator.lef"
    block_gds="$build_root/correlator/final.gds"
    ;;
esac

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
layouts="$platform/gds/sg13g2_stdcell.gds"
for name in $srams; do
  lefs="$lefs $sram/lef/$name.lef"
  layouts="$layouts $sram/gds/$name.gds"
done

# The technology file names its LEFs relative to the DEF's folder.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
  --output $build/klayout.lyt --lef-files $lefs $block_lef --reference-dir $build --map-files $platform/sg13g2.map

# The SRAM layouts hold empty placeholder cells.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files="$layouts $block_gds" \
  -rd seal_file="" -rd out_file=$build/final.tmp.gds -rd tech_file=$build/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
mv $build/final.tmp.gds $build/final.gds
