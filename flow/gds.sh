#!/bin/bash
# GDS of a level: KLayout streams the final DEF with the platform's layer map and merges the
# cells' layouts (and at the tile the partition's). Run-time technology file in the build folder.
set -euo pipefail
: "${LEVEL:?}" "${BUILD_DIR:?}" "${LEFS:?}" "${GDS_FILES:?}"
platform=$FLOW_HOME/platforms/asap7
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$BUILD_DIR/klayout.lyt" \
  --lef-files $LEFS --reference-dir "$BUILD_DIR" --map-files $(ls "$platform"/*map 2>/dev/null || true)
# The kit's SRAM views have no layout: their cells may stay empty
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="jcp_$LEVEL" -rd in_def="$BUILD_DIR/final.def" \
  -rd in_files="$GDS_FILES" -rd seal_file="" -rd out_file="$BUILD_DIR/final.gds" \
  -rd tech_file="$BUILD_DIR/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$BUILD_DIR/final.gds"
