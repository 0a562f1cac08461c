#!/usr/bin/env python3
"""The design file of a patched copy: eco_design.py DESIGN.json COPY > OUT.json

Every RTL and bench path under rtl/ or tb/ is moved into COPY, a folder below the project's root;
other paths (test data, the model, the specification) stay as they are.
"""
import json
import sys

COPIED = ("rtl/", "tb/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    design_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_path) as stream:
        design = json.load(stream)
    for section in (design, design["bench"]):
        for key in ("files", "inc"):
            section[key] = [moved(path, copy) for path in section.get(key, [])]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
