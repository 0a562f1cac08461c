#!/usr/bin/env python3
"""Compares two GDS files of one block, mask by mask.

mask_compare.py BEFORE.gds AFTER.gds [--threads N] [--tile UM]
For every layer and datatype of either file: the flat shape count in each and the XOR of the flattened
top cells, computed in tiles. Exits 1 where a layer below the first metal differs in any way.
"""
import argparse
import os
import re
import sys
import time

import klayout.db as db

from base_fingerprint import layer_names, metal_layer_numbers, platform_dir


def layer_titles(platform):
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as properties:
        text = properties.read()
    return {(int(layer), int(datatype)): title.strip()
            for layer, datatype, title in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", text)}


def flat_count(cell, index):
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def layer_index(layout, key):
    found = layout.find_layer(db.LayerInfo(*key))
    if found is None:
        return layout.layer(db.LayerInfo(*key))
    return found


def xor(before, after, key, threads, tile_um):
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("before", before, before.top_cell().cell_index(), layer_index(before, key))
    processor.input("after", after, after.top_cell().cell_index(), layer_index(after, key))
    processor.output("difference", difference)
    processor.dbu = before.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(difference, before ^ after)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    difference.merge()
    return difference.count(), difference.area() * before.dbu * before.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    args = parser.parse_args()
    start = time.time()

    platform = platform_dir()
    metals = metal_layer_numbers(platform)
    titles = layer_names(platform)
    titles.update(layer_titles(platform))

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"mask compare: database units differ, {before.dbu} and {after.dbu}")
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    rows = []
    failed = []
    changed = []
    for key in keys:
        count_before = flat_count(before.top_cell(), layer_index(before, key))
        count_after = flat_count(after.top_cell(), layer_index(after, key))
        xor_count, xor_area = xor(before, after, key, args.threads, args.tile)
        base = key[0] not in metals
        same = xor_count == 0 and count_before == count_after
        name = f"{key[0]}/{key[1]}"
        rows.append((name, titles.get(key, ""), "base" if base else "metal", count_before, count_after,
                     xor_count, xor_area, "same" if same else "differs"))
        if not same:
            (failed if base else changed).append(name)

    print(f"{'layer':<8} {'name':<18} {'kind':<6} {'before':>10} {'after':>10} {'xor':>8} {'xor um2':>12}  result")
    for name, title, kind, count_before, count_after, xor_count, xor_area, result in rows:
        print(f"{name:<8} {title:<18} {kind:<6} {count_before:>10} {count_after:>10} {xor_count:>8} {xor_area:>12.4f}  {result}")
    seconds = time.time() - start
    metal_list = " ".join(changed) if changed else "none"
    if failed:
        print(f"FAIL masks: base layers differ: {' '.join(failed)}; metal layers changed: {metal_list}; {seconds:.0f} s")
        return 1
    base_count = sum(1 for row in rows if row[2] == "base")
    print(f"PASS masks: {base_count} base layers identical; metal layers changed: {metal_list}; {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
