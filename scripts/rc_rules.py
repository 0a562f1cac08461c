#!/usr/bin/env python3
"""Copy of an OpenRCX rules file with the capacitance of chosen metal layers scaled.

rc_rules.py SOURCE OUTPUT [LAYER FACTOR ...]
Every capacitance column (coupling and fringe) of the OVER, UNDER, OVERUNDER and DIAGUNDER tables of
each named layer (M2 for Metal 2) is multiplied by its factor. Resistance (RESOVER and the last
column) and the distances stay as they are.
"""
import re
import sys

TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|"
                    r"END DensityModel \d+|WIDTH Table \d+ entries:.*|DIST count \d+ width \S+|END DIST)$")


def scaled(source, factors):
    layers_seen = set()
    factor = None
    in_table = False
    lines = []
    for number, line in enumerate(source.splitlines(), 1):
        text = line.strip()
        table = TABLE.match(text)
        if table:
            layer = f"M{table.group(1)}"
            layers_seen.add(layer)
            factor = factors.get(layer) if table.group(2) != "RESOVER" else None
            lines.append(line)
            continue
        if text.startswith("DIST count"):
            in_table = True
        elif text == "END DIST":
            in_table = False
        if not text or HEADER.match(text):
            lines.append(line)
            continue
        fields = text.split()
        if not in_table or len(fields) != 4:
            raise SystemExit(f"line {number} not understood: {text}")
        values = [float(field) for field in fields]
        if factor is not None:
            values[1] *= factor
            values[2] *= factor
            lines.append(" ".join([fields[0], f"{values[1]:.6g}", f"{values[2]:.6g}", fields[3]]))
        else:
            lines.append(line)
    missing = set(factors) - layers_seen
    if missing:
        raise SystemExit(f"no tables for {' '.join(sorted(missing))}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        raise SystemExit(__doc__)
    source, output = sys.argv[1:3]
    factors = {}
    for layer, value in zip(sys.argv[3::2], sys.argv[4::2]):
        if not re.fullmatch(r"M\d+", layer):
            raise SystemExit(f"not a metal layer: {layer}")
        factors[layer] = float(value)
        if not 0.5 <= factors[layer] <= 2.0:
            raise SystemExit(f"{layer}: factor {value} outside 0.5 to 2")
    with open(source) as stream:
        text = scaled(stream.read(), factors)
    with open(output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
