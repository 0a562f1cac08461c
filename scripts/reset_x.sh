#!/bin/bash
# four-state run of the RTL from power-on; --fault drives desc_valid unknown for three cycles
set -u
out=${CHECKS_OUT:-${BUILD:-build/elr}/checks}/reset_x
simulate=${SIMULATE:-tools/simulate.sh}
plusargs=""
if [ "${1:-}" = "--fault" ]; then
  plusargs="+unknown=desc_valid"
  out=$out-fault
fi
mkdir -p "$out"

rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
tb=${TB_DIR:-tb}
printf '%s\n' $rtl $tb/models/*.v $tb/elr_reset_x_tb.sv > "$out/sources.f"

$simulate elr_reset_x_tb "$out/sources.f" "" $plusargs > "$out/run.log" 2>&1
status=$?

summary=$(grep -m1 '^reset_x:' "$out/run.log" | sed 's/^reset_x: //')
if [ $status -eq 0 ] && [ "$(tail -1 "$out/run.log")" = "BENCH PASS" ]; then
  echo "PASS reset_x: $summary"
  exit 0
fi
echo "FAIL reset_x: ${summary:-no summary, see $out/run.log}"
grep -m5 '^ERROR' "$out/run.log" | sed 's/^/  /'
exit 1
