#!/usr/bin/env python3
"""lef_compare.py COMMITTED BUILT [--layers M8 M9]: the macro's SIZE, its PIN sections in order and its
obstructions on the given layers must be equal in the two abstracts. Other obstruction layers are
reported, not judged. Exits 1 on any difference or on a part that cannot be read."""
import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"lef compare: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE .*;$", body, re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S)
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if not size or not pins or not obs:
        sys.exit(f"lef compare: {path} lacks SIZE, PIN or OBS")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words and layer:
            layers[layer].append(" ".join(words))
    return macro.group(1), size.group(0).strip(), pins, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed")
    parser.add_argument("built")
    parser.add_argument("--layers", nargs="+", default=["M8", "M9"])
    args = parser.parse_args()
    name_a, size_a, pins_a, obs_a = read_macro(args.committed)
    name_b, size_b, pins_b, obs_b = read_macro(args.built)
    failed = False

    def judge(part, equal, detail=""):
        nonlocal failed
        failed |= not equal
        print(f"{'same' if equal else 'DIFFERS'}  {part}{detail}")

    judge("macro name", name_a == name_b, f" ({name_a})")
    judge("SIZE", size_a == size_b, f" ({size_a})")
    judge("PIN names and order", [p[0] for p in pins_a] == [p[0] for p in pins_b], f" ({len(pins_a)} pins)")
    changed = [a[0] for a, b in zip(pins_a, pins_b) if a != b]
    judge("PIN sections", len(pins_a) == len(pins_b) and not changed,
          f" ({len(changed)} differ{': ' + ', '.join(changed[:5]) if changed else ''})")
    for layer in args.layers:
        rects_a, rects_b = obs_a.get(layer, []), obs_b.get(layer, [])
        judge(f"OBS {layer}", rects_a == rects_b, f" ({len(rects_a)} and {len(rects_b)} shapes)")
    for layer in sorted(set(obs_a) | set(obs_b)):
        if layer not in args.layers:
            same = obs_a.get(layer, []) == obs_b.get(layer, [])
            print(f"{'same' if same else 'changed'}  OBS {layer}, not judged "
                  f"({len(obs_a.get(layer, []))} and {len(obs_b.get(layer, []))} shapes)")
    print("lef compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
