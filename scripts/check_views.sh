#!/bin/bash
# port slacks of the timing models against the flat layout at both corners, and the abstract's pins wired from a top;
# with --fault, a slow model with one arc scaled and two broken abstracts must each fail
set -u
views=${VIEWS:-${BUILD:-build/elr}/views}
layout=${VIEWS_LAYOUT:-${BUILD:-build/elr}/eco}
out=${CHECKS_OUT:-${BUILD:-build/elr}/checks}/views
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  out=$out/fault
fi
mkdir -p "$out"
rm -f "$out"/*.txt
if [ -z "${PNR_RUN:-}" ]; then
  echo "FAIL views: PNR_RUN names no layout tool; run the check through make check-views"
  exit 1
fi
for file in "$views/elr.lef" "$views/elr_ss.lib" "$views/elr_ff.lib" "$views/elr.v" "$layout.odb" "$layout.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL views: $file is missing"
    exit 1
  fi
done

flat() {
  CHECK_PART=flat CHECK_CORNER=$1 CHECK_OUT=$out VIEWS_LAYOUT=$layout \
    $PNR_RUN -log "$out/flat_$1.log" scripts/check_views.tcl > /dev/null 2>&1 \
    || { echo "FAIL views: the flat timing at $1 stopped, see $out/flat_$1.log"; exit 1; }
}

# corner, model, abstract, and whether to route
top() {
  CHECK_PART=top CHECK_CORNER=$1 CHECK_OUT=$out CHECK_MODEL=$2 CHECK_LEF=$3 CHECK_ROUTE=$4 \
    openroad -exit -no_splash -threads 4 scripts/check_views.tcl > "$out/top_$1.log" 2>&1
}

if [ $fault -eq 0 ]; then
  for corner in slow fast; do
    flat $corner
    top $corner "$views/elr_$([ $corner = slow ] && echo ss || echo ff).lib" "$views/elr.lef" \
      $([ $corner = slow ] && echo 1 || echo 0) \
      || { echo "FAIL views: the top at $corner stopped, see $out/top_$corner.log"; exit 1; }
  done
  python3 scripts/check_views.py abstract "$views/elr.lef"
  status=$?
  python3 scripts/check_views.py compare --routed "$out" "$views/elr.v" slow fast || status=1
  exit $status
fi

# a model with the late delays from clk_core to rec_valid 2% longer
python3 scripts/check_views.py scale "$views/elr_ss.lib" "$out/elr_ss_changed.lib" \
  --pin rec_valid --clock clk_core --factor 1.02 || exit 1
flat slow
top slow "$out/elr_ss_changed.lib" "$views/elr.lef" 0 \
  || { echo "FAIL views: the top stopped, see $out/top_slow.log"; exit 1; }
python3 scripts/check_views.py compare "$out" "$views/elr.v" slow > "$out/compare.log"
status=$?
cat "$out/compare.log"
if [ $status -eq 0 ]; then
  echo "views check passed a model with a changed arc"
  exit 1
fi
if ! grep -q "^    rec_valid setup" "$out/compare.log"; then
  echo "views check failed the changed model, but not at rec_valid"
  exit 1
fi
echo "views check failed the model with a changed arc as it should"

# an abstract whose obstructions count as wide metal, which keeps a wire of the top 72 nm away on M4 and M5
sed 's/ DESIGNRULEWIDTH [0-9.]*//' "$views/elr.lef" > "$out/elr_wide.lef"
top slow "$views/elr_ss.lib" "$out/elr_wide.lef" 1
status=$?
if [ $status -eq 0 ] && [ -f "$out/route.txt" ] && [ "$(cut -d' ' -f2- "$out/route.txt")" = "0 0" ]; then
  echo "views check routed an abstract whose pins are out of reach"
  exit 1
fi
if ! grep -q "No access point for u_elr/" "$out/top_slow.log" && [ ! -f "$out/route.txt" ]; then
  echo "views check stopped on the abstract whose pins are out of reach, but not at a pin; see $out/top_slow.log"
  exit 1
fi
echo "views check failed the abstract whose pins are out of reach as it should:"
grep -m1 "No access point for u_elr/" "$out/top_slow.log" || cat "$out/route.txt"

# an abstract with an obstruction over the clk_core pin
perl -pe 'if (/^    LAYER M5 / && !$done) { $_ .= "      RECT 178.170 0.000 178.210 0.100 ;\n"; $done = 1 }' \
  "$views/elr.lef" > "$out/elr_covered.lef"
if python3 scripts/check_views.py abstract "$out/elr_covered.lef" > "$out/abstract.log"; then
  echo "views check passed an abstract with a covered pin"
  exit 1
fi
if ! grep -q "clk_core is covered" "$out/abstract.log"; then
  echo "views check failed the abstract with a covered pin, but not at clk_core"
  exit 1
fi
echo "views check failed the abstract with a covered pin as it should:"
grep "^    " "$out/abstract.log"
