#!/usr/bin/env python3
"""Cells and area of a flat netlist by module, from the instance names."""
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def main():
    netlist = Path(sys.argv[1])
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    libraries = sys.argv[3:]
    areas = cell_areas(libraries) if libraries else {}
    counts = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    slvt = defaultdict(int)
    for line in netlist.read_text().splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        cell, name = found.groups()
        parts = name.lstrip("\\").split(".")
        module = ".".join(p for p in parts[:-1][:depth]) or "(top)"
        counts[module] += 1
        area[module] += areas.get(cell, 0.0)
        if cell.startswith(("DFF", "SDF")):
            flops[module] += 1
        if cell.endswith("_SL"):
            slvt[module] += 1
    total = sum(counts.values())
    print(f"{'module':40} {'cells':>8} {'flops':>7} {'SLVT':>7} {'area um2':>10}")
    for module in sorted(counts, key=lambda m: -counts[m]):
        print(f"{module:40} {counts[module]:8d} {flops[module]:7d} {slvt[module]:7d} {area[module]:10.1f}")
    print(f"{'total':40} {total:8d} {sum(flops.values()):7d} {sum(slvt.values()):7d} {sum(area.values()):10.1f}")
    print(f"SLVT share {100.0 * sum(slvt.values()) / max(total, 1):.1f}%")


if __name__ == "__main__":
    main()
