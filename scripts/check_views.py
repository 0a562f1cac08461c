#!/usr/bin/env python3
"""Port slacks of the timing models against the flat layout, the abstract's pins and obstructions, or one arc of a
model scaled for the check's broken input."""
import argparse
import math
import os
import re
import sys

TOLERANCE_PS = 5.0


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            name, setup, hold = line.split()
            slacks[name] = (float(setup), float(hold))
    return slacks


def read_netlist_ports(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"\bmodule\s+elr\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"no module elr in {path}")
    names = set()
    for line in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text[header.end():], re.M):
        for name in line.group(5).split(","):
            name = name.strip()
            if line.group(2):
                high, low = int(line.group(3)), int(line.group(4))
                names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                names.add(name)
    return names


def read_pins(path):
    pins = {}
    with open(path) as stream:
        for line in stream:
            kind, *names = line.split()
            pins[kind] = set(names)
    return pins


def compare(args):
    failed = False
    worst = (0.0, "", "")
    netlist = read_netlist_ports(args.netlist) - {"VDD", "VSS"}
    for corner in args.corners:
        flat = read_slacks(f"{args.out}/flat_{corner}.txt")
        top = read_slacks(f"{args.out}/top_{corner}.txt")
        pins = read_pins(f"{args.out}/pins_{corner}.txt")
        buses = {name.split("[")[0] for name in pins["model"] if "[" in name}
        model = pins["model"] - buses
        flat_ports = set(flat) - {"VDD", "VSS"}
        for label, names in (("abstract", pins["lef"]), ("model", model), ("top", set(top))):
            missing = sorted(flat_ports - names)
            extra = sorted(names - flat_ports)
            if missing or extra:
                print(f"  {corner}: {label} lacks {len(missing)} ports of the layout {missing[:4]} "
                      f"and has {len(extra)} others {extra[:4]}")
                failed = True
        if netlist != flat_ports:
            print(f"  {corner}: the netlist's ports differ from the layout's ({len(netlist ^ flat_ports)} names)")
            failed = True

        rows = []
        one_sided = []
        for name in sorted(flat_ports & set(top)):
            if name in ("clk_core", "clk_ctrl"):
                continue
            for index, kind in enumerate(("setup", "hold")):
                flat_slack = flat[name][index]
                top_slack = top[name][index]
                if math.isinf(flat_slack) and math.isinf(top_slack):
                    continue
                if math.isinf(flat_slack) or math.isinf(top_slack):
                    one_sided.append(f"{name} {kind} layout {flat_slack:.1f} model {top_slack:.1f}")
                    continue
                rows.append((abs(top_slack - flat_slack), name, kind, flat_slack, top_slack))
        rows.sort(reverse=True)
        timed = len({row[1] for row in rows})
        over = [row for row in rows if row[0] > TOLERANCE_PS]
        largest = rows[0] if rows else (math.inf, "none", "", 0.0, 0.0)
        print(f"  {corner}: {timed} ports timed, {len(rows)} slacks, largest difference {largest[0]:.2f} ps "
              f"({largest[1]} {largest[2]}: layout {largest[3]:.1f}, model {largest[4]:.1f}), "
              f"{len(over)} over {TOLERANCE_PS:g} ps, {len(one_sided)} timed on one side only")
        for difference, name, kind, flat_slack, top_slack in over[:8]:
            print(f"    {name} {kind}: layout {flat_slack:.1f} ps, model {top_slack:.1f} ps, difference {difference:.1f} ps")
        for line in one_sided[:8]:
            print(f"    timed on one side only: {line}")
        if not rows or over or one_sided:
            failed = True
        if largest[0] > worst[0] or not worst[1]:
            worst = (largest[0], corner, f"{largest[1]} {largest[2]}")

    if args.routed:
        if not os.path.exists(f"{args.out}/route.txt"):
            print("  abstract: the top was not routed")
            return 1
        with open(f"{args.out}/route.txt") as stream:
            nets, unrouted, violations = (int(field) for field in stream.read().split())
        print(f"  abstract: {nets} nets from top ports to its pins, {unrouted} unrouted, {violations} router violations")
        if nets != len(netlist) or unrouted or violations:
            failed = True

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} views: largest slack difference {worst[0]:.2f} ps at {worst[1]} ({worst[2]}), "
          f"tolerance {TOLERANCE_PS:g} ps")
    return 1 if failed else 0


def check_abstract(args):
    """The abstract's pins lie on its outline, no obstruction covers one, and M1 to M8 are obstructed."""
    with open(args.lef) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M)
    if not size:
        print(f"FAIL views abstract: no SIZE in {args.lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    supplies = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", rects):
                box = tuple(float(value) for value in rect)
                if use and use.group(1) in ("POWER", "GROUND"):
                    supplies.setdefault(name, set()).add(layer)
                else:
                    pins.append((name, layer, box))
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in fields[1:5]))

    faults = []
    for name, layer, (x0, y0, x1, y1) in pins:
        if not (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
            faults.append(f"{name} lies inside the outline")
        for (a0, b0, a1, b1) in obstructions.get(layer, []):
            if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                faults.append(f"{name} is covered by an obstruction on {layer}")
                break
    for layer in [f"M{level}" for level in range(1, 9)]:
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
        if area < 0.99 * width * height:
            faults.append(f"{layer} is {100 * area / (width * height):.1f}% obstructed")
    for name in ("VDD", "VSS"):
        if supplies.get(name) != {"M9"}:
            faults.append(f"supply pin {name} on {sorted(supplies.get(name, []))}, not on M9 alone")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} views abstract: {len(pins)} signal pins on the {width} x {height} um outline, "
          f"{len(faults)} faults")
    for fault in faults[:8]:
        print(f"    {fault}")
    return 1 if faults else 0


def scale_arc(args):
    """Scale the delay tables of the late arc from a clock to one output pin."""
    with open(args.model) as stream:
        text = stream.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"no pin {args.pin} in {args.model}")
    position = start
    while True:
        group = text.find("timing()", position)
        end = find_group_end(text, group)
        body = text[group:end]
        if group < 0 or text.rfind("pin(", 0, group) != start:
            raise SystemExit(f"no late arc from {args.clock} at {args.pin}")
        if f'related_pin : "{args.clock}"' in body and "sdf_cond" not in body and "rising_edge" in body:
            break
        position = end

    def scale_table(match):
        values = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                        lambda number: f"{float(number.group()) * args.factor:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)

    scaled = re.sub(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^)]*)(\))", scale_table, body)
    with open(args.output, "w") as stream:
        stream.write(text[:group] + scaled + text[end:])
    print(f"scaled the {args.clock} to {args.pin} delay tables by {args.factor} into {args.output}")
    return 0


def find_group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces in the model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("out")
    compare_parser.add_argument("netlist")
    compare_parser.add_argument("corners", nargs="+")
    compare_parser.add_argument("--routed", action="store_true", help="the top's routing must be clean")
    abstract_parser = commands.add_parser("abstract")
    abstract_parser.add_argument("lef")
    scale_parser = commands.add_parser("scale")
    scale_parser.add_argument("model")
    scale_parser.add_argument("output")
    scale_parser.add_argument("--pin", required=True)
    scale_parser.add_argument("--clock", required=True)
    scale_parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    return {"compare": compare, "abstract": check_abstract, "scale": scale_arc}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
