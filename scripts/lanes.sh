#!/bin/bash
# the top-level testbench at each lane count; --fault flips a bit of each case's first expected beat
set -u
out=${CHECKS_OUT:-${BUILD:-build/elr}/checks}/lanes
simulate=${SIMULATE:-tools/simulate.sh}
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  out=$out-fault
fi
rm -rf "$out"
mkdir -p "$out"

rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
tb=${TB_DIR:-tb}
results=""
failed=0
for count in 1 2 3; do
  folder=$out/$count
  python3 model/gen_cases.py --lanes $count --out "$folder" small > "$folder.gen.log" 2>&1 || {
    results="$results, $count: no case"
    failed=1
    continue
  }
  if [ $fault -eq 1 ]; then
    perl -i -pe 's/^([0-9a-fA-F]*)([0-9a-fA-F])$/$1 . sprintf("%x", hex($2) ^ 1)/e if $. == 1' "$folder/small/expect.hex"
  fi

  # the bench overrides no parameter, so a second root module sets the design's
  printf 'module lanes_override;\n  defparam elr_tb.dut.LANES = %d;\nendmodule\n' $count > "$folder/lanes_override.sv"
  printf '%s\n' $rtl $tb/models/*.v $tb/elr_tb_fabric.sv $tb/elr_tb.sv "$folder/lanes_override.sv" > "$folder/sources.f"
  # the bench only opens folders under tests/cases
  case_path=$(realpath -m -s --relative-to=tests/cases "$folder/small")

  $simulate elr_tb,lanes_override "$folder/sources.f" "" +case=$case_path +seed=1 +stall=1 +period_ns=0.709 \
    > "$folder.log" 2>&1
  lanes_seen=$(sed -n 's/^ID [0-9a-f]*: \([0-9]\) lanes$/\1/p' "$folder.log" | head -1)
  if [ "$(tail -1 "$folder.log")" = "BENCH PASS" ] && [ "$lanes_seen" = "$count" ]; then
    results="$results, $count: pass"
  elif [ -n "$lanes_seen" ] && [ "$lanes_seen" != "$count" ]; then
    results="$results, $count: the design reports $lanes_seen lanes"
    failed=1
  else
    first=$(grep -m1 -E '^(ERROR|BENCH FAIL|.*error)' "$folder.log" | cut -c1-120)
    results="$results, $count: fail (${first:-no verdict})"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS lanes: ${results#, }"
else
  echo "FAIL lanes: ${results#, }"
fi
exit $failed
