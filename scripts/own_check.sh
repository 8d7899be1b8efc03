#!/bin/sh
# ============================================================================
# own_check.sh : verdict of a project check against signoff/pending
# ============================================================================
# own_check.sh GROUP STATUS LOG
# A check passes when it exited 0 and printed no FAIL line. It is open when
# it printed FAIL lines and each of their items stands in signoff/pending as
# GROUP/ITEM. Anything else, a crash without a FAIL line included, fails.

group=$1
status=$2
log=$3
pending="$(dirname "$0")/../signoff/pending"

[ -r "$log" ] || { echo "FAIL  $group: no log $log"; exit 1; }

failures=$(grep -E '^FAIL' "$log" | awk '{print $2}')
if [ "$status" -eq 0 ] && [ -z "$failures" ]; then
  echo "PASS  $group"
  exit 0
fi
if [ -z "$failures" ]; then
  echo "FAIL  $group: exit $status with no FAIL line"
  exit 1
fi

for item in $failures; do
  if ! [ -r "$pending" ] || ! grep -q "^$group/$item[[:space:]]" "$pending"; then
    echo "FAIL  $group/$item: not listed in signoff/pending"
    exit 1
  fi
done
echo "OPEN  $group: $(echo $failures | tr ' ' ',') listed in signoff/pending"
exit 0
