#!/usr/bin/env python3
"""Power of the workload by class, SRAM use and clock gating by unit, from a sign-off power run.

power_breakdown.py POWER_RUN NETLIST LIMITS

POWER_RUN is the output folder of the sign-off's power check (power/instances.tsv, activity/activity.tcl),
NETLIST the layout's Verilog netlist that it judged, LIMITS the limits file with the macros' added power.
"""
import re
import sys
import tomllib
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCKS = ["clk_core", "clk_ctrl"]


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    cells, pins, loads = {}, {}, defaultdict(list)
    text = open(path).read()
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cell, name, connections = found.groups()
        name = plain(name)
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            net = plain(net)
            if not net:
                continue
            pins[name][pin] = net
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"power breakdown: no instance read from {path}")
    return cells, pins, loads


def read_activity(path):
    activity = {}
    for line in open(path):
        found = ACTIVITY.match(line.strip())
        if found:
            key = re.sub(r"\\(.)", r"\1", found.group(1))
            activity[key] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"power breakdown: no activity read from {path}")
    return activity


def trace_clocks(cells, pins, loads):
    """Cells of the clock networks, and for each register or macro its clock and whether a gate lies above it."""
    network, sinks = set(), {}
    for clock in CLOCKS:
        if clock not in loads:
            sys.exit(f"power breakdown: clock {clock} drives nothing in the netlist")
        stack = [(clock, False)]
        while stack:
            net, gated = stack.pop()
            for name, pin in loads[net]:
                cell = cells[name]
                if CLOCK_CELL.match(cell) and pin == "A":
                    network.add(name)
                    stack += [(net_out, gated) for out, net_out in pins[name].items() if out in OUTPUT_PINS]
                elif cell.startswith("ICG") and pin == "CLK":
                    network.add(name)
                    stack.append((pins[name]["GCLK"], True))
                elif pin in ("CLK", "clk"):
                    sinks[name] = (clock, gated)
    return network, sinks


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] in ("u_il_path", "u_tp_path"):
        return f"{parts[0]}.{parts[1].split('[')[0]}" if len(parts) > 2 else f"{parts[0]} (own)"
    return parts[0].split("[")[0]


def main():
    run, netlist, limits_path = sys.argv[1:4]
    limits = tomllib.load(open(limits_path, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    cells, pins, loads = read_netlist(netlist)
    activity = read_activity(f"{run}/activity/activity.tcl")
    network, sinks = trace_clocks(cells, pins, loads)
    clock_rate = activity["clk_core"][0]

    classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    macros = []
    rows = 0
    for line in open(f"{run}/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        name, cell = fields[0], fields[1]
        internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
        rows += 1
        if cell.startswith("fakeram"):
            kind = "SRAM macros (Liberty)"
            macros.append((name, cell, internal + switching + leakage))
        elif name in network:
            kind = "clock network: clock gates" if cell.startswith("ICG") else "clock network: tree buffers and inverters"
        elif FLOP.match(cell):
            kind = "registers (clock pins and outputs)"
        else:
            kind = "other logic"
        entry = classes[kind]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    if not rows or not macros:
        sys.exit("power breakdown: instances.tsv holds no macro or no instance")
    added = sum(float(macro_mw.get(cell, 0.0)) for _, cell, _ in macros)
    classes["SRAM macros (added per instance)"] = [added, 0.0, 0.0, len(macros)]

    total = sum(sum(entry[:3]) for entry in classes.values())
    print("Power by class (mW)")
    print(f"{'class':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for kind in sorted(classes, key=lambda kind: -sum(classes[kind][:3])):
        internal, switching, leakage, count = classes[kind]
        print(f"{kind:44s} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:8.2f} {internal + switching + leakage:8.2f}")
    leakage = sum(entry[2] for entry in classes.values())
    print(f"{'total':44s} {'':7s} {'':9s} {'':9s} {leakage:8.2f} {total:8.2f}")

    print()
    print("SRAMs: accesses and clock edges per 1,000 clk_core cycles on the workload")
    print(f"{'macro':44s} {'cell':16s} {'accesses':>8s} {'writes':>7s} {'clocked':>8s} {'mW':>6s}")
    for name, cell, power in sorted(macros):
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        clock = activity.get(f"{name}.clk")
        if enable is None or clock is None or write is None:
            sys.exit(f"power breakdown: no activity for the pins of {name}")
        accesses = enable[1] * 1000
        clocked = clock[0] / clock_rate * 1000
        power += float(macro_mw.get(cell, 0.0))
        print(f"{name:44s} {cell:16s} {accesses:8.1f} {write[1] * 1000 * (accesses > 0):7.1f} {clocked:8.1f} {power:6.2f}")

    print()
    print("Registers by unit: clock gating, and output changes per 1,000 clock edges")
    units = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, (clock, gated) in sinks.items():
        if not FLOP.match(cells[name]):
            continue
        unit = units[unit_of(name)]
        unit[0] += 1
        unit[1] += gated
        edges = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        output = max((activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("QN", "Q")), default=0.0)
        unit[2] += edges > 0 and output / edges < 0.01
        unit[3] += edges
        unit[4] += output
    print(f"{'unit':28s} {'registers':>9s} {'gated':>7s} {'share':>6s} {'edges/cycle':>11s} {'changes/kedge':>13s} {'still':>6s}")
    for name in sorted(units, key=lambda name: -units[name][0]):
        count, gated, still, edges, output = units[name]
        print(f"{name:28s} {count:9d} {gated:7d} {100.0 * gated / count:5.1f}% {edges / clock_rate / count:11.3f} "
              f"{1000.0 * output / edges if edges else 0.0:13.1f} {still:6d}")
    count = sum(unit[0] for unit in units.values())
    gated = sum(unit[1] for unit in units.values())
    print(f"{'all':28s} {count:9d} {gated:7d} {100.0 * gated / count:5.1f}%")
    print("edges/cycle: clock edges a register sees per clk_core edge; still: registers whose output changes at fewer than 1% of their clock edges")


main()
