#!/bin/bash
# scripts/mutants.sh [TREE [MUTANTS]]: each patch in MUTANTS (TREE/tb/mutants by default) is applied
# alone to a copy of the RTL of TREE (the repository by default). A mutant is caught when one of the
# runs below fails or hangs. Exits 1 when the unmutated RTL fails a run, a patch does not apply or a
# mutant passes every run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "${1:-$root}" && pwd)
mutants=$(cd "${2:-$tree/tb/mutants}" && pwd)
work=${BUILD:-$tree/build/elr}/mutants
benches="elr_ctrl_regs_tb elr_ref_cache_tb"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# the bench runs that write INVALIDATE bit 4
runs=$(cd "$tree" && python3 -c '
import json
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    if "+inval_hold" in args.split() or "+ctrl_reset" in args.split():
        print(args)')
period=$(cd "$tree" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(cd "$tree" && python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
sources='import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
if [ -z "$runs" ]; then
  echo "FAIL: design.json lists no bench run with +inval_hold or +ctrl_reset"
  exit 1
fi

# one tree a variant, sharing all but rtl with TREE
variant() {
  local name=$1
  local patch=$2
  local copy=$work/$name
  local failed=""
  mkdir -p "$copy"
  for item in tb tests model design.json; do
    ln -s "$tree/$item" "$copy/$item"
  done
  cp -r "$tree/rtl" "$copy/rtl"
  if [ -n "$patch" ] && ! (cd "$copy" && patch -s -p1 < "$patch" > patch.log 2>&1); then
    echo "ERROR $name: the patch does not apply, see $copy/patch.log"
    return 2
  fi

  (cd "$copy" && BUILD=build timeout 900 "$root/tools/unit_benches.sh" $benches > unit.log 2>&1)
  for bench in $benches; do
    if ! grep -q "^PASS $bench " "$copy/unit.log"; then
      failed="$failed $bench"
    fi
  done

  (cd "$copy" && python3 -c "$sources" > sources.f && ls tb/models/*.v >> sources.f)
  local count=0
  while IFS= read -r args; do
    count=$((count + 1))
    local log=$copy/bench$count.log
    (cd "$copy" && timeout 600 "$root/tools/simulate.sh" "$top" sources.f "" $args +period_ns="$period" > "$log" 2>&1)
    local result=$?
    if [ $result -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      failed="$failed bench:$(echo "$args" | tr -d '+' | tr ' ' ',')"
    fi
  done <<< "$runs"

  if [ -z "$failed" ]; then
    echo "passed"
  else
    echo "failed:$failed"
  fi
}

status=0
base=$(variant unmutated "")
if [ "$base" = "passed" ]; then
  echo "PASS unmutated: $benches and $(echo "$runs" | wc -l) bench runs"
else
  echo "FAIL unmutated: $base"
  status=1
fi

caught=0
total=0
for patch in "$mutants"/*.patch; do
  if [ ! -e "$patch" ]; then
    echo "FAIL: no mutant in $mutants"
    exit 1
  fi
  name=$(basename "$patch" .patch)
  total=$((total + 1))
  outcome=$(variant "$name" "$patch")
  case $outcome in
    failed:*)
      caught=$((caught + 1))
      echo "CAUGHT $name:${outcome#failed:}"
      ;;
    passed)
      echo "SURVIVED $name"
      status=1
      ;;
    *)
      echo "$outcome"
      status=1
      ;;
  esac
done
echo "$caught of $total mutants caught"
exit $status
