#!/bin/bash
# tools/unit_benches.sh [BENCH...]: the benches of tb/unit in poppy, one after another (all when none
# is named), on the RTL that $RTL lists or else design.json's. A bench passes when the simulator exits
# 0 and the bench has printed its pass line. Exits 1 when one fails.
set -u
out=${BUILD:-build/elr}/unit
threads=${SIM_THREADS:-2}
mkdir -p "$out"

rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
printf '%s\n' $rtl > "$out/rtl.f"
ls tb/models/*.v >> "$out/rtl.f"
if ! python3 tb/unit/elr_il_vectors.py "$out/il" > "$out/vectors.log" 2>&1; then
  echo "FAIL vectors: see $out/vectors.log"
  exit 1
fi

if [ $# -eq 0 ]; then
  set -- $(ls tb/unit/*_tb.sv | xargs -n1 basename | sed 's/\.sv$//')
fi

status=0
for bench in "$@"; do
  case $bench in
    elr_upsample_lane_tb) runs="lane:+vectors=$out/il/lane" ;;
    elr_pos_gen_tb) runs="pos:+vectors=$out/il/pos" ;;
    elr_il_path_tb)
      runs=""
      for test in mixed offsets latency rate; do
        runs="$runs $test:+vectors=$out/il/path/$test"
      done
      runs="$runs stalls:+vectors=$out/il/path/stalls,+stalls"
      ;;
    *) runs="run:" ;;
  esac
  for run in $runs; do
    name=${run%%:*}
    plusargs=$(echo "${run#*:}" | tr ',' ' ')
    log=$out/$bench.$name.log
    poppy sim --timescale 1ns/1ps --threads "$threads" --top "$bench" -I tb/unit -f "$out/rtl.f" "tb/unit/$bench.sv" \
      $plusargs > "$log" 2>&1
    result=$?
    if [ $result -eq 0 ] && grep -q 'PASS\|passed, 0 failed' "$log"; then
      echo "PASS $bench $name: $(grep -E 'PASS|passed' "$log" | tail -n 1)"
    else
      echo "FAIL $bench $name: exit $result, see $log"
      status=1
    fi
  done
done
exit $status
