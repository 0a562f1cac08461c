#!/usr/bin/env python3
"""Net capacitance of two parasitics files of two layouts, net by net.

spef_net_diff.py SPEF_A SPEF_B [--labels A B] [--net NAME ...] [--partners N] [--top N]

Counts the nets whose total capacitance differs, lists the largest differences, and for each
named net gives its ground and coupling capacitance in both files with its largest coupling
partners. Exits 1 when a file cannot be read or a named net is missing from either file.
"""
import argparse
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}


def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """totals {net: fF}, details {net: (ground fF, {partner: fF})} for the wanted nets"""
    names = {}
    totals = {}
    pins = {}
    coupling_lines = {}
    ground = {}
    unit = None
    net = None
    section = None
    mapping = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                mapping = True
                continue
            if mapping:
                if head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                    names[head] = plain(words[1])
                    continue
                mapping = False
            if head == "*C_UNIT":
                unit = float(words[1]) * UNITS[words[2].upper()] / 1e-15
            elif head == "*D_NET":
                if unit is None:
                    sys.exit(f"spef net diff: {path} has no *C_UNIT before its nets")
                net = names.get(words[1], plain(words[1]))
                totals[net] = float(words[2]) * unit
                section = None
                if net in wanted:
                    ground[net] = 0.0
                    coupling_lines[net] = []
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = section = None
            elif section == "*CONN" and head in ("*P", "*I"):
                pins[node_name(words[1], names)] = net
            elif section == "*CAP" and net in wanted:
                if len(words) == 3:
                    ground[net] += float(words[2]) * unit
                elif len(words) == 4:
                    coupling_lines[net].append((words[2], float(words[3]) * unit))
                else:
                    sys.exit(f"spef net diff: {path}: unread capacitor line: {line.strip()}")
    if not totals:
        sys.exit(f"spef net diff: {path} holds no nets")

    details = {}
    for name in wanted:
        if name not in totals:
            continue
        partners = {}
        for node, value in coupling_lines[name]:
            node = node_name(node, names)
            partner = pins.get(node, node.rsplit(":", 1)[0])
            partners[partner] = partners.get(partner, 0.0) + value
        details[name] = (ground[name], partners)
    return totals, details


def node_name(node, names):
    if ":" in node:
        owner, rest = node.rsplit(":", 1)
        return names.get(owner, plain(owner)) + ":" + rest
    return names.get(node, plain(node))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef_a")
    parser.add_argument("spef_b")
    parser.add_argument("--labels", nargs=2, default=["A", "B"])
    parser.add_argument("--net", nargs="*", default=[])
    parser.add_argument("--partners", type=int, default=8)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    label_a, label_b = args.labels
    wanted = set(args.net)

    totals_a, details_a = read_spef(args.spef_a, wanted)
    totals_b, details_b = read_spef(args.spef_b, wanted)
    common = totals_a.keys() & totals_b.keys()
    delta = {net: totals_b[net] - totals_a[net] for net in common}

    print(f"nets: {len(totals_a)} in {label_a}, {len(totals_b)} in {label_b}, {len(common)} in both, "
          f"{len(totals_a.keys() - common)} only in {label_a}, {len(totals_b.keys() - common)} only in {label_b}")
    for limit in (0.0, 0.001, 0.01, 0.1, 1.0):
        count = sum(1 for value in delta.values() if abs(value) > limit)
        print(f"nets whose total capacitance differs by more than {limit:g} fF: {count}")

    print(f"\nlargest differences ({label_b} - {label_a}, fF)")
    for net in sorted(delta, key=lambda name: -abs(delta[name]))[:args.top]:
        print(f"  {delta[net]:+9.4f}  {totals_a[net]:9.4f} -> {totals_b[net]:9.4f}  {net}")

    missing = 0
    for net in args.net:
        if net not in details_a or net not in details_b:
            print(f"\nnet {net}: missing from {label_a if net not in details_a else label_b}")
            missing += 1
            continue
        ground_a, partners_a = details_a[net]
        ground_b, partners_b = details_b[net]
        print(f"\nnet {net} (fF)")
        print(f"  total     {totals_a[net]:9.4f} {totals_b[net]:9.4f} {delta[net]:+9.4f}")
        print(f"  ground    {ground_a:9.4f} {ground_b:9.4f} {ground_b - ground_a:+9.4f}")
        coupling_a, coupling_b = sum(partners_a.values()), sum(partners_b.values())
        print(f"  coupling  {coupling_a:9.4f} {coupling_b:9.4f} {coupling_b - coupling_a:+9.4f}")
        keys = set(partners_a) | set(partners_b)
        ranked = sorted(keys, key=lambda key: -max(partners_a.get(key, 0.0), partners_b.get(key, 0.0)))
        for partner in ranked[:args.partners]:
            a, b = partners_a.get(partner, 0.0), partners_b.get(partner, 0.0)
            print(f"    {a:9.4f} {b:9.4f} {b - a:+9.4f}  {partner}")
        changed = [key for key in keys if abs(partners_b.get(key, 0.0) - partners_a.get(key, 0.0)) > 1e-4]
        print(f"  partners {len(partners_a)} and {len(partners_b)}, {len(changed)} with a changed value")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
