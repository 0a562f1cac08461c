#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16
STAGES = ["place", "cts", "global_route", "detail_route", "final", "eco"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE = re.compile(r"^(spare_r\d+c\d+)_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
KIT_MODELS = "verilog/stdcell"
THRESHOLDS = ["L", "SL"]

# the kit's flop models switch in zero time, so a flop behind a deeper branch of a zero-delay
# clock tree could take its neighbour's new value: the runtime copies give every flop output 20 ps
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def layout_netlist(folder, stage, out):
    """Netlist of the stage, by default the newest, written from its DEF where the stage wrote none."""
    stages = [stage] if stage else STAGES
    layouts = [path for path in (os.path.join(folder, f"{name}.def") for name in stages) if os.path.exists(path)]
    if not layouts:
        return None
    layout = max(layouts, key=os.path.getmtime)
    netlist = layout[:-len(".def")] + ".v"
    if os.path.exists(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(layout):
        return netlist
    netlist = os.path.join(out, os.path.basename(netlist))
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_lef $::env(TECH_LEF)\n"
                     "foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }\n"
                     f"read_def {layout}\n"
                     f"write_verilog {netlist}\n")
    with open(os.path.join(out, "write_netlist.log"), "w") as log:
        subprocess.run(["openroad", "-exit", "-no_splash", script], stdout=log, stderr=subprocess.STDOUT, check=True)
    return netlist


def parse(text):
    """Cells, their connections, the net drivers and the text span of each instance."""
    body = text[text.index(");") + 2:]
    offset = text.index(");") + 2
    cells = {}
    pins = {}
    spans = {}
    driver = {}
    start = 0
    for match in re.finditer(r";", body):
        statement = body[start:match.start()]
        span = (offset + start, offset + match.start())
        start = match.end()
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cell, name, connections = found.groups()
        name = name.strip()
        cells[name] = cell
        spans[name] = span
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            net = net.strip()
            pins[name][pin] = net
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return cells, pins, spans, driver


def trace(index, cells, pins, driver):
    """Flops of one chain in shift order, and its inversion count."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for _ in range(len(cells) + 1):
        if net == f"scan_in[{index}]":
            flops.reverse()
            return flops, inversions, None
        if net.startswith("scan_in["):
            return flops, inversions, f"reaches {net}"
        if net not in driver:
            return flops, inversions, f"net {net} has no driver"
        name, pin = driver[net]
        cell = cells[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins[name].get("SI", "")
        elif BUFFER.match(cell):
            net = pins[name]["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins[name]["A"]
        else:
            return flops, inversions, f"passes through {cell} {name}"
    return flops, inversions, "loops"


def break_chain(text, chain, pins, spans):
    """Copy of the netlist with the scan input of the chain's middle flop moved to its predecessor's."""
    flop = chain[len(chain) // 2]
    before = chain[len(chain) // 2 - 1]
    start, end = spans[flop]
    statement = text[start:end]
    own = pins[flop]["SI"]
    replaced = re.sub(r"\.SI\(\s*" + re.escape(own) + r"\s*\)", lambda _: f".SI({pins[before]['SI']} )", statement)
    if replaced == statement:
        sys.exit(f"FAIL scan_shift: could not rewire {flop}")
    return text[:start] + replaced + text[end:], flop


def cell_models(out):
    """Runtime copies of the kit's cell models under the threshold names of the netlist."""
    sources = sorted(glob.glob(os.path.join(os.environ["PLATFORM_DIR"], KIT_MODELS, "*.v")))
    sources = [path for path in sources if not path.endswith("dff.v")]
    text = "\n".join(open(path).read() for path in sources)
    text = FLOP_OUTPUT.sub(r"\1buf #0.02 (\2, \3);", text)
    paths = []
    for threshold in THRESHOLDS:
        path = os.path.join(out, f"cells_{threshold}.v")
        with open(path, "w") as handle:
            handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the layout netlist")
    parser.add_argument("--netlist", help="layout netlist; default: that of LAYOUT in LAYOUT_DIR, else the newest stage in BUILD")
    parser.add_argument("--fault", action="store_true",
                        help="simulate a copy in which one flop's scan input skips the flop before it")
    args = parser.parse_args()

    build = os.environ.get("BUILD", "build/elr")
    out = os.path.join(os.environ.get("CHECKS_OUT", os.path.join(build, "checks")), "scan_shift")
    if args.fault:
        out += "-fault"
    os.makedirs(out, exist_ok=True)
    folder = os.environ.get("LAYOUT_DIR") or build
    netlist = args.netlist or layout_netlist(folder, os.environ.get("LAYOUT"), out)
    if not netlist or not os.path.exists(netlist):
        print(f"FAIL scan_shift: no layout netlist in {folder}")
        return 1

    text = open(netlist).read()
    cells, pins, spans, driver = parse(text)
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell) and not name.startswith("spare_")}

    # a spare flop with a pin off its group's tie-low net is in use, so it belongs on a chain
    for name, cell in cells.items():
        spare = SPARE.match(name)
        if spare and SCAN_FLOP.match(cell) and any(net and net != f"{spare.group(1)}_low" for net in pins[name].values()):
            scan_flops.add(name)

    # chains as the netlist wires them
    chains = []
    problems = []
    for index in range(CHAINS):
        flops, inversions, problem = trace(index, cells, pins, driver)
        chains.append((flops, inversions))
        if problem:
            problems.append(f"chain {index} {problem} after {len(flops)} flops")
    seen = [flop for flops, _ in chains for flop in flops]
    if len(seen) != len(set(seen)):
        problems.append(f"{len(seen) - len(set(seen))} flops on two chains")
    missing = scan_flops - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if problems:
        print(f"FAIL scan_shift: {netlist}: " + "; ".join(problems))
        return 1

    with open(os.path.join(out, "chains.hex"), "w") as handle:
        for flops, inversions in chains:
            handle.write(f"{len(flops) * 2 + inversions % 2:08x}\n")

    simulated = netlist
    note = ""
    if args.fault:
        text, flop = break_chain(text, chains[CHAINS // 2 - 1][0], pins, spans)
        simulated = os.path.join(out, "broken.v")
        with open(simulated, "w") as handle:
            handle.write(text)
        note = f"; fault: scan input of {flop} (chain {CHAINS // 2 - 1}) skips the flop before it"

    libraries = cell_models(out)
    with open(os.path.join(out, "libraries.f"), "w") as handle:
        handle.write("\n".join(libraries) + "\n")
    bench = os.environ.get("TB_DIR") or "tb"
    models = sorted(glob.glob(os.path.join(bench, "models", "*.v")))
    with open(os.path.join(out, "sources.f"), "w") as handle:
        handle.write("\n".join([os.path.abspath(simulated)] + models + [os.path.join(bench, "elr_scan_tb.sv")]) + "\n")

    simulate = os.environ.get("SIMULATE", "tools/simulate.sh")
    log = os.path.join(out, "run.log")
    with open(log, "w") as handle:
        status = subprocess.call([simulate, "elr_scan_tb", os.path.join(out, "sources.f"),
                                  os.path.join(out, "libraries.f"), f"+chains={out}/chains.hex"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    summary = next((line[len("scan_shift: "):] for line in lines if line.startswith("scan_shift: ")), None)
    lengths = [len(flops) for flops, _ in chains]
    figure = f"{len(seen)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, {os.path.basename(netlist)}"
    if status == 0 and lines and lines[-1] == "BENCH PASS":
        print(f"PASS scan_shift: {figure}, {summary}{note}")
        return 0
    print(f"FAIL scan_shift: {figure}, {summary or 'no summary, see ' + log}{note}")
    for line in [line for line in lines if line.startswith("ERROR")][:5]:
        print(f"  {line}")
    return 1


sys.exit(main())
