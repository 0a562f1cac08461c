"""Routing demand against track capacity after placement, from the global router's guides.

python3 scripts/congestion_map.py GUIDES DEF OUT.png

Each guide box on M2 to M7 adds one track of demand to every gcell that it
covers. Capacity is the gcell's width over the layer's pitch, and none on M2
to M4 over an SRAM. The map shows the sum over the layers in tiles of four by
four gcells, blue at 30% or less, red at 100% or more, grey over SRAMs.
"""
import re
import struct
import sys
import zlib

import numpy as np

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BLOCKED_BY_SRAM = ("M2", "M3", "M4")
TILE = 4
SCALE = 3


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    srams = []
    for name, master, x, y, orient in re.findall(r"^\s+- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M):
        srams.append((master, int(x), int(y)))
    return units, die, srams


def main():
    guides, def_path, out = sys.argv[1:4]
    units, die, srams = read_def(def_path)
    boxes = []
    gcell = None
    with open(guides) as f:
        for line in f:
            words = line.split()
            if len(words) == 5 and words[4] in PITCH:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                boxes.append((x0, y0, x1, y1, words[4]))
                size = min(x1 - x0, y1 - y0)
                gcell = size if gcell is None else min(gcell, size)
    if not boxes:
        sys.exit(f"congestion_map: no guides in {guides}")
    nx, ny = die[2] // gcell + 1, die[3] // gcell + 1
    demand = {layer: np.zeros((ny, nx)) for layer in PITCH}
    for x0, y0, x1, y1, layer in boxes:
        demand[layer][y0 // gcell:(y1 - 1) // gcell + 1, x0 // gcell:(x1 - 1) // gcell + 1] += 1
    capacity = {layer: np.full((ny, nx), gcell / units / pitch) for layer, pitch in PITCH.items()}
    sram_size = {}
    for lef in sys.argv[4:]:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sram_size[master] = (float(words[1]), float(words[3]))
    covered = np.zeros((ny, nx), dtype=bool)
    for master, x, y in srams:
        if master not in sram_size:
            sys.exit(f"congestion_map: no size for {master}; give the SRAMs' LEFs")
        width, height = (int(value * units) for value in sram_size[master])
        covered[y // gcell:(y + height) // gcell, x // gcell:(x + width) // gcell] = True
    for layer in BLOCKED_BY_SRAM:
        capacity[layer][covered] = 0

    def tiles(grid):
        rows, cols = grid.shape
        grid = grid[:rows - rows % TILE, :cols - cols % TILE]
        return grid.reshape(rows // TILE, TILE, cols // TILE, TILE).sum(axis=(1, 3))

    total_demand = sum(tiles(grid) for grid in demand.values())
    total_capacity = sum(tiles(grid) for grid in capacity.values())
    open_tiles = tiles(covered.astype(float)) < TILE * TILE
    use = np.where(total_capacity > 0, total_demand / np.maximum(total_capacity, 1e-9), 0.0)
    shares = [100.0 * (use[open_tiles] > level).mean() for level in (0.8, 0.9, 1.0)]
    print(f"tiles of {TILE * gcell / units:.2f} um outside SRAMs: {open_tiles.sum()}, mean use {use[open_tiles].mean():.2f}, "
          f"over 80% {shares[0]:.1f}%, over 90% {shares[1]:.1f}%, over 100% {shares[2]:.1f}%")
    for layer in PITCH:
        layer_use = tiles(demand[layer]) / np.maximum(tiles(capacity[layer]), 1e-9)
        mask = tiles(capacity[layer]) > 0
        print(f"  {layer}: mean use {layer_use[mask].mean():.2f}, tiles over 90% {100.0 * (layer_use[mask] > 0.9).mean():.1f}%")
    order = np.argsort(-np.where(open_tiles, use, 0).ravel())[:5]
    for index in order:
        row, col = divmod(index, use.shape[1])
        print(f"  crowded tile at ({(col + 0.5) * TILE * gcell / units:.1f}, {(row + 0.5) * TILE * gcell / units:.1f}) um: {100 * use[row, col]:.0f}%")

    rows = []
    for row in range(use.shape[0] - 1, -1, -1):
        line = bytearray()
        for col in range(use.shape[1]):
            if not open_tiles[row, col]:
                pixel = (90, 90, 90)
            else:
                level = min(max((use[row, col] - 0.3) / 0.7, 0.0), 1.0)
                pixel = (int(255 * level), int(200 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))
            line += bytes(pixel) * SCALE
        rows += [b"\0" + bytes(line)] * SCALE

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", use.shape[1] * SCALE, use.shape[0] * SCALE, 8, 2, 0, 0, 0)
    with open(out, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


main()
