#!/usr/bin/env python3
"""Fails on negative setup slack in a stage's log that the list of open items does not list.

slack_gate.py STAGE.log PENDING_LIST STAGE
Figures: STAGE_setup_slack (worst of the design), STAGE_position_loop_slack, STAGE_fabric_port_slack.
"""
import re
import sys

PATTERNS = {
    "setup_slack": r"^worst slack max (\S+)",
    "position_loop_slack": r"^position loop worst setup slack: (\S+)",
    "fabric_port_slack": r"^fabric port worst setup slack: (\S+)",
}


def main():
    log, pending_path, stage = sys.argv[1:4]
    text = open(log).read()
    pending = {}
    for line in open(pending_path):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            pending[key] = reason.strip()
    passed = failed = 0
    for name, pattern in PATTERNS.items():
        key = f"{stage}_{name}"
        found = re.findall(pattern, text, re.M)
        if not found:
            print(f"FAIL {key}: not in {log}")
            failed += 1
            continue
        value = found[-1]
        try:
            slack = float(value)
        except ValueError:
            print(f"FAIL {key}: no slack figure ({value}) in {log}")
            failed += 1
            continue
        if slack >= 0 and key in pending:
            print(f"PASS {key}: {value} ps; note: met, so its pending row is to be removed")
            passed += 1
        elif slack < 0 and key not in pending:
            print(f"FAIL {key}: {value} ps, not listed in {pending_path}")
            failed += 1
        else:
            note = f" (pending: {pending[key]})" if key in pending else ""
            print(f"PASS {key}: {value} ps{note}")
            passed += 1
    print(f"slack gate: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
