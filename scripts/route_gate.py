#!/usr/bin/env python3
"""Fails on router DRC markers, wiring faults or negative hold slack in the finishing log that the list of open items does not list.

route_gate.py FINISH.log PENDING_LIST
Figures: route_drc_markers, route_wiring_faults (opens and dead ends, so also unrouted nets), route_hold_slack.
"""
import re
import sys

# name: (pattern, value that fails)
CHECKS = {
    "route_drc_markers": (r"^router drc markers: (\S+)", lambda value: value > 0),
    "route_wiring_faults": (r"^wiring faults: (\S+)", lambda value: value > 0),
    "route_hold_slack": (r"^worst slack min (\S+)", lambda value: value < 0),
}


def main():
    log, pending_path = sys.argv[1:3]
    text = open(log).read()
    pending = {}
    for line in open(pending_path):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            pending[key] = reason.strip()
    passed = failed = 0
    for key, (pattern, fails) in CHECKS.items():
        found = re.findall(pattern, text, re.M)
        if not found:
            print(f"FAIL {key}: not in {log}")
            failed += 1
            continue
        value = float(found[-1])
        if fails(value) and key not in pending:
            print(f"FAIL {key}: {found[-1]}, not listed in {pending_path}")
            failed += 1
        elif not fails(value) and key in pending:
            print(f"PASS {key}: {found[-1]}; note: met, so its pending row is to be removed")
            passed += 1
        else:
            note = f" (pending: {pending[key]})" if key in pending else ""
            print(f"PASS {key}: {found[-1]}{note}")
            passed += 1
    print(f"route gate: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
