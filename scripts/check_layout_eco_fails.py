#!/usr/bin/env python3
"""The layout check of a metal-only change must fail on a copy of its layout with a used spare flop
taken off its chain, one with a used spare gate's output open and one with a free spare's input off
its tie-low.

check_layout_eco_fails.py LAYOUT.def SYNTH.v OUT_FOLDER CHECK_ARGUMENTS...
"""
import os
import re
import subprocess
import sys

PIN = re.compile(r"\( (\S+) (\S+) \)")
NET = re.compile(r"^    - (\S+)((?:\s+\( \S+ \S+ \))*)", re.M)
SPARE = re.compile(r"^(spare_r\d+c\d+)_")
OUTPUT_PINS = {"Y", "QN", "L"}


class Layout:
    def __init__(self, text):
        self.text = text

    def nets(self):
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        return {found.group(1): PIN.findall(found.group(2)) for found in NET.finditer(self.text, start, end)}

    def span(self, net):
        start = self.text.index(f"\n    - {net} ", self.text.index("\nNETS ")) + 1
        end = self.text.find("\n    - ", start)
        last = self.text.index("\nEND NETS", start)
        return start, last if end < 0 or end > last else end

    def remove(self, net, inst, pin):
        start, end = self.span(net)
        block, count = re.subn(rf" \( {re.escape(inst)} {re.escape(pin)} \)", "", self.text[start:end], count=1)
        if count != 1:
            sys.exit(f"layout check faults: no pin {inst}/{pin} on {net}")
        self.text = self.text[:start] + block + self.text[end:]

    def add(self, net, inst, pin):
        start, _ = self.span(net)
        at = start + len(f"    - {net}")
        self.text = self.text[:at] + f" ( {inst} {pin} )" + self.text[at:]

    def move(self, inst, pin, old, new):
        self.remove(old, inst, pin)
        self.add(new, inst, pin)


def spares(nets):
    """Pins of each spare with their nets, and whether the spare is in use."""
    pins = {}
    for net, members in nets.items():
        for inst, pin in members:
            if SPARE.match(inst) and not inst.endswith("_tie"):
                pins.setdefault(inst, {})[pin] = net
    used = {}
    for inst, connections in pins.items():
        low = f"{SPARE.match(inst).group(1)}_low"
        used[inst] = any(pin in OUTPUT_PINS or net != low for pin, net in connections.items())
    return pins, used


def main():
    layout_path, netlist, out = sys.argv[1:4]
    arguments = sys.argv[4:]
    os.makedirs(out, exist_ok=True)
    text = open(layout_path).read()
    nets = Layout(text).nets()
    pins, used = spares(nets)
    flops = [inst for inst in sorted(pins) if used[inst] and "_sdfh_" in inst and "SI" in pins[inst] and "QN" in pins[inst]]
    gates = [inst for inst in sorted(pins) if used[inst] and "_sdfh_" not in inst and "Y" in pins[inst]]
    free = [inst for inst in sorted(pins) if not used[inst] and "_sdfh_" not in inst]
    if not flops or not gates or not free:
        print(f"FAIL layout check faults: {layout_path} has {len(flops)} chained spare flops, {len(gates)} used spare gates "
              f"and {len(free)} free spare gates, and each fault needs one")
        return 1
    cases = []

    # the spare flop's neighbours joined again, its scan input back on its tie-low
    flop = flops[0]
    layout = Layout(text)
    low = f"{SPARE.match(flop).group(1)}_low"
    before, after = pins[flop]["SI"], pins[flop]["QN"]
    layout.move(flop, "SI", before, low)
    for inst, pin in nets[after]:
        if (inst, pin) != (flop, "QN"):
            layout.move(inst, pin, after, before)
    cases.append(("flop_off_chain", f"{flop} taken off its chain", layout.text, "used spare flops"))

    # the used gate's output off its net
    gate = gates[0]
    layout = Layout(text)
    layout.remove(pins[gate]["Y"], gate, "Y")
    cases.append(("gate_output_open", f"output of {gate} open", layout.text, "used spares"))

    # one input of a free spare off the tie-low
    spare = free[0]
    pin = sorted(pins[spare])[0]
    layout = Layout(text)
    layout.remove(pins[spare][pin], spare, pin)
    cases.append(("free_spare_untied", f"{spare}/{pin} off its tie-low", layout.text, "spare connections"))

    failed = 0
    for name, change, edited, rule in cases:
        bad = os.path.join(out, f"eco_fault_{name}.def")
        with open(bad, "w") as handle:
            handle.write(edited)
        with open(f"{bad}.log", "w") as log:
            status = subprocess.call(["openroad", "-exit", "-no_splash", "-python", "scripts/check_layout.py", bad, netlist]
                                     + arguments, stdout=log, stderr=subprocess.STDOUT)
        lines = [line for line in open(f"{bad}.log").read().splitlines() if line.startswith("FAIL ")]
        if status == 0:
            print(f"FAIL {name}: {change}, and the layout check passed")
            failed = 1
        elif not any(line.startswith(f"FAIL {rule}:") for line in lines):
            print(f"FAIL {name}: {change}, and the rule {rule} passed; see {bad}.log")
            failed = 1
        else:
            print(f"PASS {name}: {change}, so the layout check failed:")
        for line in lines:
            print(f"  {line}")
    return failed


sys.exit(main())
