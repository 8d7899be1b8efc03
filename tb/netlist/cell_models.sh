#!/usr/bin/env bash
# ==============================================================================
# cell_models.sh : zero-delay cell models from the kit's Liberty
# ==============================================================================
# cell_models.sh OUT_DIR LIBERTY...
# Writes OUT_DIR/cells.v from the Liberty functions and OUT_DIR/clock_gates.v,
# one module for each clock gate cell, on clock_gate_model.v.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: cell_models.sh OUT_DIR LIBERTY..." >&2
  exit 2
fi
out=$1
shift
mkdir -p "$out"

for lib in "$@"; do
  if [ ! -s "$lib" ]; then
    echo "FAIL  cell_models  $lib is missing or empty" >&2
    exit 1
  fi
done

# Cells without a function (the clock gates) are skipped with a warning.
script=""
for lib in "$@"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/cells.log" -p "${script}write_verilog -noattr $out/cells.v" > /dev/null

gates=$(zcat -f "$@" | awk '/^[ \t]*cell[ \t]*\(/ { name = $0; sub(/^[^(]*\([ \t"]*/, "", name); sub(/[ \t"]*\).*$/, "", name) }
                           /clock_gating_integrated_cell/ { print name }' | sort -u)
if [ -z "$gates" ]; then
  echo "FAIL  cell_models  no clock gate cell in the Liberty files" >&2
  exit 1
fi
for cell in $gates; do
  printf 'module %s (GCLK, CLK, ENA, SE);\n  output GCLK;\n  input CLK;\n  input ENA;\n  input SE;\n' "$cell"
  printf '  clock_gate_model gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));\nendmodule\n\n'
done > "$out/clock_gates.v"

echo "cell_models: $(grep -c '^module' "$out/cells.v") cells and $(echo "$gates" | wc -w) clock gates in $out"
