#!/bin/sh
# the layout check must fail on a layout with a turned SRAM, a broken scan chain and a moved pin
set -e
layout=$1
netlist=$2
bad=$(dirname "$layout")/bad_layout.def

# turn the first SRAM by 180 degrees, cut the scan input of the first scan flop in the nets
# and move the first pin by one track
perl -pe 'if (!$turned && /^\s+- \S+ fakeram\S* .*\) (N|FN) ;/) { s/\) (N|FN) ;/) S ;/; $turned = 1 }
          if (!$cut && /\( \S+ SI \)/) { s/\( \S+ SI \)//; $cut = 1 }
          $signal = /USE SIGNAL/ ? 1 : 0 if $in_pins && /^\s+- /;
          if (!$moved && $in_pins && $signal && /^\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+) ;/) { my $x = $1 + 48; s/\( \d+ /( $x /; $moved = 1 }
          $in_pins = 1 if /^PINS /; $in_pins = 0 if /^END PINS/;' "$layout" > "$bad"

if openroad -exit -no_splash -python scripts/check_layout.py "$bad" "$netlist" > "$bad.log" 2>&1; then
  echo "layout check passed a bad layout"
  exit 1
fi
for item in "FAIL macro orientation" "FAIL chains" "FAIL frozen pin placement"; do
  if ! grep -q "^$item" "$bad.log"; then
    echo "layout check missed: $item"
    exit 1
  fi
done
echo "layout check failed the bad layout as it should:"
grep "^FAIL" "$bad.log"
