#!/bin/sh
# scripts/base_fingerprint_fails.sh FINGERPRINT DEF GDS WORK
# the base fingerprint must pass the layout it was taken from and fail on a cell moved by one site,
# a cell swapped to the other threshold flavour and one shape added below the first metal
set -u
fingerprint=$1
layout=$2
gds=$3
work=$4
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
mkdir -p "$work"

if ! $python scripts/base_fingerprint.py check "$fingerprint" "$layout" "$gds" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "base fingerprint failed the layout it should pass"
  exit 1
fi
grep "^PASS" "$work/clean.log"

# first placed logic cell, one site (54 nm) to the right
perl -pe '$in = 1 if /^COMPONENTS /; $in = 0 if /^END COMPONENTS/;
          if ($in && !$done && /^\s+- (?!FILLER|TAP|PHY|spare)\S+ \S+ .*\+ PLACED \( (\d+) /) {
            my $x = $1 + 54; s/\+ PLACED \( \d+ /+ PLACED ( $x /; $done = 1 }' "$layout" > "$work/moved.def"

# first placed low-Vt logic cell, as its super-low-Vt twin
perl -pe '$in = 1 if /^COMPONENTS /; $in = 0 if /^END COMPONENTS/;
          if ($in && !$done && /^\s+- (?!FILLER|TAP|PHY|spare)\S+ (INV|BUF|NAND|NOR|AND|OR|AO|OA)\S*_ASAP7_75t_L .*\+ PLACED/) {
            s/_ASAP7_75t_L /_ASAP7_75t_SL /; $done = 1 }' "$layout" > "$work/swapped.def"

# one fin shape in the top cell
$python - "$gds" "$work/extra_shape.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(2, 0)).insert(db.Box(100000, 100000, 100200, 100100))
layout.write(sys.argv[2])
EOF

status=0
for case in moved:def:instances swapped:def:master extra_shape:gds:gds; do
  name=${case%%:*}
  kind=$(echo "$case" | cut -d: -f2)
  expected=${case##*:}
  if [ "$kind" = def ]; then
    inputs="$work/$name.def $gds"
  else
    inputs="$layout $work/$name.gds"
  fi
  if $python scripts/base_fingerprint.py check "$fingerprint" $inputs > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the fingerprint passed a changed base"
    status=1
  elif ! grep -q "^differs: $expected" "$work/$name.log"; then
    cat "$work/$name.log"
    echo "FAIL $name: no difference in the $expected lines"
    status=1
  else
    echo "PASS $name: the fingerprint failed as it should"
    grep "^differs:" "$work/$name.log" | sed 's/^/  /'
  fi
done
exit $status
