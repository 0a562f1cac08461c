"""Holds a placed layout and the flow's settings to the floorplan and scan targets.

Run inside the layout tool's Python: openroad -python scripts/check_layout.py LAYOUT.def SYNTH.v
After a metal-only change, --base BASE.def holds the cells to the base layout and lets spares be used.
"""
import argparse
import collections
import fnmatch
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

# targets of the specification
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
DIE = (0.0, 0.0, 289.926, 209.250)
CORE = (3.024, 3.240, 286.902, 206.010)
PIN_PLACEMENT = "flow/pin_placement.tcl"
HALO = 2.0
MIN_ROW_WIDTH = 14.0
CHAINS = 16
CHAIN_SPREAD = 0.10
SLVT_SHARE = 32.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
PIN_PLAN = [
    ("m_axi_", "top", "M5"),
    ("desc_", "left", "M4"),
    ("resid_", "left", "M4"),
    ("rec_", "right", "M4"),
    ("", "bottom", "M5"),
]
MACRO_ORIENTATIONS = {"R0", "MY"}
# orientation by group: pins of the desc and resid SRAMs face east, those of the park west
GROUP_ORIENTATIONS = [("desc_queue", {"MY"}), ("resid_buf", {"MY"}), ("bipred_park", {"R0"}), ("tag", {"R0"})]
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_r(\d+)c(\d+)_")
SPARE_SHARE = (1.0, 2.0)
SPARE_REACH = 30.0

results = []


