#!/bin/bash
# scripts/eco_mutants.sh [COPY [MUTANTS]]: every patch in MUTANTS (COPY/eco/mutants by default) is
# applied alone to the RTL of COPY, a copy of the repository with the ECO's patches applied (the
# current folder by default). A mutant is caught when one of the runs below fails or hangs. Exits
# 1 when the unmutated RTL fails a run or a mutant passes them all.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
copy=$(cd "${1:-.}" && pwd)
mutants=$(cd "${2:-$copy/eco/mutants}" && pwd)
work=${BUILD:-$copy/build/elr}/eco_mutants
benches="elr_ctrl_regs_tb elr_ref_cache_tb"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# the bench runs that write INVALIDATE bit 4
runs=$(cd "$copy" && python3 -c '
import json
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    if "+inval_hold" in args.split() or "+ctrl_reset" in args.split():
        print(args)')
period=$(cd "$copy" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(cd "$copy" && python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
sources='import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'

# one tree a variant, sharing all but rtl with the copy
variant() {
  local name=$1
  local patch=$2
  local tree=$work/$name
  local failed=""
  mkdir -p "$tree"
  for item in tb tests model design.json; do
    ln -s "$copy/$item" "$tree/$item"
  done
  cp -r "$copy/rtl" "$tree/rtl"
  if [ -n "$patch" ] && ! (cd "$tree" && patch -s -p1 < "$patch" > patch.log 2>&1); then
    echo "ERROR $name: the patch does not apply, see $tree/patch.log"
    return 2
  fi

  (cd "$tree" && BUILD=build timeout 900 "$root/tools/unit_benches.sh" $benches > unit.log 2>&1)
  for bench in $benches; do
    if ! grep -q "^PASS $bench " "$tree/unit.log"; then
      failed="$failed $bench"
    fi
  done

  (cd "$tree" && python3 -c "$sources" > sources.f && ls tb/models/*.v >> sources.f)
  local count=0
  while IFS= read -r args; do
    count=$((count + 1))
    local log=$tree/bench$count.log
    (cd "$tree" && timeout 600 "$root/tools/simulate.sh" "$top" sources.f "" $args +period_ns="$period" > "$log" 2>&1)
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
