"""Cells and area that each stage adds to the synthesized netlist, by kind.

python3 scripts/repair_growth.py BUILD

Reads BUILD/synth.v and the DEFs of placement, clock trees, routing and the
timing ECO, and the cells' sizes from the LEFs that flow/config.mk names.
"""
import collections
import os
import re
import sys

STAGES = [("place", "placement"), ("cts", "clock trees"), ("final", "routing"), ("eco", "timing ECO")]


def sizes():
    found = {}
    for path in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                found[master] = float(words[1]) * float(words[3])
    return found


def synthesized(path):
    cells = {}
    for master, name in re.findall(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|\w\S*)\s*\($", open(path).read(), re.M):
        if master not in ("module", "input", "output", "wire"):
            cells[name.lstrip("\\")] = master
    return cells


def placed(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            cells[words[1].replace("\\", "")] = words[2]
    return cells


def kind(name, master):
    base = name.split(".")[-1]
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_"):
        return "spare cells"
    if base.startswith(("clkbuf", "clkload", "clk_ctrl_delay", "sram_clock", "cts")):
        return "clock buffers"
    if base.startswith(("input", "output", "port_buffer")):
        return "port buffers"
    if base.startswith("hold"):
        return "hold buffers"
    return "setup and electrical buffering"


def main():
    build = sys.argv[1]
    area = sizes()
    before = {name: master for name, master in synthesized(os.path.join(build, "synth.v")).items()}
    start_cells = len(before)
    start_area = sum(area.get(master, 0.0) for master in before.values() if not master.startswith("fakeram"))
    print(f"synthesized: {start_cells} cells, {start_area:.0f} um2 of standard cells")
    total = collections.Counter()
    for stage, label in STAGES:
        path = os.path.join(build, f"{stage}.def")
        if not os.path.exists(path):
            sys.exit(f"repair_growth: {path} is missing")
        after = {name: master for name, master in placed(path).items() if not master.startswith("FILLER")}
        added = collections.Counter()
        added_area = collections.Counter()
        for name, master in after.items():
            if name not in before:
                key = kind(name, master)
                added[key] += 1
                added_area[key] += area[master]
        removed = [name for name in before if name not in after]
        removed_area = sum(area.get(before[name], 0.0) for name in removed)
        resized = [name for name in before if name in after and before[name] != after[name]]
        resized_area = sum(area[after[name]] - area.get(before[name], 0.0) for name in resized)
        print(f"{label}:")
        for key in sorted(added):
            print(f"  {key:32s} +{added[key]:6d} cells  {added_area[key]:+9.1f} um2")
            total[key, "cells"] += added[key]
            total[key, "area"] += added_area[key]
        print(f"  {'resized (scan flops included)':32s} {len(resized):7d} cells  {resized_area:+9.1f} um2")
        print(f"  {'removed':32s} -{len(removed):6d} cells  {-removed_area:+9.1f} um2")
        total["resized", "area"] += resized_area
        total["removed", "cells"] -= len(removed)
        total["removed", "area"] -= removed_area
        before = after
    end_area = sum(area.get(master, 0.0) for master in before.values() if not master.startswith("fakeram"))
    grown = end_area - total["spare cells", "area"]
    print(f"after the timing ECO: {len(before)} cells, {end_area:.0f} um2 of standard cells, "
          f"{100.0 * (grown - start_area) / start_area:+.1f}% over synthesis without the spare cells")


main()
