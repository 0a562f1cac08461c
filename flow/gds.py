"""Streams the final DEF to GDS with the layouts of the kit's cells.

gds.py FINAL.def OUT.gds
Reads LEF and layer mapping from the platform's KLayout technology, replaces
each cell's LEF view by its GDS layout and keeps the cells as instances. The
kit draws no layout for the fakeram macros, so those cells stay empty.
"""
import os
import re
import sys

import klayout.db as db


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    tech_lef = os.environ["TECH_LEF"]
    cell_lefs = os.environ["CELL_LEFS"].split()
    macro_lefs = os.environ["MACRO_LEFS"].split()

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # the technology's own LEF path counts from its base folder, so every LEF is named in full
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in [tech_lef] + cell_lefs + macro_lefs]

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    macros = set()
    for path in macro_lefs:
        macros |= lef_macros(path)
    masters = set(macros)
    for path in cell_lefs:
        masters |= lef_macros(path)
    replaced = [cell for cell in layout.each_cell() if cell.name in masters]
    for cell in replaced:
        cell.clear()

    gds_files = sorted(
        os.path.join(platform, "gds", name)
        for name in os.listdir(os.path.join(platform, "gds"))
        if re.search(r"_(L|SL)_\d+a?\.gds$", name)
    )
    for path in gds_files:
        layout.read(path)

    # cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = sorted(cell.name for cell in replaced if cell.is_empty())
    unexpected = [name for name in empty if name not in macros]
    for name in empty:
        print(f"gds: {name} has no layout in the kit")
    if unexpected:
        print(f"gds: standard cells without layout: {' '.join(unexpected)}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"gds: wrote {gds_path}, top {top.name}, {len(replaced)} cells from the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
