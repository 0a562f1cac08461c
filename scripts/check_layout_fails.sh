#!/bin/sh
# the layout check must fail on a layout with a turned SRAM, a broken scan chain, a moved pin, a row of
# the spare grid without its groups, so that cells lie out of reach, a spare that is not fixed and a
# spare output that drives a net; the broken copy goes into the folder of the layout or into a third
# argument, and further arguments go to the check
set -e
layout=$1
netlist=$2
bad=${3:-$(dirname "$layout")}/bad_layout.def
shift 2
if [ $# -gt 0 ]; then
  shift
fi

# turn the first SRAM by 180 degrees, cut the scan input of the first scan flop in the nets,
# move the first pin by one track, remove every group in the grid row of the first spare, free
# the first cell of a group in another row and hang its first inverter's output on that group's
# tie net
perl -pe 'if (!$turned && /^\s+- \S+ fakeram\S* .*\) (N|FN) ;/) { s/\) (N|FN) ;/) S ;/; $turned = 1 }
          if (!$cut && /\( (?!spare_)\S+ SI \)/) { s/\( (?!spare_)\S+ SI \)//; $cut = 1 }
          if ($in_components && /^\s+- (spare_r(\d+)c\d+)_/) {
            $removed //= $2;
            $_ = "" if $2 == $removed;
            if ($2 != $removed && !$freed) { $freed = $1; s/\+ FIXED/+ PLACED/ }
          }
          s/\( spare_r\Q$removed\Ec\d+_\w+ \w+ \)//g if $in_nets && defined $removed;
          s/^(\s+- \Q$freed\E_low )/$1( ${freed}_inv_0 Y ) / if $in_nets && $freed;
          $in_components = 1 if /^COMPONENTS /; $in_components = 0 if /^END COMPONENTS/;
          $in_nets = 1 if /^NETS /; $in_nets = 0 if /^END NETS/;
          $signal = /USE SIGNAL/ ? 1 : 0 if $in_pins && /^\s+- /;
          if (!$moved && $in_pins && $signal && /^\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+) ;/) { my $x = $1 + 48; s/\( \d+ /( $x /; $moved = 1 }
          $in_pins = 1 if /^PINS /; $in_pins = 0 if /^END PINS/;' "$layout" > "$bad"

if openroad -exit -no_splash -python scripts/check_layout.py "$bad" "$netlist" "$@" > "$bad.log" 2>&1; then
  echo "layout check passed a bad layout"
  exit 1
fi
for item in "FAIL macro orientation" "FAIL chains" "FAIL frozen pin placement" "FAIL spare coverage" \
            "FAIL spare reach" "FAIL spare placement" "FAIL spare connections"; do
  if ! grep -q "^$item" "$bad.log"; then
    echo "layout check missed: $item"
    exit 1
  fi
done
echo "layout check failed the bad layout as it should:"
grep "^FAIL" "$bad.log"
