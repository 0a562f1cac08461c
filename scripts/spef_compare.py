#!/usr/bin/env python3
"""Total capacitance and resistance of every net in two SPEF files of one layout, by kind of net.

spef_compare.py NETS SPEF_A SPEF_B [--labels A B] [--csv FILE] [--def DEF]
NETS is the net list that scripts/correlation_timing.tcl writes (length, driver, clock, SRAM pins).
With the layout's DEF, nets are also grouped by the layer that holds most of their length, and each
file's capacitance per micron of every layer and resistance of every via layer are fitted over all nets.
"""
import argparse
import re
import statistics
import sys

import numpy

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
LONG_UM = 50.0
SHORT_UM = 10.0


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """{net: (total fF, ground fF, coupling fF, resistance ohm)}"""
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    ground = coupling = resistance = 0.0
    total = 0.0
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            if line[0] == "*":
                fields = line.split()
                key = fields[0]
                if key == "*D_NET":
                    net = plain(names.get(fields[1], fields[1]))
                    total = float(fields[2]) * c_unit
                    ground = coupling = resistance = 0.0
                    section = None
                elif key in ("*CAP", "*RES", "*CONN", "*NAME_MAP", "*PORTS"):
                    section = key
                elif key == "*END":
                    if net is not None:
                        nets[net] = (total, ground, coupling, resistance)
                    net = None
                    section = None
                elif key == "*C_UNIT":
                    c_unit = float(fields[1]) * UNITS[fields[2].upper()] / 1e-15
                elif key == "*R_UNIT":
                    r_unit = float(fields[1]) * UNITS[fields[2].upper()]
                elif section == "*NAME_MAP":
                    if len(fields) != 2:
                        raise SystemExit(f"{path}: name map line not understood: {line.strip()}")
                    names[key] = fields[1]
                elif section in ("*CONN", "*PORTS") or net is None:
                    continue
                else:
                    raise SystemExit(f"{path}: line not understood: {line.strip()}")
                continue
            if section == "*CAP":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2]) * c_unit
                elif len(fields) == 4:
                    coupling += float(fields[3]) * c_unit
                else:
                    raise SystemExit(f"{path}: capacitance line not understood: {line.strip()}")
            elif section == "*RES":
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}: resistance line not understood: {line.strip()}")
                resistance += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        raise SystemExit(f"{path}: no units")
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def read_routes(path):
    """{net: {layer or cut layer: microns of wire, or vias counted as 1 / cuts}} from the NETS of a DEF"""
    routes = {}
    units = None
    net = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not in_nets:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = plain(text.split()[1])
                routes[net] = {}
                text = text[2:]
            for part in re.split(r"\+ ROUTED |\+ FIXED |NEW ", text)[1:]:
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                layer = tokens[0]
                points = []
                at = 1
                while at < len(tokens):
                    if tokens[at] == "(":
                        close = tokens.index(")", at)
                        coordinates = tokens[at + 1:close]
                        x = points[-1][0] if coordinates[0] == "*" and points else float(coordinates[0])
                        y = points[-1][1] if coordinates[1] == "*" and points else float(coordinates[1])
                        points.append((x, y))
                        at = close + 1
                    elif tokens[at] in ("RECT", ";", "+"):
                        break
                    else:
                        via = re.match(r"VIA(\d)(\d)(?:_(\d+)_(\d+))?", tokens[at], re.I)
                        if via:
                            cuts = int(via.group(3) or 1) * int(via.group(4) or 1)
                            key = f"V{via.group(1)}"
                            routes[net][key] = routes[net].get(key, 0.0) + 1.0 / cuts
                        at += 1
                length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
                if length:
                    routes[net][layer] = routes[net].get(layer, 0.0) + length
    if not routes:
        raise SystemExit(f"{path}: no routed nets")
    return routes


def layer_tables(routes, first, second, kinds, labels):
    common = [name for name in routes if name in first and name in second and name in kinds]
    layers = sorted({key for name in common for key in routes[name] if key.startswith("M")})
    cuts = sorted({key for name in common for key in routes[name] if key.startswith("V")})

    print("nets by the layer that holds 80% or more of their length (nets of 10 um or more, no clock nets):")
    print(f"{'layer':6} {'nets':>7} {'length um':>10} {'C b/a':>7} {'C med':>7} {'R b/a':>7} {'R med':>7}")
    for layer in layers:
        chosen = [name for name in common if kinds[name][1] >= 10 and "clock" not in kinds[name][0]
                  and routes[name].get(layer, 0.0) >= 0.8 * sum(v for k, v in routes[name].items() if k.startswith("M"))]
        if not chosen:
            continue
        c_ratio = sum(second[n][0] for n in chosen) / sum(first[n][0] for n in chosen)
        r_ratio = sum(second[n][3] for n in chosen) / sum(first[n][3] for n in chosen)
        c_median = statistics.median(second[n][0] / first[n][0] for n in chosen if first[n][0] > 0)
        r_median = statistics.median(second[n][3] / first[n][3] for n in chosen if first[n][3] > 0)
        length = sum(routes[n][layer] for n in chosen)
        print(f"{layer:6} {len(chosen):7d} {length:10.0f} {c_ratio:7.4f} {c_median:7.4f} {r_ratio:7.4f} {r_median:7.4f}")

    # least squares over every net: C = sum of c(layer) * length + c0, R = sum of r(layer) * length + r(cut) * vias
    columns = layers + cuts
    matrix = numpy.array([[routes[name].get(key, 0.0) for key in columns] for name in common])
    print("fitted over every common net, capacitance per micron of each layer, resistance per micron and per via:")
    with_count = numpy.hstack([matrix[:, :len(layers)], numpy.ones((len(common), 1))])
    fits = {}
    for label, data in zip(labels, (first, second)):
        capacitance = numpy.array([data[name][0] for name in common])
        resistance = numpy.array([data[name][3] for name in common])
        fits[label] = (numpy.linalg.lstsq(with_count, capacitance, rcond=None)[0],
                       numpy.linalg.lstsq(matrix, resistance, rcond=None)[0])
    a, b = labels
    print(f"{'':8} {'fF/um ' + a:>12} {'fF/um ' + b:>12} {'b/a':>7} {'ohm ' + a:>12} {'ohm ' + b:>12}")
    for at, key in enumerate(columns):
        if at < len(layers):
            c_a, c_b = fits[a][0][at], fits[b][0][at]
            print(f"{key:8} {c_a:12.4f} {c_b:12.4f} {c_b / c_a if c_a else float('nan'):7.3f} "
                  f"{fits[a][1][at]:12.2f} {fits[b][1][at]:12.2f}  per um")
        else:
            print(f"{key:8} {'':12} {'':12} {'':7} {fits[a][1][at]:12.2f} {fits[b][1][at]:12.2f}  per via")
    print(f"{'per net':8} {fits[a][0][-1]:12.4f} {fits[b][0][-1]:12.4f}")


