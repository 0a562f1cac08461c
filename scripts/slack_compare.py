#!/usr/bin/env python3
"""Setup or hold slack per endpoint and clock arrival per register of one layout timed on two sets of parasitics.

slack_compare.py FIRST SECOND [--labels A B] [--check setup|hold] [--clock clk_core] [--worst 3000] [--signoff TSV] [--near 50]
FIRST and SECOND are folders that scripts/correlation_timing.tcl wrote. The sign-off's table of one mode and
corner (sta.tsv under timing/) is set against both, endpoint by endpoint and clock pin by clock pin, and
by the class of path that the timing ECO's margins are set for.
"""
import argparse
import statistics
import sys


def read_table(path, key="endpoint"):
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if not header or header[0] != key:
            raise SystemExit(f"{path}: no header starting with {key}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            for name, value in row.items():
                try:
                    row[name] = float(value)
                except ValueError:
                    pass
            rows[fields[0]] = row
    if not rows:
        raise SystemExit(f"{path}: empty")
    return rows


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def endpoint_kind(cell):
    if cell == "port":
        return "output port"
    if cell.startswith("fakeram"):
        return "SRAM input"
    if cell.startswith("ICG"):
        return "clock gate"
    return "register"


def start_kind(pin, cells):
    instance = instance_of(pin)
    if instance is None:
        return "input port"
    return "SRAM output" if cells.get(instance, "").startswith("fakeram") else "register"


def path_class(endpoint, cell, startpoint):
    """class of a setup path for the timing ECO's margins"""
    for pin in (endpoint, startpoint):
        if pin.startswith("m_axi_"):
            return "fabric port"
    if any(pin.startswith("u_il_path.u_pos_gen.") for pin in (endpoint, startpoint)):
        return "position loop"
    if cell == "port":
        return "scan output" if endpoint.startswith("scan_out") else "other output port"
    if instance_of(startpoint) is None:
        return "other input port"
    return "local logic"


CLASSES = ["local logic", "position loop", "fabric port", "other input port", "scan output", "other output port"]


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    count = len(values)
    return (f"mean {statistics.fmean(values):+6.2f}  median {values[count // 2]:+6.2f}  "
            f"p1 {values[count // 100]:+6.2f}  p99 {values[min(count - 1, count * 99 // 100)]:+6.2f}  "
            f"min {values[0]:+6.2f}  max {values[-1]:+6.2f}  (n {count})")


def read_signoff(path, side):
    """({endpoint pin: slack ps}, {clock pin: latency ps}) from the sign-off's table of one mode and corner"""
    slacks = {}
    sinks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                slacks.setdefault(fields[5], float(fields[4]) * 1000)
            elif fields[0] == "sink":
                sinks[fields[2]] = float(fields[3]) * 1000
    if not slacks or not sinks:
        raise SystemExit(f"{path}: no slack or no clock sink lines")
    return slacks, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--labels", nargs=2, default=["A", "B"])
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--worst", type=int, default=3000)
    parser.add_argument("--signoff")
    parser.add_argument("--near", type=float, default=50.0)
    args = parser.parse_args()
    label_a, label_b = args.labels

    ends_a = read_table(f"{args.first}/endpoints_{args.check}.txt")
    ends_b = read_table(f"{args.second}/endpoints_{args.check}.txt")
    clocks_a = read_table(f"{args.first}/clock_pins.txt", "pin")
    clocks_b = read_table(f"{args.second}/clock_pins.txt", "pin")
    cells = {instance_of(pin): row["cell"] for pin, row in clocks_a.items()}
    clock_pin_of = {instance_of(pin): pin for pin in clocks_a}

    # worst endpoints
    for label, ends in ((label_a, ends_a), (label_b, ends_b)):
        slacks = sorted(row["slack"] for row in ends.values() if row["clock"] == args.clock)
        print(f"{label}: {len(slacks)} {args.clock} endpoints, worst {slacks[0]:.2f} ps, "
              f"{sum(slack < 12 for slack in slacks)} under 12 ps, {sum(slack < 5 for slack in slacks)} under 5 ps, "
              f"{sum(slack < 0 for slack in slacks)} negative")

    chosen = sorted((row["slack"], pin) for pin, row in ends_a.items() if row["clock"] == args.clock)[:args.worst]
    missing = [pin for _, pin in chosen if pin not in ends_b]
    if missing:
        raise SystemExit(f"{len(missing)} of the worst endpoints of {label_a} are not timed in {label_b}, "
                         f"such as {missing[0]}")
    print(f"worst {len(chosen)} {args.clock} endpoints of {label_a}, from {chosen[0][0]:.2f} to {chosen[-1][0]:.2f} ps; "
          f"differences are {label_b} less {label_a}, ps")

    corner = "slow" if args.check == "setup" else "fast"
    launch_field = f"{corner}_late" if args.check == "setup" else f"{corner}_early"
    groups = {}
    for _, pin in chosen:
        a, b = ends_a[pin], ends_b[pin]
        start = a["startpoint"]
        launch = None
        start_clock = clock_pin_of.get(instance_of(start))
        if start_clock in clocks_a and start_clock in clocks_b:
            launch = clocks_b[start_clock][launch_field] - clocks_a[start_clock][launch_field]
        entry = {
            "slack": b["slack"] - a["slack"],
            "arrival": b["arrival"] - a["arrival"],
            "required": b["required"] - a["required"],
            "capture": b["capture_latency"] - a["capture_latency"],
            "launch": launch,
        }
        if launch is not None:
            entry["data"] = entry["arrival"] - launch
            entry["skew"] = entry["capture"] - launch
        for group in ("all", f"to {endpoint_kind(a['cell'])}", f"from {start_kind(start, cells)}"):
            groups.setdefault(group, []).append(entry)
    for group, entries in groups.items():
        print(f"  {group}:")
        for field in ("slack", "required", "capture", "arrival", "launch", "data", "skew"):
            print(f"    {field:9} {spread([entry[field] for entry in entries if entry.get(field) is not None])}")

    worst_b = sorted((row["slack"], pin) for pin, row in ends_b.items() if row["clock"] == args.clock)[:args.worst]
    overlap = len({pin for _, pin in chosen} & {pin for _, pin in worst_b})
    print(f"  {overlap} of the worst {len(chosen)} endpoints are the same in both")

    # clock arrivals
    print(f"clock arrivals at the {corner} corner, late, and early below, ps ({label_b} less {label_a} where two figures):")
    for clock in sorted({row["clock"] for row in clocks_a.values()}):
        for kind in ("register", "SRAM"):
            pins = [pin for pin, row in clocks_a.items() if row["clock"] == clock and pin in clocks_b
                    and row["cell"].startswith("fakeram") == (kind == "SRAM")]
            if not pins:
                continue
            late_a = [clocks_a[pin][f"{corner}_late"] for pin in pins]
            late_b = [clocks_b[pin][f"{corner}_late"] for pin in pins]
            print(f"  {clock} {kind} pins {len(pins)}: mean {statistics.fmean(late_a):.2f} and {statistics.fmean(late_b):.2f}, "
                  f"range {max(late_a) - min(late_a):.2f} and {max(late_b) - min(late_b):.2f}")
            print(f"    difference {spread([b - a for a, b in zip(late_a, late_b)])}")
            early_a = [clocks_a[pin][f"{corner}_early"] for pin in pins]
            early_b = [clocks_b[pin][f"{corner}_early"] for pin in pins]
            print(f"    early     {spread([b - a for a, b in zip(early_a, early_b)])}")

    # the sign-off's own figures
    if args.signoff:
        slacks, sinks = read_signoff(args.signoff, "max" if args.check == "setup" else "min")
        print(f"{args.signoff}: {len(slacks)} endpoints, {len(sinks)} clock sinks, worst {min(slacks.values()):.2f} ps")
        for label, ends, clocks in ((label_a, ends_a, clocks_a), (label_b, ends_b, clocks_b)):
            differences = [slacks[pin] - ends[pin]["slack"] for _, pin in chosen if pin in slacks and pin in ends]
            print(f"  slack, sign-off less {label}, worst {len(chosen)} of {label_a}: {spread(differences)}")
            every = [slacks[pin] - row["slack"] for pin, row in ends.items() if pin in slacks]
            print(f"  slack, sign-off less {label}, every common endpoint: {spread(every)}")
            print(f"  by {label_a} slack of the endpoint, sign-off less {label}:")
            for low, high in ((-1e9, 10), (10, 20), (20, 30), (30, 50), (50, 100), (100, 1e9)):
                pins = [pin for pin, row in ends_a.items() if low <= row["slack"] < high and pin in slacks and pin in ends]
                if pins:
                    print(f"    {max(low, -999):5.0f} to {min(high, 9999):5.0f} ps  "
                          f"{spread([slacks[pin] - ends[pin]['slack'] for pin in pins])}")
            print(f"  by class, sign-off less {label} (unsafe side first), every endpoint and those under {args.near:g} ps in {label_a}:")
            for name in CLASSES:
                pins = [pin for pin, row in ends_a.items() if pin in slacks and pin in ends and row["clock"] != "clk_shift"
                        and path_class(pin, row["cell"], row["startpoint"]) == name]
                if not pins:
                    continue
                near = [pin for pin in pins if ends_a[pin]["slack"] < args.near]
                worst_a = min(ends_a[pin]["slack"] for pin in pins)
                worst_so = min(slacks[pin] for pin in pins)
                print(f"    {name:18} n {len(pins):6d}  worst {label_a} {worst_a:+8.2f}  worst sign-off {worst_so:+8.2f}")
                for title, chosen_pins in (("every", pins), (f"< {args.near:g}", near)):
                    if chosen_pins:
                        worst_pin = min(chosen_pins, key=lambda pin: slacks[pin] - ends[pin]["slack"])
                        print(f"      {title:6} {spread([slacks[pin] - ends[pin]['slack'] for pin in chosen_pins])}  "
                              f"least at {worst_pin}")
            middle = [sinks[pin] - (clocks[pin][f"{corner}_early"] + clocks[pin][f"{corner}_late"]) / 2
                      for pin in sinks if pin in clocks]
            print(f"  clock sink, sign-off less {label}, midway early and late: {spread(middle)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
