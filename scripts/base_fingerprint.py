#!/usr/bin/env python3
"""Fingerprint of the base layers of a layout: what a metal-only change must leave alone.

base_fingerprint.py write OUT DEF GDS [--layout TEXT]
base_fingerprint.py check COMMITTED DEF GDS

From the DEF: the die, the core (the box of the rows), the rows, and every component's master, place
and orientation, fill, taps and spares included. The sorted list of components is hashed whole, by name
group and by 16 regions of the die, and counted by master, so that a difference says where it lies.
From the GDS: the flat shape count of every layer and datatype below the first metal, that is every
layer number that the kit's layer map gives to none of M1 to M9 and V1 to V9.
"""
import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

REGIONS = 4


def platform_dir():
    return os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))


def layer_names(platform):
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
        text = technology.read()
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", text)}


def metal_layer_numbers(platform):
    numbers = {layer for (layer, _), name in layer_names(platform).items()
               if re.fullmatch(r"[MV][1-9]", name.split(".")[0])}
    if len(numbers) != 18:
        sys.exit(f"found {len(numbers)} metal and via layers in the layer map, not 18")
    return numbers


def statements(stream):
    # a section's END line has no semicolon
    words = []
    for line in stream:
        if not words and line.startswith("END"):
            yield line.split()
            continue
        for word in line.split():
            words.append(word)
            if word == ";":
                yield words
                words = []


def read_def(path):
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as stream:
        for words in statements(stream):
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                if words[0] != "-":
                    continue
                name, master = words[1], words[2]
                place = "UNPLACED"
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                        place = f"{words[index + 2]} {words[index + 3]} {words[index + 5]}"
                components.append((name, master, place))
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                rows.append((site, x, y, orient, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
    return die, rows, components


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:16]


def group_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    prefix = re.match(r"[A-Za-z]*", name).group(0)
    return prefix or "unnamed"


def def_fingerprint(path):
    die, rows, components = read_def(path)
    lines = [f"die {die[0]} {die[1]} {die[2]} {die[3]}"]

    # the core is the box of the rows; a row's last site is as high as the row pitch
    heights = sorted({row[2] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[4] * row[6] for row in rows), max(row[2] for row in rows) + pitch)
    lines.append(f"core {core[0]} {core[1]} {core[2]} {core[3]}")
    lines.append(f"rows {len(rows)} {digest(' '.join(map(str, row)) for row in sorted(rows))}")

    entries = sorted((master, place) for _, master, place in components)
    lines.append(f"instances {len(entries)} {digest(f'{master} {place}' for master, place in entries)}")

    groups = collections.defaultdict(list)
    regions = collections.defaultdict(list)
    masters = collections.Counter()
    width = (die[2] - die[0]) / REGIONS
    height = (die[3] - die[1]) / REGIONS
    for name, master, place in components:
        entry = f"{master} {place}"
        groups[group_of(name)].append(entry)
        masters[master] += 1
        if place == "UNPLACED":
            region = "unplaced"
        else:
            x, y = (int(word) for word in place.split()[:2])
            column = min(REGIONS - 1, max(0, int((x - die[0]) // width)))
            row = min(REGIONS - 1, max(0, int((y - die[1]) // height)))
            region = f"r{row}c{column}"
        regions[region].append(entry)
    for group in sorted(groups):
        lines.append(f"group {group} {len(groups[group])} {digest(sorted(groups[group]))}")
    for region in sorted(regions):
        lines.append(f"region {region} {len(regions[region])} {digest(sorted(regions[region]))}")
    for master in sorted(masters):
        lines.append(f"master {master} {masters[master]}")
    return lines


def gds_fingerprint(path, metals):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in metals:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        key = (info.layer, info.datatype)
        counts[key] = counts.get(key, 0) + count
    return [f"gds {layer}/{datatype} {counts[(layer, datatype)]}" for layer, datatype in sorted(counts)]


def fingerprint(def_path, gds_path):
    metals = metal_layer_numbers(platform_dir())
    return def_fingerprint(def_path) + gds_fingerprint(gds_path, metals)


def keyed(lines):
    table = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        size = 1 if words[0] in ("die", "core", "rows", "instances") else 2
        table[" ".join(words[:size])] = " ".join(words[size:])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("fingerprint")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--layout", help="the layout named in the comment line of a written fingerprint")
    args = parser.parse_args()

    start = time.time()
    lines = fingerprint(args.def_path, args.gds_path)
    seconds = time.time() - start

    if args.mode == "write":
        source = args.layout or f"{args.def_path} and {args.gds_path}"
        with open(args.fingerprint, "w") as out:
            out.write(f"# scripts/base_fingerprint.py from {source}\n")
            out.write("\n".join(lines) + "\n")
        print(f"base fingerprint: wrote {args.fingerprint}, {len(lines)} lines, {seconds:.0f} s")
        return 0

    with open(args.fingerprint) as committed_file:
        committed = keyed(committed_file.read().splitlines())
    current = keyed(lines)
    differences = 0
    for key in sorted(set(committed) | set(current)):
        if committed.get(key) != current.get(key):
            differences += 1
            print(f"differs: {key}: committed {committed.get(key, 'absent')}, layout {current.get(key, 'absent')}")
    if differences:
        print(f"FAIL base fingerprint: {differences} of {len(committed)} lines differ from {args.fingerprint}, {seconds:.0f} s")
        return 1
    print(f"PASS base fingerprint: {len(committed)} lines equal to {args.fingerprint}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
