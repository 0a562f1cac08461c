#!/usr/bin/env python3
"""eco1_rerouted.py BASE.def ECO.def PATCH.tcl

Nets whose routing differs between two DEFs, compared as sets of wire segments and vias, with the
metal and via layers on which they differ, and which of them the patch touched. Special nets (the
supply) are compared too, layer by layer. Exits 1 when a DEF cannot be read.
"""
import collections
import re
import sys


def sections(path, name):
    """{net: set of routing statements} of a DEF section"""
    nets = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(name + " "):
                    inside = True
                continue
            if line.startswith("END " + name):
                return nets
            text = line.strip()
            match = re.match(r"-\s+(\S+)", text)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = set()
                continue
            if current is None:
                continue
            route = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(.*?)\s*;?$", text)
            if route:
                nets[current].add(route.group(1))
    sys.exit(f"eco1 rerouted: no {name} section in {path}")


def layers_of(statements):
    found = set()
    for statement in statements:
        words = statement.split()
        if words:
            found.add(words[0])
        for word in words:
            if word.startswith("VIA") or re.match(r"V\d", word):
                found.add(word)
    return found


def main():
    base_path, eco_path, patch_path = sys.argv[1:4]
    touched = set(re.findall(r"\{([^{}\s]+)\}", open(patch_path).read()))
    for kind in ("NETS", "SPECIALNETS"):
        base = sections(base_path, kind)
        eco = sections(eco_path, kind)
        changed = sorted(name for name in set(base) | set(eco) if base.get(name, set()) != eco.get(name, set()))
        layers = collections.Counter()
        for name in changed:
            difference = base.get(name, set()) ^ eco.get(name, set())
            for layer in layers_of(difference):
                layers[layer] += 1
        print(f"{kind.lower()}: {len(changed)} of {len(eco)} differ")
        if kind == "NETS":
            new = [name for name in changed if name not in base]
            moved = [name for name in changed if name in base and name not in touched]
            print(f"  new nets: {len(new)}; nets of release 1.1 with new wires: {len(changed) - len(new)}, "
                  f"of which {len(moved)} the patch list does not name (tie nets of used groups and neighbours)")
        for layer, count in sorted(layers.items()):
            print(f"  {layer}: {count} nets")
        for name in changed:
            print(f"  {name}")


if __name__ == "__main__":
    main()
