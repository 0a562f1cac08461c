#!/bin/sh
# the layout check must fail on a layout with a turned SRAM and a broken scan chain
set -e
layout=$1
netlist=$2
bad=$(dirname "$layout")/bad_layout.def

# turn the first SRAM by 180 degrees and cut the scan input of the first scan flop in the nets
perl -pe 'if (!$turned && /^\s+- \S+ fakeram\S* .*\) (N|FN) ;/) { s/\) (N|FN) ;/) S ;/; $turned = 1 }
          if (!$cut && /\( \S+ SI \)/) { s/\( \S+ SI \)//; $cut = 1 }' "$layout" > "$bad"

if openroad -exit -no_splash -python scripts/check_layout.py "$bad" "$netlist" > "$bad.log" 2>&1; then
  echo "layout check passed a bad layout"
  exit 1
fi
for item in "FAIL macro orientation" "FAIL chains"; do
  if ! grep -q "^$item" "$bad.log"; then
    echo "layout check missed: $item"
    exit 1
  fi
done
echo "layout check failed the bad layout as it should:"
grep "^FAIL" "$bad.log"
