#!/bin/sh
# A broken variant counts as passed only when it fails with its own message.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_DIR:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

passed=0
failed=0

# check NAME MODEL EXPECTED CONSTANT=VALUE...
# EXPECTED is "pass" or the text of the error that the variant must hit
check() {
  name=$1
  model=$2
  expected=$3
  shift 3
  source=$out/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      echo "FAIL $name: constant $constant not found in $model"
      failed=$((failed + 1))
      return
    fi
  done

  # one thread makes the first error found, and so the message, repeatable
  count=$threads
  if [ "$expected" != pass ]; then
    count=1
  fi
  if ! rumur --quiet --threads "$count" --deadlock-detection stuck \
      --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1 ||
     ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not build, see $out/$name.gen.log and $out/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: no error, $states states, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expected" "$out/$name.log"; then
      echo "PASS $name: fails as expected ($expected), $states states, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected the error '$expected', see $out/$name.log"
      failed=$((failed + 1))
    fi
  fi
}

# message level
check msg ref_cache_msg.m pass
check msg_stale_beats ref_cache_msg.m "beat for an entry that has no read" FAULT=1
check msg_evict_in_use ref_cache_msg.m "read of a way never filled" FAULT=2
check msg_inval_early ref_cache_msg.m "pending line keeps its tag" FAULT=3
check msg_id_reuse ref_cache_msg.m "requested entry owns its ID" FAULT=4
check msg_merge_4k ref_cache_msg.m "burst crosses 4 KB" FAULT=5

# lookup pipeline
check pipe ref_cache_pipe.m pass
check pipe_two_sets ref_cache_pipe.m pass SETS=2 LINES=3 DEPTH=1 DRAIN_CHECK=0
check pipe_plan_same_line ref_cache_pipe.m "one fill per line" RULES=0
check pipe_plan_two_lines ref_cache_pipe.m "pending line keeps its tag" RULES=0 DISTINCT=1
check pipe_repeat_only ref_cache_pipe.m "fill into a way that another line owns" RULES=1

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
