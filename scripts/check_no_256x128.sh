#!/usr/bin/env bash
# ==============================================================================
# check_no_256x128.sh : refuse netlists that instantiate fakeram_256x128
# ==============================================================================

set -uo pipefail

if [ $# -eq 0 ]; then
  echo "usage: check_no_256x128.sh NETLIST.v..." >&2
  exit 2
fi

status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL $netlist: missing or empty" >&2
    status=1
    continue
  fi
  # A cell reference is the first word of an instance statement.
  hits=$(grep -cE '^[[:space:]]*\\?fakeram_256x128[[:space:]]' "$netlist")
  if [ "$hits" -ne 0 ]; then
    echo "FAIL $netlist: $hits instances of fakeram_256x128" >&2
    grep -nE '^[[:space:]]*\\?fakeram_256x128[[:space:]]' "$netlist" | head -5 >&2
    status=1
  else
    echo "PASS $netlist: no fakeram_256x128"
  fi
done
exit $status
