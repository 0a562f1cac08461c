"""Vectors of the inter-layer path's unit benches, from the reference model.

    python3 tb/unit/elr_il_vectors.py OUT_DIR

writes OUT_DIR/lane, OUT_DIR/pos and OUT_DIR/path/<test> for elr_upsample_lane_tb,
elr_pos_gen_tb and elr_il_path_tb (+vectors=OUT_DIR/...).
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import elr_model as elr  # noqa: E402

CHROMA_PHASE_ROWS = {False: 5, True: 1}


def write_lines(path, values, digits):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


# upsampling lane: one 8x8 window a line

def single_position(memory, window, chroma, cr, phase_x, phase_y):
    """The model's sample for one window whose taps start at column 0 and row 0.

    Base offsets and phases are chosen so that xRef16 = 48 + phase_x (and likewise y),
    which puts the luma taps on columns and rows 0 to 7, the chroma taps on columns 2 to 5
    and on rows 4 to 7 (Cb) or 0 to 3 (Cr), as the lane takes them.
    """
    def axis(phase, reference):
        return (16 - phase) % 16, reference + (phase != 0)

    phase_param_x, offset_x = axis(phase_x, 3)
    phase_param_y, offset_y = axis(phase_y, CHROMA_PHASE_ROWS[cr] if chroma else 3)
    geometry = elr.Geometry(65536, 65536, 0, 0, offset_x, offset_y, phase_param_x, phase_param_y)
    address = elr.WINDOW_BASE
    if chroma:
        memory.put_plane(address, 32, window, interleave=0)
        plane = elr.Plane(memory, address, 32, 8, 8, elr.CB)
    else:
        memory.put_plane(address, 16, window)
        plane = elr.Plane(memory, address, 16, 8, 8, elr.LUMA)
    return int(elr.upsample(plane, 0, 0, 1, 1, geometry)[0, 0])


def sign_window(chroma, cr, phase_x, phase_y, largest):
    """Samples at 0 or 1023 that follow the signs of both filters, for the largest or smallest sums."""
    table = elr.RESAMPLE_CHROMA_TAPS if chroma else elr.RESAMPLE_LUMA_TAPS
    first_column = 2 if chroma else 0
    first_row = (0 if cr else 4) if chroma else 0
    horizontal = np.zeros(8, dtype=np.int64)
    vertical = np.zeros(8, dtype=np.int64)
    horizontal[first_column:first_column + len(table[0])] = table[phase_x]
    vertical[first_row:first_row + len(table[0])] = table[phase_y]
    window = np.zeros((8, 8), dtype=np.int64)
    for row in range(8):
        wanted = vertical[row] >= 0 if largest else vertical[row] < 0
        window[row] = np.where((horizontal > 0) == wanted, 1023, 0)
    return window


def lane_vectors(out, rng, count=2400):
    memory = elr.Memory()
    lines = []
    for index in range(count):
        chroma = index % 3 != 0
        cr = chroma and index % 3 == 2
        pattern = index % 8 if index < 800 else 0
        phase_x = int(rng.integers(7, 10) if pattern >= 6 else rng.integers(0, 16))
        phase_y = int(rng.integers(7, 10) if pattern >= 6 else rng.integers(0, 16))
        columns = np.arange(8)[None, :]
        rows = np.arange(8)[:, None]
        if pattern == 1:
            window = np.broadcast_to((columns % 2 == 0) * 1023, (8, 8))
        elif pattern == 2:
            window = np.broadcast_to((columns % 2 == 1) * 1023, (8, 8))
        elif pattern == 3:
            window = ((rows + columns) % 2 == 0) * 1023
        elif pattern == 4:
            window = rng.integers(0, 2, (8, 8)) * 1023
        elif pattern >= 6:
            window = sign_window(chroma, cr, phase_x, phase_y, pattern == 6)
        else:
            window = rng.integers(0, 1024, (8, 8))
        window = np.ascontiguousarray(window, dtype=np.int64)
        expected = single_position(memory, window, chroma, cr, phase_x, phase_y)
        value = 0
        for row in range(8):
            for column in range(8):
                value |= int(window[row, column]) << ((row * 8 + column) * 10)
        value |= expected << 640
        value |= phase_x << 650 | phase_y << 654 | int(chroma) << 658 | int(cr) << 659
        lines.append(value)
    write_lines(out / "lane" / "items.hex", lines, 165)
    write_lines(out / "lane" / "count.hex", [count], 8)


# position generator: start values of a pass, then the model's positions

def accumulator(position, scale, el_offset, bl_offset, phase):
    add = -((scale * phase + 8) >> 4)
    return (position - el_offset) * scale + add + 2048 + (bl_offset << 16)


def pos_vectors(out, rng, count=400):
    lines = []
    for index in range(count):
        chroma = index % 2 == 1
        scale_x = (32768, 43691, int(rng.integers(32768, 43692)))[index % 3]
        scale_y = (32768, 43691, int(rng.integers(32768, 43692)), 39321)[index % 4]
        el_x, el_y = (int(v) for v in rng.integers(-40, 41, 2))
        bl_x, bl_y = (int(v) for v in rng.integers(-12, 13, 2))
        phase_x, phase_y = (int(v) for v in rng.integers(0, 16, 2))
        width = 2 * int(rng.integers(1, 9))
        height = int(rng.integers(1, 65 if index % 5 == 0 else 13))
        x = int(rng.integers(0, 400))
        y = int(rng.integers(0, 400))
        x_ref, x_phase = elr.reference_positions(x, width, scale_x, el_x, bl_x, phase_x)
        y_ref, y_phase = elr.reference_positions(y, height, scale_y, el_y, bl_y, phase_y)
        # window origin: the first tap of the first column lands on window column 0 to 7
        origin = int(x_ref[0]) - 3 - int(rng.integers(0, 8))
        start_x = accumulator(x, scale_x, el_x, bl_x, phase_x) - ((origin + 3) << 16)
        start_y = accumulator(y, scale_y, el_y, bl_y, phase_y) & 0xFFFF
        assert 0 <= start_x < 8 << 16
        header = start_x | start_y << 24 | scale_x << 40 | scale_y << 56
        header |= width << 72 | height << 80 | int(chroma) << 88
        lines.append(header | 1 << 95)
        for column in range(width):
            select = int(x_ref[column]) - 3 - origin
            assert 0 <= select < 21
            lines.append(select | int(x_phase[column]) << 8)
        for row in range(height):
            step = int(y_ref[row + 1] - y_ref[row]) if row + 1 < height else 0
            assert step in (0, 1)
            lines.append(int(y_phase[row]) | step << 8)
    write_lines(out / "pos" / "passes.hex", lines, 24)
    write_lines(out / "pos" / "count.hex", [len(lines), count], 8)


# whole path: configurations, base pictures, passes and the model's samples

class PathCase:
    def __init__(self, rng):
        self.rng = rng
        self.memory = elr.Memory()
        self.configs = []
        self.passes = []
        self.samples = []
        self.next_address = elr.WINDOW_BASE

    def allocate(self, size):
        address = self.next_address
        self.next_address += (size + 0xFFF) & ~0xFFF
        assert self.next_address <= elr.WINDOW_BASE + elr.WINDOW_BYTES
        return address

    def plane_with_junk(self, rows, pitch):
        address = self.allocate(rows * pitch)
        first = (address - elr.WINDOW_BASE) // 2
        self.memory.words[first:first + rows * pitch // 2] = self.rng.integers(0, 1 << 16, rows * pitch // 2)
        return address

    def configure(self, el_size, bl_size, el_offset=(0, 0), bl_offset=(0, 0), phase=(0, 0, 0, 4)):
        el_width, el_height = el_size
        bl_width, bl_height = bl_size
        scale = tuple((b * 65536 + e // 2) // e for b, e in zip(bl_size, el_size))
        assert all(elr.SCALE_MIN <= value <= elr.SCALE_MAX for value in scale)
        pitch = (2 * bl_width + 15) // 16 * 16 + 16
        banks = []
        for _ in range(2):
            luma_address = self.plane_with_junk(bl_height, pitch)
            chroma_address = self.plane_with_junk(bl_height // 2, pitch)
            luma = self.rng.integers(0, 1024, (bl_height, bl_width))
            cb = self.rng.integers(0, 1024, (bl_height // 2, bl_width // 2))
            cr = self.rng.integers(0, 1024, (bl_height // 2, bl_width // 2))
            self.memory.put_picture(luma_address, chroma_address, pitch, luma, cb, cr, junk_rng=self.rng)
            banks.append((luma_address, chroma_address))
        config = dict(el=el_size, bl=bl_size, scale=scale, el_offset=el_offset, bl_offset=bl_offset,
                      phase=phase, pitch=pitch, banks=banks)
        self.configs.append(config)

    def geometry(self, chroma):
        config = self.configs[-1]
        (el_x, el_y), (bl_x, bl_y) = config["el_offset"], config["bl_offset"]
        phase = config["phase"]
        if chroma:
            return elr.Geometry(*config["scale"], el_x >> 1, el_y >> 1, bl_x >> 1, bl_y >> 1, phase[2], phase[3])
        return elr.Geometry(*config["scale"], el_x, el_y, bl_x, bl_y, phase[0], phase[1])

    def plane(self, bank, component):
        config = self.configs[-1]
        luma_address, chroma_address = config["banks"][bank]
        width, height = config["bl"]
        if component == elr.LUMA:
            return elr.Plane(self.memory, luma_address, config["pitch"], width, height, component)
        return elr.Plane(self.memory, chroma_address, config["pitch"], width // 2, height // 2, component)

    def send_pass(self, chroma, x, y, width, height, bank, drain=False, measure=False, rate=0):
        scale = 2 if chroma else 1
        ctb_x = x * scale // 64
        ctb_y = y * scale // 64
        if chroma:
            blue = elr.upsample(self.plane(bank, elr.CB), x, y, width, height, self.geometry(True))
            red = elr.upsample(self.plane(bank, elr.CR), x, y, width, height, self.geometry(True))
            for row in range(height):
                for column in range(0, width, 2):
                    self.samples.extend(int(v) for v in blue[row, column:column + 2])
                    self.samples.extend(int(v) for v in red[row, column:column + 2])
        else:
            luma = elr.upsample(self.plane(bank, elr.LUMA), x, y, width, height, self.geometry(False))
            self.samples.extend(int(v) for v in luma.ravel())
        value = (len(self.configs) - 1) | int(chroma) << 4 | x << 5 | y << 17 | width << 29 | height << 34
        value |= bank << 41 | ctb_x << 42 | ctb_y << 48 | int(drain) << 54 | int(measure) << 55 | rate << 56
        self.passes.append(value)

    # a block of one component plane, cut as the scheduler cuts it
    def send_block(self, chroma, x, y, width, height, bank):
        limit = 256 if chroma else 512
        for strip in range(0, width, 16):
            strip_width = min(16, width - strip)
            rows = min(64, limit // strip_width)
            for top in range(0, height, rows):
                self.send_pass(chroma, x + strip, y + top, strip_width, min(rows, height - top), bank)

    def random_blocks(self, count):
        el_width, el_height = self.configs[-1]["el"]
        sent = 0
        while sent < count:
            ctb_x = int(self.rng.integers(0, (el_width + 63) // 64))
            ctb_y = int(self.rng.integers(0, (el_height + 63) // 64))
            width = 4 * int(self.rng.integers(1, 17))
            height = 4 * int(self.rng.integers(1, 17))
            x = ctb_x * 64 + 4 * int(self.rng.integers(0, (64 - width) // 4 + 1))
            y = ctb_y * 64 + 4 * int(self.rng.integers(0, (64 - height) // 4 + 1))
            if x + width > el_width or y + height > el_height:
                continue
            bank = int(self.rng.integers(0, 2))
            comp = int(self.rng.integers(1, 4))
            if comp & 1:
                self.send_block(False, x, y, width, height, bank)
            if comp & 2:
                self.send_block(True, x // 2, y // 2, width // 2, height // 2, bank)
            sent += 1

    # each pass once to fetch its window, then again with the window resident
    def latency_passes(self):
        for index in range(64):
            chroma = index % 2 == 1
            if chroma:
                x, y = 32 + 2 * (index % 8), 2 * (index % 8)
                width = 16 if index % 4 < 2 else 4
            else:
                x, y = 64 + 4 * (index % 12), 4 * (index % 8)
                width = 16 if index % 4 < 2 else 8
            self.send_pass(chroma, x, y, width, 8, 0, drain=True)
            self.send_pass(chroma, x, y, width, 8, 0, drain=True, measure=True)

    def rate_passes(self, chroma, width, height, count):
        self.send_pass(chroma, 0, 0, width, height, 0, drain=True)
        span = 32 if chroma else 64
        for index in range(count):
            rate = 1 if index == 0 else (2 if index == count - 1 else 0)
            self.send_pass(chroma, (index % (span // width)) * width, 0, width, height, 0,
                           drain=index == 0, rate=rate)

    def write(self, folder):
        words = []
        for config in self.configs:
            (el_width, el_height), (bl_width, bl_height) = config["el"], config["bl"]
            phase = config["phase"]
            packed_phase = phase[0] | phase[1] << 4 | phase[2] << 8 | phase[3] << 12
            fields = [el_width, el_height, bl_width, bl_height, *config["scale"],
                      config["el_offset"][0] & 0x3FFF, config["el_offset"][1] & 0x3FFF,
                      config["bl_offset"][0] & 0x3FFF, config["bl_offset"][1] & 0x3FFF,
                      packed_phase, config["pitch"] >> 4]
            for luma_address, chroma_address in config["banks"]:
                fields.extend([luma_address >> 4, chroma_address >> 4])
            assert len(fields) == 16
            words.extend(fields)
        write_lines(folder / "configs.hex", words, 8)
        write_lines(folder / "passes.hex", self.passes, 16)
        write_lines(folder / "samples.hex", self.samples, 3)
        write_lines(folder / "count.hex", [len(self.configs), len(self.passes), len(self.samples)], 8)
        with open(folder / "mem.hex", "w") as out:
            out.write("\n".join(self.memory.hex_lines()) + "\n")


PLAIN = dict(el_offset=(0, 0), bl_offset=(0, 0), phase=(0, 0, 0, 4))
SMALL = dict(el_offset=(-6, 8), bl_offset=(2, -3), phase=(2, 5, 3, 2))
INSIDE = dict(el_offset=(44, 26), bl_offset=(-7, 5), phase=(13, 7, 6, 11))


def path_vectors(out, seed):
    tests = {}

    case = PathCase(np.random.default_rng(seed))
    case.configure((256, 128), (128, 64), **PLAIN)
    case.random_blocks(24)
    case.configure((192, 128), (128, 85), **SMALL)
    case.random_blocks(24)
    case.configure((200, 136), (132, 90), el_offset=(-6, 8), bl_offset=(2, -3), phase=(15, 9, 12, 4))
    case.random_blocks(24)
    tests["mixed"] = case

    case = PathCase(np.random.default_rng(seed + 1))
    case.configure((256, 128), (128, 64), **INSIDE)
    case.random_blocks(24)
    case.configure((192, 128), (128, 85), **INSIDE)
    case.random_blocks(24)
    tests["offsets"] = case

    case = PathCase(np.random.default_rng(seed + 2))
    case.configure((256, 128), (128, 64), **PLAIN)
    case.latency_passes()
    case.configure((192, 128), (128, 85), **SMALL)
    case.latency_passes()
    tests["latency"] = case

    case = PathCase(np.random.default_rng(seed + 3))
    case.configure((256, 128), (128, 64), **PLAIN)
    case.rate_passes(False, 16, 32, 8)
    case.rate_passes(False, 16, 16, 8)
    case.rate_passes(False, 8, 8, 16)
    case.rate_passes(True, 16, 16, 8)
    case.rate_passes(True, 4, 4, 16)
    case.configure((192, 128), (128, 85), **SMALL)
    case.rate_passes(False, 16, 32, 8)
    case.rate_passes(True, 16, 16, 8)
    tests["rate"] = case

    case = PathCase(np.random.default_rng(seed + 4))
    case.configure((192, 128), (128, 85), **SMALL)
    case.random_blocks(30)
    tests["stalls"] = case

    for name, case in tests.items():
        case.write(out / "path" / name)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/unit/il")
    lane_vectors(out, np.random.default_rng(11))
    pos_vectors(out, np.random.default_rng(12))
    path_vectors(out, 13)


if __name__ == "__main__":
    main()
