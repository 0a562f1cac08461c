#!/bin/bash
# a failure that the list of open items names leaves the run open; with --faults each check runs on
# its broken input and must fail
set -u
out=${CHECKS_OUT:-${BUILD:-build/elr}/checks}

# a layout other than the newest stage of BUILD (LAYOUT, such as eco1 in LAYOUT_DIR) brings its own
# log and layout rules (LAYOUT_CHECK), and its keys in the list of open items start with CHECKS_KEY
key=${CHECKS_KEY:-}
slack_log=${BUILD:-build/elr}/eco.log
if [ -n "${LAYOUT:-}" ]; then
  slack_log=${LAYOUT_DIR:-${BUILD:-build/elr}}/$LAYOUT.log
fi
mkdir -p "$out"
faults=0
if [ "${1:-}" = "--faults" ]; then
  faults=1
fi

pending=/dev/null
for list in tb/pending signoff/pending; do
  [ -f "$list" ] && pending=$list
done

failed=0
for check in scan_shift reset_x lanes clock_tree; do
  case $check in
    scan_shift) command=(python3 scripts/scan_shift.py) ;;
    reset_x) command=(scripts/reset_x.sh) ;;
    lanes) command=(scripts/lanes.sh) ;;
    clock_tree) command=(openroad -exit -no_splash -threads ${CHECK_THREADS:-4} scripts/clock_tree.tcl) ;;
  esac
  log=$out/$check.log
  if [ $faults -eq 1 ]; then
    log=$out/$check-fault.log
    if [ $check = clock_tree ]; then
      CLOCK_TREE_FAULT=1 "${command[@]}" > "$log" 2>&1
    else
      "${command[@]}" --fault > "$log" 2>&1
    fi
  else
    "${command[@]}" > "$log" 2>&1
  fi
  status=$?
  line=$(grep -E "^(PASS|FAIL) $check:" "$log" | tail -1)
  if [ -z "$line" ]; then
    line="FAIL $check: no verdict, see $log"
    status=1
  fi
  echo "$line"

  if [ $faults -eq 1 ]; then
    if [ $status -eq 0 ]; then
      echo "  the broken input passed"
      failed=1
    fi
  elif [ $status -ne 0 ]; then
    if grep -q "^$key$check " "$pending"; then
      echo "  open: listed in $pending"
    else
      failed=1
    fi
  elif grep -q "^$key$check " "$pending"; then
    echo "  note: passes, so its row in $pending is to be removed"
  fi
done

# slack of the last stage, with the position loop and fabric port on their own lines, and the layout rules
if [ $faults -eq 0 ]; then
  python3 scripts/slack_gate.py "$slack_log" "$pending" "${key}route" || failed=1
  make -s "${LAYOUT_CHECK:-check}" > "$out/layout_check.log" 2>&1 || failed=1
  grep -E "^layout check:" "$out/layout_check.log" || { echo "FAIL layout check: no verdict, see $out/layout_check.log"; failed=1; }
fi
exit $failed