def record(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def load(def_path):
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    return tech, design, design.getBlock()


def synthesized_area(db, netlist):
    text = open(netlist).read()
    area = 0.0
    for cell in re.findall(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($", text, re.M):
        master = db.findMaster(cell)
        if master:
            area += master.getWidth() * master.getHeight() / 1e6
    return area


def check_settings():
    settings = {
        "MACRO_HALO": (float, HALO),
        "MIN_ROW_WIDTH": (float, MIN_ROW_WIDTH),
        "SCAN_CHAINS": (int, CHAINS),
        "MAX_ROUTING_LAYER": (str, TOP_SIGNAL_LAYER),
    }
    for key, (kind, target) in settings.items():
        value = os.environ.get(key)
        record(value is not None and kind(value) == target, f"setting {key}", f"{value}, target {target}")
    for key in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL", "MIN_ROUTING_LAYER"):
        value = os.environ.get(key, "")
        record(value.startswith("M") and int(value[1:]) <= int(TOP_SIGNAL_LAYER[1:]), f"setting {key}", f"{value}, at most {TOP_SIGNAL_LAYER}")


def check_core(block, db, netlist):
    die = block.getDieArea()
    core = block.getCoreArea()
    for name, box, frozen in (("die", die, DIE), ("core", core, CORE)):
        found = tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        same = all(abs(a - b) < 0.0005 for a, b in zip(found, frozen))
        record(same, f"frozen {name} outline", f"{' '.join(f'{v:.3f}' for v in found)}, frozen {' '.join(f'{v:.3f}' for v in frozen)}")
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    record(abs(width / height - ASPECT) < 0.01, "core aspect", f"{width:.2f} x {height:.2f} um, {width / height:.3f}")
    used = synthesized_area(db, netlist)
    utilization = 100.0 * used / (width * height)
    tall = max(microns(block, i.getMaster().getHeight()) for i in block.getInsts() if i.isBlock())
    stacked = height <= 2 * tall + 2 * HALO + 16.0 + 0.3
    good = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE or (stacked and utilization < UTILIZATION)
    note = ", core raised to stack the SRAM columns" if stacked else ""
    record(good, "starting utilization", f"{utilization:.1f}% of the core from the synthesized netlist{note}")


def check_macros(block, tech):
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        orientation = inst.getOrient()
        allowed = set(MACRO_ORIENTATIONS)
        for key, group in GROUP_ORIENTATIONS:
            if key in name:
                allowed = group
        record(orientation in allowed, f"macro orientation {name}", f"{orientation}, allowed {sorted(allowed)}")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        record(on_grid and inside and placed, f"macro legal {name}",
               f"at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}), {inst.getPlacementStatus()}")
    # halos of neighbours may touch, within one site of rounding
    site = microns(block, block.getRows()[0].getSite().getWidth())
    clashes = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap_x = microns(block, max(b.xMin() - a.xMax(), a.xMin() - b.xMax()))
            gap_y = microns(block, max(b.yMin() - a.yMax(), a.yMin() - b.yMax()))
            if max(gap_x, gap_y) < 2 * HALO - site:
                clashes.append(f"{first.getName()} and {second.getName()}")
    record(not clashes, "macro spacing", f"halos of {len(macros)} macros apart" if not clashes else "; ".join(clashes[:5]))


def check_keepouts(block):
    halo = int(HALO * block.getDbUnitsPerMicron())
    boxes = []
    for inst in block.getInsts():
        if inst.isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    record(not intruders, "macro keep-outs", f"{len(intruders)} cells inside a halo" + (f", first {intruders[0]}" if intruders else ""))
    narrow = [row.getName() for row in block.getRows() if microns(block, row.getBBox().dx()) < MIN_ROW_WIDTH]
    record(not narrow, "row widths", f"{len(narrow)} rows under {MIN_ROW_WIDTH} um" + (f", first {narrow[0]}" if narrow else ""))


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    supply = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            supply.append((name, layers))
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        distances = {
            "left": box.xMin() - die.xMin(),
            "right": die.xMax() - box.xMax(),
            "bottom": box.yMin() - die.yMin(),
            "top": die.yMax() - box.yMax(),
        }
        side = min(distances, key=distances.get)
        for prefix, want_side, want_layer in PIN_PLAN:
            if name.startswith(prefix):
                if side != want_side or layer != want_layer:
                    wrong.append(f"{name} on {side} {layer}")
                break
    record(not wrong, "pin sides and layers", f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    frozen = {}
    for name, layer, x, y in re.findall(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}", open(PIN_PLACEMENT).read()):
        frozen[name] = (layer, float(x), float(y))
    moved = []
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        name = bterm.getName()
        box = bterm.getBPins()[0].getBoxes()[0]
        found = (box.getTechLayer().getName(), microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2))
        want = frozen.get(name)
        if want is None or found[0] != want[0] or abs(found[1] - want[1]) > 0.0005 or abs(found[2] - want[2]) > 0.0005:
            moved.append(f"{name} at {found[0]} ({found[1]:.3f}, {found[2]:.3f}), frozen {want}")
    extra = len(frozen) - len(signals)
    record(not moved and extra == 0 and bool(frozen), "frozen pin placement",
           f"{len(signals)} pins as {PIN_PLACEMENT}" if not moved and extra == 0 else f"{len(moved)} moved, {extra} frozen pins missing" + (f", first {moved[0]}" if moved else ""))
    bad_supply = [f"{name} on {sorted(layers)}" for name, layers in supply if layers != {SUPPLY_PIN_LAYER}]
    record(len(supply) == 2 and not bad_supply, "supply pins", f"{[n for n, _ in supply]} on {SUPPLY_PIN_LAYER}" if not bad_supply else "; ".join(bad_supply))


def check_supplies(design, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or not net.isSpecial() or net.getSigType() != kind:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    record(not loose, "supply pins of cells", f"{len(loose)} not on a supply net" + (f", first {loose[0]}" if loose else ""))
    for net in ("VDD", "VSS"):
        failed = design.evalTclString(f"catch {{check_power_grid -net {net}}} message; set message")
        record(failed.strip() == "1", f"grid {net}", "every shape connected" if failed.strip() == "1" else f"not connected ({failed.strip()})")


def sinks_through_buffers(net, seen=None):
    """Input pins and ports that a net reaches, through buffers and inverters."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found.extend(sinks_through_buffers(out.getNet(), seen))
        else:
            found.append(iterm)
    return found


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        source = inst.findITerm(pin)
        if source is None:
            return ""
        net = source.getNet()
    return ""


def sdc_ctrl_chains(path):
    found = re.search(r"set ctrl_chains \{([0-9 ]*)\}", open(path).read())
    return {int(value) for value in found.group(1).split()} if found else set()


def trace_chains(block):
    """Flops of each chain from its scan input on, with their clock ports, the chain's end and its faults."""
    chains = []
    visited = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in else None
        members = []
        clocks = set()
        end = None
        problems = []
        while net is not None:
            sinks = sinks_through_buffers(net)
            ports = [s for s in sinks if isinstance(s, odb.dbBTerm)]
            inputs = [s for s in sinks if not isinstance(s, odb.dbBTerm) and s.getMTerm().getName() == "SI"]
            names = [port.getName() for port in ports]
            if f"scan_out[{index}]" in names:
                end = f"scan_out[{index}]"
            elif names:
                end = names[0]
            if len(inputs) != 1:
                if len(inputs) > 1:
                    problems.append(f"chain {index} forks after {len(members)} flops")
                break
            flop = inputs[0].getInst()
            if flop.getName() in visited:
                problems.append(f"chain {index} meets {flop.getName()} again")
                break
            visited.add(flop.getName())
            clocks.add(clock_port(flop.findITerm("CLK")))
            members.append(flop.getName())
            net = flop.findITerm("QN").getNet()
        chains.append((members, clocks, end, problems))
    return chains, visited


def check_chains(block, sdc, base=None, added_flops=0):
    """Chain rules; returns the chain of each chained flop and the chains without a fault."""
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and not SPARE.match(inst.getName())]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    record(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} plain flops" + (f", first {plain[0]}" if plain else ""))
    ctrl = sdc_ctrl_chains(sdc)
    chains, visited = trace_chains(block)
    lengths = {}
    problems = []
    whole = set()
    for index, (members, clocks, end, walk) in enumerate(chains):
        problems.extend(walk)
        lengths[index] = len(members)
        want_clock = "clk_ctrl" if index in ctrl else "clk_core"
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if clocks != {want_clock}:
            problems.append(f"chain {index} clocked by {sorted(clocks)}, its ports are timed on {want_clock}")
        if not walk and end == f"scan_out[{index}]" and clocks == {want_clock}:
            whole.add(index)
    record(not problems, "chains", f"{CHAINS} chains from scan_in to scan_out, one clock each" if not problems else "; ".join(problems[:5]))
    if base is None:
        missing = len(flops) - len(visited)
        record(missing == 0, "chain coverage", f"{len(visited)} of {len(flops)} scan flops in chains")
    else:
        chained = sum(1 for inst in flops if inst.getName() in visited)
        record(chained == len(flops), "chain coverage", f"{chained} of {len(flops)} scan flops in chains, spares aside")
    shortest, longest = min(lengths.values()), max(lengths.values())
    record(shortest > 0 and longest <= shortest * (1 + CHAIN_SPREAD), "chain lengths",
           f"{shortest} to {longest} flops ({100.0 * (longest - shortest) / max(shortest, 1):.1f}% apart)")

    # a metal-only change adds exactly its own flops to the chains
    if base is not None:
        _, base_visited = trace_chains(base)
        want = len(base_visited) + added_flops
        record(len(visited) == want, "chained flops",
               f"{len(visited)} flops in {CHAINS} chains, {len(base_visited)} in the base layout and {added_flops} added, so {want} wanted")
    position = {name: (index, members) for index, (members, _, _, _) in enumerate(chains) for name in members}
    return position, whole


def regions_with_room(block, columns, rows, width):
    """Regions whose rows are SPARE_ROOM times as long as a group's cells, as the flow places them."""
    core = block.getCoreArea()
    height = block.getRows()[0].getSite().getHeight()
    need = float(os.environ["SPARE_ROOM"]) * width
    room = set()
    for r in range(rows):
        for c in range(columns):
            x0 = core.xMin() + core.dx() * c // columns
            x1 = core.xMin() + core.dx() * (c + 1) // columns
            y0 = core.yMin() + core.dy() * r // rows
            y1 = core.yMin() + core.dy() * (r + 1) // rows
            length = 0
            for row in block.getRows():
                box = row.getBBox()
                if box.yMin() >= y0 and box.yMin() + height <= y1:
                    length += max(0, min(box.xMax(), x1) - max(box.xMin(), x0))
            if length >= need:
                room.add((r, c))
    return room


def spare_reach(block, groups):
    """Distance from each standard cell to the centre of the nearest spare group, x and y added."""
    units = block.getDbUnitsPerMicron()
    centres = []
    for members in groups.values():
        boxes = [inst.getBBox() for inst in members]
        centres.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))
    cells = [inst for inst in block.getInsts() if not inst.isBlock() and not SPARE.match(inst.getName())
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    if not centres or not cells:
        return cells, numpy.full(len(cells), numpy.inf)
    points = numpy.array([((b.xMin() + b.xMax()) / 2, (b.yMin() + b.yMax()) / 2) for b in (inst.getBBox() for inst in cells)])
    nearest = numpy.full(len(cells), numpy.inf)
    for x, y in centres:
        nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    return cells, nearest / units


def spare_in_use(inst, low):
    """A spare is in use once an output drives a net or an input is on another net than its tie-low."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if iterm.isOutputSignal() or net.getName() != low.getName():
            return True
    return False


def check_used_spares(used, eco):
    """Spares that a metal-only change connected: every input on a signal, every output loaded, flops chained."""
    faults = []
    kept_low = 0
    print(f"used spares: {len(used)}")
    for inst, low in sorted(used, key=lambda item: item[0].getName()):
        name = inst.getName()
        pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{name}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            pins.append(f"{iterm.getMTerm().getName()} {net.getName() if net else '(open)'}")
            if net is None:
                faults.append(f"{pin} open")
            elif iterm.isInputSignal() and net.getName() == low.getName():
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in eco["tied"]):
                    kept_low += 1
                else:
                    faults.append(f"{pin} left on {low.getName()}")
            elif iterm.isOutputSignal():
                loads = [i for i in net.getITerms() if i.isInputSignal()] + [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
                drivers = [i for i in net.getITerms() if i.isOutputSignal()] + [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
                if not loads:
                    faults.append(f"{pin} drives nothing on {net.getName()}")
                if len(drivers) > 1:
                    faults.append(f"{pin} shares {net.getName()} with another driver")
        print(f"  {name} {inst.getMaster().getName()}: {', '.join(pins)}")
    record(not faults, "used spares", f"{len(used)} spares in use, {kept_low} listed inputs on tie-low and every other pin "
           "on a signal net, every output loaded" if not faults else f"{len(faults)} faults, first {'; '.join(faults[:3])}")

    # the scan input from the chain's previous element, the output on to the next one or to scan_out
    position, whole = eco["chains"]
    flops = [inst.getName() for inst, _ in used if inst.getMaster().getName().startswith("SDFH")]
    placed = []
    loose = []
    for name in sorted(flops):
        if name in position and position[name][0] in whole:
            index, members = position[name]
            at = members.index(name)
            before = members[at - 1] if at > 0 else f"scan_in[{index}]"
            after = members[at + 1] if at + 1 < len(members) else f"scan_out[{index}]"
            placed.append(f"{name} in chain {index} between {before} and {after}")
        elif name in position:
            loose.append(f"{name} on chain {position[name][0]}, which is broken")
        else:
            loose.append(f"{name} on no chain")
    record(not loose, "used spare flops", f"{len(flops)} in use" + (f", {'; '.join(placed)}" if placed else "")
           if not loose else "; ".join(loose[:5]))


def check_spares(block, db, eco=None):
    columns, rows = (int(value) for value in os.environ["SPARE_GRID"].split())
    words = os.environ["SPARE_CELLS"].split()
    mix = {master: int(count) for master, count in zip(words[::2], words[1::2])}
    tie = os.environ["SPARE_TIE"]
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    groups = collections.defaultdict(list)
    unnamed = []
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            found = SPARE.match(name)
            if found:
                groups[int(found.group(1)), int(found.group(2))].append(inst)
            else:
                unnamed.append(name)
    spares = [inst for members in groups.values() for inst in members]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / units ** 2
    cells = [inst for inst in block.getInsts() if not inst.isBlock() and not SPARE.match(inst.getName())
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / units ** 2

    # every group holds the configured mix and one tie cell
    want = dict(mix)
    want[tie] = 1
    short = []
    for key, members in sorted(groups.items()):
        have = collections.Counter(inst.getMaster().getName() for inst in members)
        if have != want:
            short.append(f"r{key[0]}c{key[1]} holds {dict(have)}")
    mix_text = ", ".join(f"{count} {master.split('_')[0]}" for master, count in mix.items())
    record(not short and not unnamed, "spare mix",
           f"{len(groups)} groups of {mix_text} and a {tie.split('_')[0]}"
           if not short and not unnamed else "; ".join((short + [f"{name} names no region" for name in unnamed])[:5]))
    share = 100.0 * area / cell_area
    record(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], "spare area",
           f"{len(spares)} cells, {area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2 of standard cells, "
           f"{SPARE_SHARE[0]:.0f}% to {SPARE_SHARE[1]:.0f}% wanted")

    # a group in every region with room for one
    width = sum(db.findMaster(master).getWidth() * count for master, count in mix.items()) + db.findMaster(tie).getWidth()
    room = regions_with_room(block, columns, rows, width)
    missing = sorted(room - set(groups))
    record(not missing, "spare coverage",
           f"{len(groups)} of {len(room)} regions with room hold a group, {columns} x {rows} regions of "
           f"{core.dx() / columns / units:.1f} x {core.dy() / rows / units:.1f} um"
           + (f"; no group in {', '.join(f'r{r}c{c}' for r, c in missing[:8])}" if missing else ""))

    # fixed, inside the region that the name gives, clear of the keep-outs
    misplaced = []
    for (r, c), members in groups.items():
        x0 = core.xMin() + core.dx() * c // columns
        x1 = core.xMin() + core.dx() * (c + 1) // columns
        y0 = core.yMin() + core.dy() * r // rows
        y1 = core.yMin() + core.dy() * (r + 1) // rows
        for inst in members:
            box = inst.getBBox()
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                misplaced.append(f"{inst.getName()} {inst.getPlacementStatus()}")
            elif not (x0 <= box.xMin() and box.xMax() <= x1 and y0 <= box.yMin() and box.yMax() <= y1):
                misplaced.append(f"{inst.getName()} outside its region")
    record(not misplaced, "spare placement", f"{len(spares)} spares fixed in their regions" if not misplaced
           else f"{len(misplaced)} spares misplaced, first {misplaced[0]}")

    # every standard cell within reach of a group
    cells, nearest = spare_reach(block, groups)
    far = int(numpy.count_nonzero(nearest > SPARE_REACH))
    worst = int(numpy.argmax(nearest)) if len(cells) else 0
    record(len(cells) > 0 and far == 0, "spare reach",
           f"{far} of {len(cells)} cells ({100.0 * far / max(len(cells), 1):.2f}%) farther than {SPARE_REACH:.0f} um from a group's "
           f"centre, median {numpy.median(nearest) if len(cells) else 0:.1f} um, at most {nearest[worst] if len(cells) else 0:.1f} um"
           + (f" ({cells[worst].getName()})" if len(cells) else ""))

    # inputs on the group's tie cell, outputs open; after a metal-only change only for the free spares
    faults = []
    used = []
    for (r, c), members in groups.items():
        names = {inst.getName() for inst in members}
        tie_cells = [inst.getName() for inst in members if inst.getMaster().getName() == tie]
        low = members[0].getBlock().findInst(tie_cells[0]).findITerm("L").getNet() if tie_cells else None
        if low is None:
            faults.append(f"r{r}c{c} has no tie net")
            continue
        for iterm in low.getITerms():
            name = iterm.getInst().getName()
            if name not in names or (iterm.isOutputSignal() and name not in tie_cells):
                faults.append(f"{low.getName()} reaches {name}/{iterm.getMTerm().getName()}")
        if low.getBTerms():
            faults.append(f"{low.getName()} reaches a port")
        for inst in members:
            if eco is not None and inst.getName() not in tie_cells and spare_in_use(inst, low):
                used.append((inst, low))
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.isInputSignal() and (net is None or net.getName() != low.getName()):
                    faults.append(f"{pin} not tied low")
                elif iterm.isOutputSignal() and inst.getName() not in tie_cells and net is not None:
                    faults.append(f"{pin} drives {net.getName()}")
    if eco is None:
        passed_text = "inputs on each group's tie-low cell, outputs open"
    else:
        passed_text = f"inputs of the {len(spares) - len(groups) - len(used)} free spares on their group's tie-low cell, outputs open"
    record(not faults, "spare connections", passed_text if not faults
           else f"{len(faults)} faults, first {'; '.join(faults[:3])}")

    if eco is not None:
        check_used_spares(used, eco)

    # map of the grid, north up: a group, no room, or a missing group
    print("spare groups, north row first (# group, . no room, x missing):")
    for r in reversed(range(rows)):
        print("  " + "".join("#" if (r, c) in groups else "x" if (r, c) in room else "." for c in range(columns)))


def check_threshold_mix(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.isBlock() and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    regular = sum(1 for name in cells if name.endswith("_R"))
    share = 100.0 * slvt / max(len(cells), 1)
    record(share <= SLVT_SHARE and regular == 0, "threshold mix",
           f"{share:.1f}% of {len(cells)} cells super-low Vt (at most {SLVT_SHARE:.0f}%), {regular} regular Vt")


def check_layers(block):
    top = int(TOP_SIGNAL_LAYER[1:])
    high = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in odb.dbWireShapeItr(wire) if hasattr(odb, "dbWireShapeItr") else []:
            layer = shape.getTechLayer()
            if layer and layer.getRoutingLevel() > top:
                high.add(net.getName())
    record(not high, "signal routing layers", f"no signal wire above {TOP_SIGNAL_LAYER}" if not high else f"{len(high)} nets above {TOP_SIGNAL_LAYER}")


def load_base(def_path):
    """The base layout in a database of its own."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        odb.read_lef(db, lef)
    return odb.read_def(db.getTech(), def_path).getBlock()


def check_base_cells(block, base, base_path):
    """A metal-only change keeps every cell of the base layout and adds none."""
    def cells(of):
        return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
                for inst in of.getInsts()}
    before = cells(base)
    after = cells(block)
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    faults = [f"{name} removed" for name in removed[:3]] + [f"{name} added" for name in added[:3]] + \
             [f"{name} {before[name]} now {after[name]}" for name in changed[:3]]
    record(not faults, "base cells",
           f"{len(after)} cells as in {os.path.basename(base_path)}" if not faults else
           f"{len(removed)} removed, {len(added)} added, {len(changed)} moved or changed, first {'; '.join(faults[:3])}")


def main():
    parser = argparse.ArgumentParser(description="hold a layout to the floorplan and scan targets")
    parser.add_argument("layout")
    parser.add_argument("netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("sdc", nargs="?", default="constraints/func.sdc")
    parser.add_argument("--base", help="layout that a metal-only change started from")
    parser.add_argument("--added-flops", type=int, default=1, help="flops that the change adds to the chains")
    parser.add_argument("--tied", nargs="*", default=[], metavar="CELL/PIN",
                        help="inputs of used spares that stay on their tie-low, as patterns")
    args = parser.parse_args()
    tech, design, block = load(args.layout)
    db = design.getDb()
    base = load_base(args.base) if args.base else None
    check_settings()
    check_core(block, db, args.netlist)
    check_macros(block, tech.getTech() if hasattr(tech, "getTech") else db.getTech())
    check_keepouts(block)
    check_pins(block)
    check_supplies(design, block)
    chains = check_chains(block, args.sdc, base, args.added_flops)
    eco = None
    if base is not None:
        check_base_cells(block, base, args.base)
        eco = {"chains": chains, "tied": args.tied}
    check_spares(block, db, eco)
    check_threshold_mix(block)
    check_layers(block)
    passed = sum(results)
    print(f"layout check: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main()
