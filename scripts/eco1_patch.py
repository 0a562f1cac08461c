#!/usr/bin/env python3
"""eco1_patch.py NETLIST DEF OUT_TCL OUT_REPORT

Derives the invalidate-all patch from release 1.1's layout netlist and DEF: finds the insertion points
by structure, maps the difference to spare cells, puts each gate on the nearest free spare of its kind
and writes the connections as a Tcl list for the ECO stage, with a report of how each point was found.
"""
import collections
import math
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeram")


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit.lstrip("\\").strip()
            elif value:
                connections[pin.group(1)] = value.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, connections)
    return cells


def parse_def(path):
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                                 int(match.group(4)) / 1000.0)
    return places


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                if pin in OUTPUTS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cones = {}

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def output(self, name):
        return [net for pin, net in self.cells[name][1].items() if self.driver.get(net) == (name, pin)]

    def is_register(self, name):
        return self.master(name).startswith(SEQUENTIAL)

    def cone(self, net):
        """registers and ports in the fan-in cone of a net"""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.cones:
                continue
            if current not in self.driver:
                self.cones[current] = frozenset(["port:" + current])
                continue
            name, _ = self.driver[current]
            if self.is_register(name):
                self.cones[current] = frozenset([name])
                continue
            sources = [source for pin, source in self.cells[name][1].items() if pin not in OUTPUTS]
            if expanded:
                result = frozenset()
                for source in sources:
                    result |= self.cones[source]
                self.cones[current] = result
                continue
            stack.append((current, True))
            for source in sources:
                if source not in self.cones:
                    stack.append((source, False))
        return self.cones[net]


def cell_value(master, inputs):
    """the output of a kit cell, by the function its name gives"""
    kind = re.match(r"[A-Z]+", master).group(0)
    values = [inputs[pin] for pin in sorted(inputs)]
    if kind == "INV":
        return 1 - inputs["A"]
    if kind in ("BUF", "HB"):
        return inputs["A"]
    if kind in ("AND", "NAND"):
        result = int(all(values))
    elif kind in ("OR", "NOR"):
        result = int(any(values))
    elif kind in ("XOR", "XNOR"):
        result = sum(values) % 2
    elif kind in ("AO", "AOI", "OA", "OAI"):
        groups = collections.defaultdict(list)
        for pin, value in inputs.items():
            groups[pin[0]].append(value)
        if kind.startswith("AO"):
            result = int(any(all(group) for group in groups.values()))
        else:
            result = int(all(any(group) for group in groups.values()))
    else:
        sys.exit(f"eco1 patch: no function for {master}")
    return 1 - result if kind in ("NAND", "NOR", "XNOR", "AOI", "OAI") else result


def net_value(netlist, net, registers, memo):
    """a net's value for given register values (1 where the register holds 1), the flops' QN inverted"""
    if net in memo:
        return memo[net]
    name, pin = netlist.driver[net]
    if netlist.is_register(name):
        value = registers[name]
        memo[net] = 1 - value if pin == "QN" else value
        return memo[net]
    master, connections = netlist.cells[name]
    inputs = {pin: net_value(netlist, source, registers, memo) for pin, source in connections.items() if pin not in OUTPUTS}
    memo[net] = cell_value(master, inputs)
    return memo[net]


def behaves(netlist, net, function, trials=400, seed=1):
    """whether a net computes function(register values) over random register values of its cone"""
    cone = sorted(netlist.cone(net))
    if any(name.startswith("port:") or netlist.master(name).startswith("fakeram") for name in cone):
        return False
    generator = random.Random(seed)
    for trial in range(trials):
        density = generator.choice([0.0, 0.05, 0.5, 0.95, 1.0])
        registers = {name: int(generator.random() < density) for name in cone}
        if net_value(netlist, net, registers, {}) != function(registers):
            return False
    return True


def register(netlist, pattern):
    found = [name for name in netlist.cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"eco1 patch: {len(found)} registers match {pattern}")
    return found[0]


def registers(netlist, pattern):
    return sorted(name for name in netlist.cells if re.fullmatch(pattern, name))


