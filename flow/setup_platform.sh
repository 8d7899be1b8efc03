#!/usr/bin/env bash
# ==============================================================================
# setup_platform.sh : run-time ASAP7 platform without the 256x128 SRAM
# ==============================================================================
# The memory release withdrew fakeram_256x128, so the flow reads a copy of the
# installed platform from which every view of that macro is removed.

set -euo pipefail

target=${1:?usage: setup_platform.sh TARGET_DIR}
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
withdrawn=fakeram_256x128

rm -rf "$target.tmp"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$target.tmp"

find "$target.tmp" -name "$withdrawn.*" -print -delete

# The copy must still hold the layer files for the GDS viewer and stream-out.
for required in KLayout/asap7.lyt KLayout/asap7.lyp lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib; do
  test -f "$target.tmp/$required" || { echo "missing $required" >&2; exit 1; }
done

left=$(find "$target.tmp" -name "*${withdrawn}*" | wc -l)
if [ "$left" -ne 0 ]; then
  echo "error: $left files of $withdrawn remain in the platform" >&2
  exit 1
fi

rm -rf "$target"
mv "$target.tmp" "$target"
echo "platform ready: $target"