def read_kinds(path):
    kinds = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:2] != ["net", "length_um"]:
            raise SystemExit(f"{path}: not a net list of correlation_timing.tcl")
        for line in stream:
            name, length, pins, driver, clock, srams = line.split()
            length = float(length)
            if clock == "1":
                kind = "SRAM clock" if "clk" in srams.split(",") else "clock tree"
            elif srams != "-":
                kind = "SRAM pins"
            elif length >= LONG_UM:
                kind = f"long signal (>= {LONG_UM:g} um)"
            elif length >= SHORT_UM:
                kind = f"signal {SHORT_UM:g} to {LONG_UM:g} um"
            else:
                kind = f"short local (< {SHORT_UM:g} um)"
            kinds[plain(name)] = (kind, length)
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--labels", nargs=2, default=["A", "B"])
    parser.add_argument("--csv")
    parser.add_argument("--def", dest="layout")
    args = parser.parse_args()

    kinds = read_kinds(args.nets)
    first = read_spef(args.first)
    second = read_spef(args.second)
    label_a, label_b = args.labels

    only_first = set(first) - set(second)
    only_second = set(second) - set(first)
    unknown = (set(first) & set(second)) - set(kinds)
    print(f"nets: {len(first)} in {label_a}, {len(second)} in {label_b}, "
          f"{len(only_first)} only in {label_a}, {len(only_second)} only in {label_b}, {len(unknown)} not in the net list")
    for name in sorted(only_first)[:5]:
        print(f"  only in {label_a}: {name}")
    for name in sorted(only_second)[:5]:
        print(f"  only in {label_b}: {name}")

    groups = {}
    rows = []
    for name in sorted(set(first) & set(second) & set(kinds)):
        kind, length = kinds[name]
        a, b = first[name], second[name]
        groups.setdefault(kind, []).append((a, b, length))
        rows.append((name, kind, length, *a, *b))

    order = ["clock tree", "SRAM clock", "SRAM pins", f"long signal (>= {LONG_UM:g} um)",
             f"signal {SHORT_UM:g} to {LONG_UM:g} um", f"short local (< {SHORT_UM:g} um)"]
    print(f"{'kind':28} {'nets':>7} {'length um':>10} "
          f"{'C ' + label_a + ' fF':>12} {'C ' + label_b + ' fF':>12} {'C b/a':>7} {'C med':>7} "
          f"{'Cg b/a':>7} {'Cc b/a':>7} "
          f"{'R ' + label_a + ' ohm':>13} {'R ' + label_b + ' ohm':>13} {'R b/a':>7} {'R med':>7}")
    for kind in order + sorted(set(groups) - set(order)):
        entries = groups.get(kind)
        if not entries:
            continue
        sums = [sum(entry[side][field] for entry in entries) for side in (0, 1) for field in range(4)]
        length = sum(entry[2] for entry in entries)
        c_ratios = [b[0] / a[0] for a, b, _ in entries if a[0] > 0]
        r_ratios = [b[3] / a[3] for a, b, _ in entries if a[3] > 0]

        def ratio(numerator, denominator):
            return numerator / denominator if denominator else float("nan")

        print(f"{kind:28} {len(entries):7d} {length:10.0f} {sums[0]:12.1f} {sums[4]:12.1f} "
              f"{ratio(sums[4], sums[0]):7.4f} {statistics.median(c_ratios) if c_ratios else float('nan'):7.4f} "
              f"{ratio(sums[5], sums[1]):7.4f} {ratio(sums[6], sums[2]):7.4f} "
              f"{sums[3]:13.0f} {sums[7]:13.0f} {ratio(sums[7], sums[3]):7.4f} "
              f"{statistics.median(r_ratios) if r_ratios else float('nan'):7.4f}")

    if args.layout:
        layer_tables(read_routes(args.layout), first, second, kinds, args.labels)

    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write(f"net,kind,length_um,c_{label_a}_ff,cg_{label_a}_ff,cc_{label_a}_ff,r_{label_a}_ohm,"
                         f"c_{label_b}_ff,cg_{label_b}_ff,cc_{label_b}_ff,r_{label_b}_ohm\n")
            for row in rows:
                stream.write(",".join([row[0], row[1], f"{row[2]:.3f}"] + [f"{value:.5g}" for value in row[3:]]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