def main():
    netlist_path, def_path, tcl_path, report_path = sys.argv[1:5]
    netlist = Netlist(parse_netlist(netlist_path))
    places = parse_def(def_path)
    report = []

    def note(line):
        report.append(line)

    cache = "u_tp_path.u_cache"
    tags = f"{cache}.u_tags.u_mem"
    slot_registers = registers(netlist, r"u_ctrl_regs\.inval_slot\[\d\]\$\w+")
    entry_slots = registers(netlist, re.escape(cache) + r"\.u_miss\.slot\[\d+\]\[\d\]\$\w+")
    entry_states = registers(netlist, re.escape(cache) + r"\.u_miss\.state\[\d+\]\[\d\]\$\w+")
    state_registers = registers(netlist, re.escape(cache) + r"\.inval_state\[\d\]\$\w+")
    if len(slot_registers) != 4 or len(entry_slots) != 64 or len(entry_states) != 32 or len(state_registers) != 3:
        sys.exit("eco1 patch: the invalidation registers are not those of release 1.1")

    # way-match nets: the gate on each way's valid bit whose cone is that way's slot field, the valid bit
    # and the invalidated slot, and nothing else
    match_nets = []
    for way in range(4):
        valid = netlist.pin(tags, f"rd_out[{32 * way + 20}]")
        candidates = []
        for name, _ in netlist.loads[valid]:
            if netlist.is_register(name):
                continue
            for net in netlist.output(name):
                cone = netlist.cone(net)
                if cone == frozenset([tags] + slot_registers):
                    candidates.append(net)
        if len(candidates) != 1:
            sys.exit(f"eco1 patch: way {way} has {len(candidates)} way-match nets")
        match_nets.append(candidates[0])
        note(f"way-match net of way {way}: {candidates[0]} (driver {netlist.driver[candidates[0]][0]}, "
             f"{netlist.master(netlist.driver[candidates[0]][0])}), loads "
             + ", ".join(f"{name}/{pin}" for name, pin in netlist.loads[candidates[0]]))

    # each way-match net is 1 exactly when the way is valid and holds the invalidated slot; the tag
    # SRAM's outputs are taken as free inputs here
    for way, net in enumerate(match_nets):
        valid = netlist.pin(tags, f"rd_out[{32 * way + 20}]")
        field = [netlist.pin(tags, f"rd_out[{32 * way + 16 + bit}]") for bit in range(4)]
        slot_bits = [netlist.pin(register(netlist, rf"u_ctrl_regs\.inval_slot\[{bit}\]\$\w+"), "QN") for bit in range(4)]
        generator = random.Random(way)
        for trial in range(200):
            values = {name: generator.randint(0, 1) for name in [valid] + field}
            slot = [generator.randint(0, 1) for bit in range(4)]
            if trial % 2:
                slot = [values[field[bit]] for bit in range(4)]
            memo = dict(values)
            for bit in range(4):
                memo[slot_bits[bit]] = 1 - slot[bit]
            expected = int(values[valid] and all(values[field[bit]] == slot[bit] for bit in range(4)))
            if net_value(netlist, net, {}, memo) != expected:
                sys.exit(f"eco1 patch: way {way}'s match net does not compare the slot")
    note("way-match nets evaluated: each is the way's valid bit and its slot field equal to the invalidated slot")

    # the clearing decision: the one gate that reads all four way-match nets
    readers = [set(name for name, _ in netlist.loads[net]) for net in match_nets]
    common = set.intersection(*readers)
    if len(common) != 1:
        sys.exit(f"eco1 patch: {len(common)} gates read every way-match net")
    clears_gate = common.pop()
    clears_net = netlist.output(clears_gate)[0]
    note(f"clearing decision: {clears_net} ({clears_gate}, {netlist.master(clears_gate)}), loads "
         + ", ".join(f"{name}/{pin}" for name, pin in netlist.loads[clears_net]))

    # the cleared valid bits: each way-match net's other reader is an inverter
    cleared_nets = []
    for way, net in enumerate(match_nets):
        others = [name for name, _ in netlist.loads[net] if name != clears_gate]
        if len(others) != 1 or not netlist.master(others[0]).startswith("INV"):
            sys.exit(f"eco1 patch: way {way}'s match net has no single inverter")
        cleared_nets.append(netlist.output(others[0])[0])
        note(f"inverted way-match of way {way}: {cleared_nets[-1]} ({others[0]}), loads "
             + ", ".join(f"{name}/{pin}" for name, pin in netlist.loads[cleared_nets[-1]]))

    # each miss entry's free decode: the net whose cone is the entry's two state bits and which is 1
    # exactly when both are 0, found by evaluating the cone
    entries = collections.defaultdict(list)
    for name in entry_states:
        entries[int(re.search(r"state\[(\d+)\]", name).group(1))].append(name)
    free_nets = []
    for entry in sorted(entries):
        bits = frozenset(entries[entry])
        found = [net for net in netlist.driver if net in netlist.loads and not netlist.is_register(netlist.driver[net][0])
                 and netlist.cone(net) == bits
                 and behaves(netlist, net, lambda registers: int(not any(registers.values())), trials=16)]
        if not found:
            sys.exit(f"eco1 patch: miss entry {entry} has no free decode")
        free_nets.append(min(found))
    note("miss entries' free decodes: " + ", ".join(f"{entry} {net}" for entry, net in zip(sorted(entries), free_nets)))

    # drain exit: in the fan-in of the pass's state, the smallest cone that holds every entry's slot,
    # every entry's state and the invalidated slot
    needed = set(entry_slots) | set(entry_states) | set(slot_registers)
    state_inputs = set(netlist.pin(name, "D") for name in state_registers)
    seen = set()
    stack = list(state_inputs)
    exits = []
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        if netlist.is_register(name):
            continue
        cone = netlist.cone(net)
        if needed <= cone:
            exits.append((len(cone), net))
            for pin, source in netlist.cells[name][1].items():
                if pin not in OUTPUTS:
                    stack.append(source)
    exits.sort()
    if not exits or (len(exits) > 1 and exits[0][0] == exits[1][0]):
        sys.exit("eco1 patch: no single drain exit")
    exit_net = exits[0][1]
    note(f"drain exit: {exit_net} ({netlist.driver[exit_net][0]}, {netlist.master(netlist.driver[exit_net][0])}), "
         f"cone of {exits[0][0]} registers, loads " + ", ".join(f"{name}/{pin}" for name, pin in netlist.loads[exit_net]))

    # The exit is an AND tree whose late inputs carry the slot compare across from the control
    # registers; the input that decodes the drain state alone arrives early, so the all-pass term
    # joins there.
    conjunctive = []
    stack = [netlist.driver[exit_net][0]]
    while stack:
        name = stack.pop()
        for pin, net in netlist.cells[name][1].items():
            if pin in OUTPUTS or net not in netlist.driver:
                continue
            source = netlist.driver[net][0]
            cone = netlist.cone(net)
            if set(state_registers) <= cone and not (set(slot_registers) & cone):
                conjunctive.append((name, pin, net))
            elif netlist.master(source).startswith("AND") and len(netlist.loads[net]) == 1:
                stack.append(source)
    if len(conjunctive) != 1:
        sys.exit(f"eco1 patch: {len(conjunctive)} drain-state inputs in the exit's AND tree")
    drain_gate, drain_pin, drain_net = conjunctive[0]
    note(f"drain state term of the exit: {drain_net} into {drain_gate}/{drain_pin} "
         f"({netlist.master(drain_gate)}), cone " + ", ".join(sorted(netlist.cone(drain_net))))

    # the slot register's load: reset, load and hold terms of its next-state gate
    last_slot = register(netlist, r"u_ctrl_regs\.inval_slot\[3\]\$\w+")
    net = netlist.pin(last_slot, "D")
    while netlist.master(netlist.driver[net][0]).startswith("BUF"):
        net = netlist.pin(netlist.driver[net][0], "A")
    slot_gate = netlist.driver[net][0]
    if not netlist.master(slot_gate).startswith("AO33"):
        sys.exit(f"eco1 patch: the slot register's next state comes from {netlist.master(slot_gate)}")
    not_reset = netlist.pin(slot_gate, "A1")
    load = netlist.pin(slot_gate, "A2")
    hold = netlist.pin(slot_gate, "B2")
    if netlist.pin(slot_gate, "B1") != not_reset:
        sys.exit("eco1 patch: the slot register's reset term is not shared")
    note(f"slot register load: {slot_gate} ({netlist.master(slot_gate)}) gives not-reset {not_reset}, "
         f"load {load}, hold {hold}")

    # bit 4 of the write data, on the buffer nearest the control registers
    data_nets = []
    stack = ["s_axil_wdata[4]"]
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            if netlist.master(name).startswith(("BUF", "HB")):
                out = netlist.output(name)[0]
                data_nets.append(out)
                stack.append(out)
    data_nets = [net for net in data_nets if any(not netlist.master(name).startswith(("BUF", "HB"))
                                                 for name, _ in netlist.loads[net])]
    anchor = places[slot_gate][1:]
    data_net = min(data_nets, key=lambda net: math.dist(places[netlist.driver[net][0]][1:], anchor))
    note(f"write data bit 4: {data_net} ({netlist.driver[data_net][0]}), of {len(data_nets)} buffered copies")

    # scan: the new flop goes into a control chain between a flop and the flop its output shifts into
    clock_net = netlist.pin(last_slot, "CLK")
    chain_pairs = []
    for name, (master, connections) in netlist.cells.items():
        if not master.startswith("SDFH") or name.startswith("spare_"):
            continue
        if not connections.get("CLK", "").endswith("clk_ctrl"):
            continue
        for next_name, pin in netlist.loads.get(connections.get("QN", ""), []):
            if pin == "SI" and netlist.pin(next_name, "CLK") == connections["CLK"]:
                chain_pairs.append((name, next_name))

    # spares
    spares = collections.defaultdict(list)
    for name, (master, _) in netlist.cells.items():
        if name.startswith("spare_") and name in places:
            spares[master].append(name)
    used = set()

    def place_of(pins):
        points = [places[name][1:] for name in pins if name in places]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest(master, near):
        free = [name for name in spares[master] if name not in used]
        choice = min(free, key=lambda name: math.dist(places[name][1:], near))
        used.add(choice)
        return choice, math.dist(places[choice][1:], near)

    gates = []

    def gate(function, master, pins, near_cells):
        near = place_of(near_cells)
        name, distance = nearest(master, near)
        gates.append((function, name, master, pins, distance, near))
        return name

    # the new flop and its next state, beside the slot register
    flop = gate("flag register", "SDFHx1_ASAP7_75t_L", {}, [slot_gate, last_slot])
    flop_place = places[flop][1:]
    before, after = min(chain_pairs, key=lambda pair: math.dist(places[pair[0]][1:], flop_place)
                        + math.dist(places[pair[1]][1:], flop_place))
    scan_in = netlist.pin(before, "QN")
    scan_enable = netlist.pin(after, "SE")
    flop_clock = netlist.pin(before, "CLK")
    gates[-1] = gates[-1][:3] + ({"CLK": flop_clock, "SE": scan_enable, "SI": scan_in, "D": "eco1_all_next",
                                  "QN": "eco1_all_n"},) + gates[-1][4:]
    note(f"scan: the flag register joins the chain between {before} and {after}, clocked by {flop_clock} "
         f"(the slot register's clock is {clock_net})")
    gate("flag", "INVx2_ASAP7_75t_L", {"A": "eco1_all_n", "Y": "eco1_all"}, [flop])
    gate("flag load or hold", "AO22x1_ASAP7_75t_L",
         {"A1": load, "A2": data_net, "B1": hold, "B2": "eco1_all", "Y": "eco1_all_hold"}, [slot_gate, flop])
    # an AO22 with both pairs on the same two nets is a two-input AND
    gate("flag reset", "AO22x1_ASAP7_75t_L",
         {"A1": not_reset, "A2": "eco1_all_hold", "B1": not_reset, "B2": "eco1_all_hold", "Y": "eco1_all_next"},
         [slot_gate, flop])

    # the flag's long wire to the reference cache gets its own driver
    gate("flag to the cache", "BUFx4_ASAP7_75t_L", {"A": "eco1_all", "Y": "eco1_all_cache"}, [flop])

    # clearing pass: each way's cleared valid bit, then the decision to write the set
    for way in range(4):
        loads = [name for name, _ in netlist.loads[cleared_nets[way]]]
        gate(f"way {way} cleared", "NOR2xp33_ASAP7_75t_L",
             {"A": match_nets[way], "B": "eco1_all_cache", "Y": f"eco1_way{way}_kept"},
             [netlist.driver[match_nets[way]][0]] + loads)
    clears_loads = [name for name, _ in netlist.loads[clears_net]]
    gate("every set written", "AO22x1_ASAP7_75t_L",
         {"A1": "eco1_all_cache", "A2": "eco1_all_cache", "B1": clears_net, "B2": clears_net, "Y": "eco1_clears"},
         [clears_gate] + clears_loads)

    # drain exit: an all-pass also waits until no miss entry is in use
    # an all-pass also waits until every miss entry is free: pairs of entries in use (NAND2), groups of four
    # free (NOR2), groups of eight in use (NAND2), and the flag with either half in use (OAI22)
    level = []
    for index in range(0, 16, 2):
        pair = free_nets[index:index + 2]
        level.append(gate(f"entries {index}-{index + 1} in use", "NAND2xp5_ASAP7_75t_L",
                          {"A": pair[0], "B": pair[1], "Y": f"eco1_used_{index}"},
                          [netlist.driver[net][0] for net in pair]))
    fours = []
    for index in range(0, 8, 2):
        inputs = [f"eco1_used_{2 * index}", f"eco1_used_{2 * index + 2}"]
        fours.append(gate(f"entries {2 * index}-{2 * index + 3} free", "NOR2xp33_ASAP7_75t_L",
                          {"A": inputs[0], "B": inputs[1], "Y": f"eco1_free_{2 * index}"}, level[index:index + 2]))
    halves = []
    for index in range(0, 4, 2):
        inputs = [f"eco1_free_{4 * index}", f"eco1_free_{4 * index + 4}"]
        halves.append(gate(f"entries {4 * index}-{4 * index + 7} in use", "NAND2xp5_ASAP7_75t_L",
                           {"A": inputs[0], "B": inputs[1], "Y": f"eco1_used_half_{index // 2}"}, fours[index:index + 2]))
    gate("flag with entries in use", "OAI22xp5_ASAP7_75t_L",
         {"A1": "eco1_used_half_0", "A2": "eco1_used_half_1", "B1": "eco1_all_cache", "B2": "eco1_all_cache",
          "Y": "eco1_all_waits"}, halves + [drain_gate])
    gate("drain exit", "AO22x1_ASAP7_75t_L",
         {"A1": drain_net, "A2": "eco1_all_waits", "B1": drain_net, "B2": "eco1_all_waits", "Y": "eco1_drain"},
         [drain_gate, netlist.driver[drain_net][0]])

    # loads that move to the new nets
    moves = []
    for way in range(4):
        for name, pin in netlist.loads[cleared_nets[way]]:
            moves.append((name, pin, cleared_nets[way], f"eco1_way{way}_kept"))
    for name, pin in netlist.loads[clears_net]:
        moves.append((name, pin, clears_net, "eco1_clears"))
    moves.append((drain_gate, drain_pin, drain_net, "eco1_drain"))
    moves.append((after, "SI", scan_in, "eco1_all_n"))

    # registers that the moved loads reach, and the flag register, whose slack the trial compares
    endpoints = set([f"{flop}/D"])
    for name, pin, old, new in moves:
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in netlist.output(current):
                for load_name, load_pin in netlist.loads[net]:
                    if netlist.is_register(load_name):
                        if load_pin == "D":
                            endpoints.add(f"{load_name}/D")
                    else:
                        stack.append(load_name)

    with open(tcl_path, "w") as out:
        out.write("# generated by scripts/eco1_patch.py from release 1.1's netlist and DEF\n")
        out.write("set eco1_gates {\n")
        for function, name, master, pins, distance, near in gates:
            for pin, net in pins.items():
                out.write(f"  {{{name} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco1_moves {\n")
        for name, pin, old, new in moves:
            out.write(f"  {{{{{name}}} {pin} {{{old}}} {{{new}}}}}\n")
        out.write("}\n")
        out.write("set eco1_endpoints {\n")
        for pin in sorted(endpoints):
            out.write(f"  {{{pin}}}\n")
        out.write("}\n")
        out.write("set eco1_new_paths {\n")
        for net in ["eco1_all", "eco1_all_cache", "eco1_all_next", "eco1_clears", "eco1_all_waits", "eco1_drain"] + [f"eco1_way{way}_kept" for way in range(4)]:
            out.write(f"  {net}\n")
        out.write("}\n")

    with open(report_path, "w") as out:
        out.write("insertion points\n")
        for line in report:
            out.write(f"  {line}\n")
        out.write("\npatch gates: function, spare, master, distance from the logic it joins (um)\n")
        for function, name, master, pins, distance, near in gates:
            out.write(f"  {function:22s} {name:26s} {master:24s} {distance:6.1f}\n")
        kinds = collections.Counter(master for _, _, master, _, _, _ in gates)
        out.write(f"\n{len(gates)} spare cells: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) + "\n")
        out.write(f"{len(moves)} loads move to new nets\n")
    print(open(report_path).read())


if __name__ == "__main__":
    main()
