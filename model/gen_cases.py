import argparse
import shutil
import sys
import time
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import elr_model as elr
from model.elr_model import Descriptor

ROOT = Path(__file__).resolve().parent.parent
ORDINARY = 0
THROUGHPUT = 1
LATENCY = 2
COUNT_ONLY = 3

SCALE_2 = 32768
SCALE_1P5 = 43691


def pack_pair(low, high):
    return (low & 0xFFFF) | (high & 0xFFFF) << 16


def pack_offset(left, top):
    return (left & 0x3FFF) | (top & 0x3FFF) << 16


def pack_phase(luma_x, luma_y, chroma_x, chroma_y):
    return luma_x | luma_y << 4 | chroma_x << 8 | chroma_y << 12


def sign_pattern(height, width, period):
    # 1023 where the half-sample filter tap is positive, so that all taps push one way
    columns = period[np.arange(width) % len(period)]
    rows = period[np.arange(height) % len(period)]
    return np.where(rows[:, None] == 1, columns[None, :], 1 - columns[None, :]) * 1023


LUMA_SIGNS = np.array([0, 1, 0, 1, 1, 0, 1, 0])
CHROMA_SIGNS = np.array([0, 1, 1, 0])


def temporal(ref_idx, mv_x, mv_y):
    return ("temporal", ref_idx, mv_x, mv_y)


def inter_layer(ref_idx=0):
    return ("inter_layer", ref_idx, 0, 0)


def block(x, y, width, height, l0=None, l1=None, comp=3, bank=0, resid=False):
    # a block never crosses a multiple of 64, as no prediction block leaves its coding tree block
    x -= max(0, x % 64 + width - 64)
    y -= max(0, y % 64 + height - 64)
    descriptor = Descriptor(x, y, width, height, comp=comp, bank=bank, resid=resid,
                            pred_l0=l0 is not None, pred_l1=l1 is not None)
    if l0 is not None:
        kind, descriptor.ref_idx_l0, descriptor.mv_l0_x, descriptor.mv_l0_y = l0
        descriptor.il_l0 = kind == "inter_layer"
    if l1 is not None:
        kind, descriptor.ref_idx_l1, descriptor.mv_l1_x, descriptor.mv_l1_y = l1
        descriptor.il_l1 = kind == "inter_layer"
    return descriptor


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.memory = elr.Memory()
        self.writes = []
        self.blocks = []
        self.next_address = elr.WINDOW_BASE

    def write(self, address, data):
        self.writes.append((address, data & 0xFFFFFFFF))

    def allocate(self, size):
        address = self.next_address
        self.next_address += (size + 0xFFF) & ~0xFFF
        assert self.next_address <= elr.WINDOW_BASE + elr.WINDOW_BYTES
        return address

    # picture geometry and memory

    def geometry(self, el_size, bl_size, scale, el_offset=(0, 0), bl_offset=(0, 0), phase=(0, 0, 0, 4)):
        self.el_width, self.el_height = el_size
        self.bl_width, self.bl_height = bl_size
        self.el_pitch = (2 * self.el_width + 15) & ~15
        self.bl_pitch = (2 * self.bl_width + 15) & ~15
        self.write(elr.EL_SIZE, self.el_width | self.el_height << 16)
        self.write(elr.BL_SIZE, self.bl_width | self.bl_height << 16)
        self.write(elr.SCALE, scale[0] | scale[1] << 16)
        self.write(elr.EL_OFFSET, pack_offset(*el_offset))
        self.write(elr.BL_OFFSET, pack_offset(*bl_offset))
        self.write(elr.PHASE, pack_phase(*phase))
        self.write(elr.EL_PITCH, self.el_pitch)
        self.write(elr.BL_PITCH, self.bl_pitch)

    def picture(self, width, height, pitch, luma=None, chroma=None, junk=True, columns=None):
        luma_address = self.allocate(pitch * height)
        chroma_address = self.allocate(pitch * height // 2)
        if luma is None:
            luma = self.random_plane(height, width, columns)
        if chroma is None:
            chroma_columns = None if columns is None else (columns[0] // 2, columns[1] // 2)
            chroma = [self.random_plane(height // 2, width // 2, chroma_columns) for _ in range(2)]
        self.memory.put_picture(luma_address, chroma_address, pitch, luma, chroma[0], chroma[1],
                                junk_rng=self.rng if junk else None)
        return luma_address, chroma_address

    def random_plane(self, height, width, columns=None):
        plane = self.rng.integers(0, 1024, (height, width))
        if columns is not None:
            # content only where the blocks look, so that the memory image stays small
            mask = np.zeros(width, dtype=bool)
            mask[columns[0]:columns[1]] = True
            plane[:, ~mask] = 0
        return plane

    def reference(self, **options):
        return self.picture(self.el_width, self.el_height, self.el_pitch, **options)

    def base(self, **options):
        return self.picture(self.bl_width, self.bl_height, self.bl_pitch, **options)

    def slots(self, pictures):
        # slots without a picture of their own point at the first one, so that no slot names memory outside the case
        for slot in range(16):
            luma_address, chroma_address = pictures[slot] if slot < len(pictures) else pictures[0]
            self.write(elr.slot_luma(slot), luma_address)
            self.write(elr.slot_chroma(slot), chroma_address)

    def bank(self, bank, base, l0_slots=(), l1_slots=(), wp=0, weights=None):
        self.write(elr.bank_register(bank, elr.BL_LUMA), base[0])
        self.write(elr.bank_register(bank, elr.BL_CHROMA), base[1])
        for ref_list, slots in enumerate((l0_slots, l1_slots)):
            for index, slot in enumerate(slots):
                self.write(elr.list_slot(bank, ref_list, index), slot)
        if wp is not None:
            self.weighting(bank, wp, weights)

    def weighting(self, bank, wp, weights=None):
        for (ref_list, index, component), (weight, offset) in (weights or {}).items():
            self.write(elr.list_weight(bank, ref_list, index, component), pack_pair(weight, offset) & 0x00FF01FF)
        self.write(elr.bank_register(bank, elr.WP), wp)

    def random_weights(self, denominators, indices=4):
        weights = {}
        for ref_list in range(2):
            for index in range(indices):
                for component in range(3):
                    denominator = denominators[0] if component == 0 else denominators[1]
                    weight = (1 << denominator) + int(self.rng.integers(-40, 41))
                    weights[ref_list, index, component] = (weight, int(self.rng.integers(-24, 25)))
        return weights

    # blocks

    def add(self, descriptor, section=ORDINARY, extreme=0.01):
        residuals = []
        if descriptor.resid:
            count = descriptor.samples()
            values = np.round(self.rng.normal(0, 40, count)).astype(np.int64)
            pick = self.rng.random(count) < extreme
            values[pick] = self.rng.choice([-32768, 32767, -1024, 1023], int(pick.sum()))
            residuals = [pack_pair(int(values[i]), int(values[i + 1])) for i in range(0, count, 2)]
        self.blocks.append((descriptor, section, residuals))

    def check_sections(self):
        previous = None
        for descriptor, section, _ in self.blocks:
            if section == THROUGHPUT:
                assert len(descriptor.lists()) == 2 and (descriptor.width, descriptor.height) == (8, 8)
            if section == LATENCY:
                assert descriptor.inter_layer_block() and descriptor.resid
                assert (previous.x >> 6, previous.y >> 6) == (descriptor.x >> 6, descriptor.y >> 6)
                assert previous.inter_layer_block() and previous.bank == descriptor.bank
            previous = descriptor

    def build(self, lanes):
        self.check_sections()
        model = elr.Model(self.memory, lanes)
        for address, data in self.writes:
            model.write(address, data)
        assert not model.registers.ratio_error
        expect = []
        resid = []
        blocks = []
        for descriptor, section, residuals in self.blocks:
            blocks.append(f"{section:02x}{len(expect):08x}{len(resid):08x}")
            result = model.block(descriptor, residuals)
            expect.extend(result.beats)
            resid.extend(residuals)
        return expect, resid, blocks

    def save(self, folder, lanes):
        expect, resid, blocks = self.build(lanes)
        planes = self.memory.plane_ranges()
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        counts = [len(self.writes), len(self.blocks), len(resid), len(expect), len(planes)]
        files = {
            "counts.hex": [f"{value:08x}" for value in counts],
            "regs.hex": [f"{address:03x}{data:08x}" for address, data in self.writes],
            "mem.hex": self.memory.hex_lines(),
            "planes.hex": [f"{first:08x}{last:08x}" for first, last in planes],
            "desc.hex": [f"{descriptor.pack():040x}" for descriptor, _, _ in self.blocks],
            "resid.hex": [f"{beat:08x}" for beat in resid],
            "expect.hex": [f"{beat:08x}" for beat in expect],
            "blocks.hex": blocks,
        }
        for name, lines in files.items():
            (folder / name).write_text("".join(line + "\n" for line in lines))
        return counts


# cases

def small():
    case = Case("small", 101)
    case.geometry((128, 64), (64, 32), (SCALE_2, SCALE_2))
    pictures = [case.reference(junk=False) for _ in range(2)]
    case.slots(pictures)
    case.bank(0, case.base(junk=False), l0_slots=(0, 1), l1_slots=(1, 0))
    case.bank(1, case.base(junk=False), l0_slots=(1, 0), l1_slots=(0, 1), wp=0x1 | 6 << 4 | 5 << 8,
              weights=case.random_weights((6, 5), 2))

    case.add(block(0, 0, 16, 16, l0=temporal(0, 5, -3), resid=True))
    case.add(block(16, 0, 16, 16, l0=inter_layer(), resid=True))
    case.add(block(32, 0, 8, 8, l0=temporal(0, -6, 2), l1=temporal(0, 9, 14), bank=1))
    case.add(block(40, 0, 8, 8, l0=inter_layer(), comp=2, bank=1))
    case.add(block(64, 8, 32, 8, l0=temporal(1, 3, 7), comp=1, bank=1))
    case.add(block(96, 16, 16, 8, l0=inter_layer(), l1=temporal(1, -11, 6), resid=True))
    case.add(block(0, 32, 24, 12, l1=temporal(1, 17, -2)))
    case.add(block(64, 32, 16, 16, l0=inter_layer(1), bank=1))
    case.add(block(120, 60, 8, 4, l0=temporal(0, 1600, 1203), resid=True))
    case.add(block(32, 48, 16, 16, l0=temporal(1, -1, -1), l1=temporal(0, 2, 2), resid=True))
    return case


def workload():
    case = Case("workload", 102)
    rng = case.rng
    case.geometry((256, 128), (128, 64), (SCALE_2, SCALE_2))
    case.write(elr.AXI_ATTR, 0x23)
    pictures = [case.reference() for _ in range(4)]
    case.slots(pictures)
    case.bank(0, case.base(), l0_slots=(0, 1, 2, 3), l1_slots=(1, 2, 3, 0))
    case.bank(1, case.base(), l0_slots=(3, 2, 1, 0), l1_slots=(2, 3, 0, 1), wp=0x3 | 6 << 4 | 5 << 8,
              weights=case.random_weights((6, 5)))

    # preamble
    case.add(block(0, 0, 16, 16, l0=temporal(0, 6, -5), resid=True))
    case.add(block(16, 0, 16, 16, l0=inter_layer(), resid=True))
    case.add(block(32, 0, 16, 8, l0=temporal(1, -9, 3), l1=temporal(2, 14, 21), bank=1))
    case.add(block(64, 0, 32, 32, l0=temporal(2, -30, 17), bank=1, resid=True))
    case.add(block(96, 0, 8, 8, l1=inter_layer(1), comp=2, bank=1))
    case.add(block(128, 0, 16, 16, l0=inter_layer(), l1=temporal(0, 7, -13)))
    case.add(block(128, 16, 64, 16, l0=temporal(3, 25, -6), comp=1))
    case.add(block(200, 4, 24, 12, l1=temporal(1, -3, 2), bank=1))

    # 8x8 bi-predicted section; neighbours share reference lines, so only part of each block misses
    for row in range(6):
        bank = row % 2
        for column in range(16):
            jitter = rng.integers(-3, 4, 4)
            ref_idx = 1 if column % 7 == 6 else 0
            case.add(block(8 * column, 32 + 8 * row, 8, 8,
                           l0=temporal(ref_idx, -13 + int(jitter[0]), 7 + int(jitter[1])),
                           l1=temporal(0, 22 + int(jitter[2]), -9 + int(jitter[3])),
                           bank=bank, resid=column % 2 == 1), THROUGHPUT)

    # inter-layer blocks; each measured one follows a block of its own CTB
    for ctb_x, ctb_y in ((2, 0), (3, 0), (2, 1), (3, 1), (0, 1)):
        x, y = 64 * ctb_x, 64 * ctb_y
        bank = (ctb_x + ctb_y) % 2
        case.add(block(x, y, 16, 16, l0=inter_layer(), bank=bank))
        case.add(block(x + 24, y + 8, 8, 8, l0=inter_layer(), bank=bank, resid=True), LATENCY)
        case.add(block(x + 32, y + 32, 16, 16, l1=inter_layer(2), bank=bank, resid=True), LATENCY)
        case.add(block(x + 8, y + 40, 8, 8, l0=inter_layer(), comp=2, bank=bank, resid=True), LATENCY)

    # larger blocks, uni- and bi-predicted, residuals on and off
    case.add(block(192, 64, 64, 64, l0=temporal(0, -41, 23), resid=True))
    case.add(block(0, 80, 32, 32, l0=temporal(1, 10, -6), l1=temporal(3, -7, 9), bank=1))
    case.add(block(64, 112, 64, 16, l0=temporal(2, 1, 1), l1=inter_layer(1), resid=True))
    case.add(block(248, 0, 8, 64, l0=temporal(1, 4, 8), bank=1, resid=True))
    case.add(block(180, 100, 12, 20, l1=temporal(2, -2, -7)))
    case.add(block(32, 80, 16, 32, l0=temporal(3, 100, -60), comp=2, bank=1))
    return case


def il_offsets():
    # At exactly 2.0 a block grid of four samples starts luma windows at four of the eight
    # positions of a word only, so the horizontal factor is set slightly below 2.0.
    case = Case("il_offsets", 103)
    scale_x = 33280
    case.geometry((256, 128), (130, 64), (scale_x, SCALE_2))
    pictures = [case.reference(junk=False)]
    case.slots(pictures)
    case.bank(0, case.base(junk=False))
    case.bank(1, case.base(junk=False), wp=None)

    luma_starts = set()
    chroma_starts = set()
    for ctb_y in range(2):
        for ctb_x in range(4):
            x0, y0 = 64 * ctb_x, 64 * ctb_y
            case.add(block(x0, y0, 16, 16, l0=inter_layer()))
            for step in range(8):
                width = 16 if step == 4 else 8
                x = min(x0 + 4 * ((3 * step + ctb_y) % 16), 256 - width)
                y = y0 + 16 + 4 * step
                comp = 2 if step % 2 else 3
                case.add(block(x, y, width, 8, l0=inter_layer(), comp=comp, resid=True), LATENCY)
                if comp == 3:
                    x_ref, _ = elr.reference_positions(x, 1, scale_x, 0, 0, 0)
                    luma_starts.add(max(int(x_ref[0]) - 3, 0) % 8)
                else:
                    x_ref, _ = elr.reference_positions(x // 2, 1, scale_x, 0, 0, 0)
                    chroma_starts.add(2 * (max(int(x_ref[0]) - 1, 0) % 4))
    assert luma_starts == set(range(8)), luma_starts
    assert chroma_starts == {0, 2, 4, 6}, chroma_starts

    # both lists inter-layer, so every block is an inter-layer block; bank 1 weights bi-prediction explicitly
    case.weighting(1, 0x2 | 6 << 4 | 5 << 8, case.random_weights((6, 5)))
    rng = case.rng
    sizes = ((4, 16, 2), (24, 16, 3), (8, 8, 3), (16, 16, 1), (4, 16, 2), (24, 16, 1), (32, 8, 3), (8, 32, 2),
             (16, 4, 3), (24, 16, 3))
    turn = 0
    for ctb_y in range(2):
        for ctb_x in range(4):
            x0, y0 = 64 * ctb_x, 64 * ctb_y
            bank = (ctb_x + ctb_y) % 2
            case.add(block(x0 + 48, y0 + 48, 16, 16, l0=inter_layer(), bank=bank))
            for step in range(5):
                width, height, comp = sizes[turn % len(sizes)]
                turn += 1
                x = x0 + 4 * int(rng.integers(0, (64 - width) // 4 + 1))
                y = y0 + 4 * int(rng.integers(0, (64 - height) // 4 + 1))
                indices = int(rng.integers(0, 4)), int(rng.integers(0, 4))
                case.add(block(x, y, width, height, l0=inter_layer(indices[0]), l1=inter_layer(indices[1]), comp=comp,
                               bank=bank, resid=True), LATENCY)
    return case


def edges():
    case = Case("edges", 104)
    rng = case.rng
    case.geometry((64, 64), (32, 32), (SCALE_2, SCALE_2))
    pictures = [case.reference() for _ in range(2)]
    case.slots(pictures)
    case.bank(0, case.base(), l0_slots=(0, 1), l1_slots=(1, 0))
    case.bank(1, case.base(), l0_slots=(1, 0), l1_slots=(0, 1), wp=0x3 | 5 << 4 | 4 << 8,
              weights=case.random_weights((5, 4), 2))
    width, height = 64, 64

    def target(direction, x, y):
        far = (-200, width + 150), (-180, height + 120)
        near = (-3, width - 5), (-4, height - 3)
        sides = [
            (far[0][0], y), (far[0][1], y), (x, far[1][0]), (x, far[1][1]),
            (-300, -300), (width + 200, -250), (-220, height + 300), (width + 260, height + 270),
            (near[0][0], y), (near[0][1], y), (x, near[1][0]), (x, near[1][1]),
            (-6, -5), (width - 3, -7), (-5, height - 2), (width - 6, height - 4),
        ]
        return sides[direction % len(sides)]

    def vector(position, aim, fraction):
        # eighth chroma samples: the luma fraction is fraction & 3
        return 8 * ((aim - position) // 2) + fraction

    # every pair of chroma fractions, which includes every pair of luma fractions
    for combination in range(64):
        fraction_x, fraction_y = combination % 8, combination // 8
        x, y = 8 * int(rng.integers(0, 8)), 4 * int(rng.integers(0, 16))
        aim_x, aim_y = target(combination, x, y)
        mv_x = vector(x, aim_x, fraction_x)
        mv_y = vector(y, aim_y, fraction_y)
        case.add(block(x, y, 8, 4, l0=temporal(combination % 2, mv_x, mv_y), resid=combination % 5 == 0))

    # larger blocks, bi-prediction and the vector limits
    case.add(block(0, 0, 16, 8, l0=temporal(0, -32768, -32768), comp=1))
    case.add(block(48, 56, 16, 8, l0=temporal(1, 32767, 32767), comp=2))
    case.add(block(0, 48, 8, 16, l0=temporal(0, -32768, 32767)))
    case.add(block(56, 0, 8, 16, l0=temporal(1, 32767, -32768)))
    for index in range(8):
        x, y = 8 * int(rng.integers(0, 7)), 8 * int(rng.integers(0, 7))
        aim0 = target(index, x, y)
        aim1 = target(index + 5, x, y)
        mv0 = (vector(x, aim0[0], int(rng.integers(0, 8))), vector(y, aim0[1], int(rng.integers(0, 8))))
        mv1 = (vector(x, aim1[0], int(rng.integers(0, 8))), vector(y, aim1[1], int(rng.integers(0, 8))))
        case.add(block(x, y, 16, 8, l0=temporal(0, *mv0), l1=temporal(1, *mv1), bank=index % 2))

    # Blocks four samples wide with a vertical fraction, whose leading luma rows, and chroma
    # rows two samples wide, end with their first step
    for index, (y, height, comp, fraction_x, fraction_y) in enumerate((
            (0, 8, 3, 0, 1), (8, 16, 3, 2, 2), (28, 4, 3, 1, 3), (32, 8, 3, 0, 4),
            (40, 16, 1, 3, 6), (56, 8, 2, 5, 7), (48, 8, 3, 4, 5), (16, 4, 3, 7, 2))):
        x = 4 + 8 * index
        mv_x = 8 * int(rng.integers(-3, 4)) + fraction_x
        mv_y = 8 * int(rng.integers(-3, 4)) + fraction_y
        case.add(block(x, y, 4, height, l0=temporal(index % 2, mv_x, mv_y), comp=comp, resid=index % 3 == 1))
    case.add(block(60, 0, 4, 8, l0=temporal(0, vector(60, width + 40, 3), vector(0, -50, 5)), bank=1))
    case.add(block(60, 8, 4, 8, l0=temporal(0, 4, 9), l1=temporal(1, -6, 6), bank=1, resid=True))
    case.add(block(0, 56, 4, 8, l0=temporal(1, 2, -3), l1=temporal(0, 16, 12), comp=2))
    return case


def ratios():
    # 1.5 across and 2.0 down here; the banks case has the opposite pair
    case = Case("ratios", 105)
    case.geometry((256, 128), (168, 64), (SCALE_1P5, SCALE_2), el_offset=(16, 8), bl_offset=(6, 2),
                  phase=(5, 3, 2, 6))
    pictures = [case.reference()]
    case.slots(pictures)
    case.bank(0, case.base())
    case.bank(1, case.base(), wp=0x3 | 6 << 4 | 6 << 8, weights=case.random_weights((6, 6), 2))

    for x, y, width, height, comp in (
            (0, 0, 16, 16, 3), (16, 0, 32, 16, 3), (48, 4, 64, 8, 3), (112, 0, 16, 4, 1),
            (240, 0, 16, 16, 3), (0, 112, 16, 16, 3), (240, 112, 16, 16, 3), (128, 64, 64, 8, 3),
            (8, 40, 8, 8, 2), (20, 40, 16, 8, 2), (200, 48, 24, 24, 3), (100, 100, 52, 12, 3)):
        case.add(block(x, y, width, height, l0=inter_layer(), comp=comp, resid=(x + y) % 3 == 0))

    # strips of 16 at every start column of a word
    for start in range(0, 64, 4):
        case.add(block(64 + start, 24 + (start % 16), 16, 4, l0=inter_layer(), comp=1))

    case.add(block(32, 64, 16, 16, l0=inter_layer(), l1=temporal(0, 13, -22), bank=1))
    case.add(block(160, 96, 32, 16, l0=temporal(0, -7, 5), l1=inter_layer(1), bank=1, resid=True))
    case.add(block(0, 64, 16, 8, l0=inter_layer(0), l1=inter_layer(1), bank=1))
    case.add(block(224, 32, 32, 16, l1=inter_layer(1), bank=1, resid=True))
    return case


def bipred_extremes():
    case = Case("bipred_extremes", 106)
    case.geometry((128, 64), (64, 32), (SCALE_2, SCALE_2))

    def pattern_picture(inverted):
        luma = sign_pattern(64, 128, LUMA_SIGNS)
        chroma = sign_pattern(32, 64, CHROMA_SIGNS)
        if inverted:
            luma, chroma = 1023 - luma, 1023 - chroma
        return case.reference(luma=luma, chroma=[chroma, chroma], junk=False)

    pictures = [pattern_picture(False), pattern_picture(True)]
    case.slots(pictures)
    base_luma = sign_pattern(32, 64, LUMA_SIGNS)
    base_chroma = sign_pattern(16, 32, CHROMA_SIGNS)
    base = case.base(luma=base_luma, chroma=[base_chroma, 1023 - base_chroma], junk=False)
    extremes = {}
    for component in range(3):
        extremes[0, 0, component] = (255, 127)
        extremes[1, 0, component] = (-256, -128)
        extremes[0, 1, component] = (-256, 127)
        extremes[1, 1, component] = (255, -128)
        extremes[0, 2, component] = (-256, -128)
        extremes[1, 2, component] = (-256, -128)
        extremes[0, 3, component] = (255, 127)
        extremes[1, 3, component] = (255, 127)
    case.bank(0, base, l0_slots=(0, 1, 0, 1), l1_slots=(0, 1, 1, 0))
    case.bank(1, base, l0_slots=(0, 1, 0, 1), l1_slots=(0, 1, 1, 0), wp=0x3 | 7 << 4 | 0 << 8,
              weights=extremes)

    half = (2, 2), (-6, 2), (2, -6), (10, 30), (-14, -2)
    index = 0
    for bank in range(2):
        for ref0, ref1 in ((0, 0), (1, 1), (0, 1), (2, 3), (3, 2)):
            mv0 = half[index % len(half)]
            mv1 = half[(index + 2) % len(half)]
            x, y = 16 * (index % 8), 16 * ((index // 8) % 4)
            case.add(block(x, y, 16, 16, l0=temporal(ref0, *mv0), l1=temporal(ref1, *mv1), bank=bank,
                           resid=index % 3 == 0), extreme=0.2)
            index += 1
        case.add(block(8, 8, 8, 8, l0=temporal(0, 2, 2), bank=bank, resid=True), extreme=0.5)
        case.add(block(40, 16, 8, 8, l1=temporal(2, 2, 2), bank=bank))
        case.add(block(64, 32, 16, 8, l0=inter_layer(0), l1=temporal(1, 2, 2), bank=bank))
        case.add(block(96, 48, 16, 16, l0=temporal(3, -2, -2), l1=inter_layer(2), bank=bank, resid=True),
                 extreme=0.3)
        case.add(block(0, 48, 32, 16, l0=temporal(0, 2, -2), l1=temporal(1, -2, 2), bank=bank))
    return case


def banks():
    # 2.0 across and 1.5 down; equal reference indices name other slots in the two banks
    case = Case("banks", 107)
    case.geometry((256, 128), (132, 88), (SCALE_2, SCALE_1P5), el_offset=(8, 8), bl_offset=(4, 6),
                  phase=(2, 7, 0, 3))
    pictures = [case.reference() for _ in range(4)]
    case.slots(pictures[:1] + pictures)
    case.bank(0, case.base(), l0_slots=(1, 2), l1_slots=(2, 1), wp=0x2 | 6 << 4 | 5 << 8,
              weights=case.random_weights((6, 5), 2))
    case.bank(1, case.base(), l0_slots=(3, 4), l1_slots=(4, 3), wp=0x3 | 5 << 4 | 6 << 8,
              weights=case.random_weights((5, 6), 2))
    rng = case.rng

    # the same block in both banks, one after the other
    for _ in range(6):
        x, y = 8 * int(rng.integers(0, 30)), 8 * int(rng.integers(0, 14))
        ref_idx = int(rng.integers(0, 2))
        mv = int(rng.integers(-40, 41)), int(rng.integers(-40, 41))
        for bank in (0, 1):
            case.add(block(x, y, 16, 8, l0=temporal(ref_idx, *mv), bank=bank))
    for _ in range(4):
        x, y = 8 * int(rng.integers(0, 30)), 8 * int(rng.integers(0, 14))
        mv0 = int(rng.integers(-40, 41)), int(rng.integers(-40, 41))
        mv1 = int(rng.integers(-40, 41)), int(rng.integers(-40, 41))
        for bank in (1, 0):
            case.add(block(x, y, 16, 8, l0=temporal(0, *mv0), l1=temporal(0, *mv1), bank=bank, resid=True))

    # luma and CbCr lines of one slot at equal coordinates: row y, bytes 2x in both planes
    for x, y in ((32, 8), (96, 20), (160, 40)):
        case.add(block(x, y, 16, 8, l0=temporal(0, 0, 0), comp=1))
        case.add(block(x, 2 * y, 32, 16, l0=temporal(0, 0, 0), comp=2))
        case.add(block(x + 64, 2 * y, 32, 16, l0=temporal(1, 4, 0), comp=2, bank=1))
        case.add(block(x + 32, y, 16, 8, l0=temporal(1, 2, 0), comp=1, bank=1))

    # mixed inter-layer and temporal bi-prediction, either list inter-layer
    for bank in (0, 1):
        case.add(block(16, 64, 16, 16, l0=inter_layer(0), l1=temporal(1, -5, 11), bank=bank, resid=True))
        case.add(block(192, 96, 16, 16, l0=temporal(1, 9, -3), l1=inter_layer(0), bank=bank))
        case.add(block(0, 112, 8, 16, l0=inter_layer(1), l1=temporal(0, 33, -17), bank=bank))
        case.add(block(120, 0, 24, 8, l0=inter_layer(0), bank=bank, resid=True))
        case.add(block(240, 120, 16, 8, l1=inter_layer(1), bank=bank))
    return case


def burst4k():
    # row 0 crosses a 4 KB boundary at x 2048, and so do rows 8, 16 and 24 at a pitch of 7680
    case = Case("burst4k", 108)
    case.geometry((3840, 32), (1920, 16), (SCALE_2, SCALE_2))
    columns = (1960, 2144)
    pictures = [case.reference(columns=columns, junk=False) for _ in range(2)]
    case.slots(pictures)
    base = case.base(columns=(960, 1088), junk=False)
    case.bank(0, base, l0_slots=(0, 1), l1_slots=(1, 0))
    case.bank(1, base, l0_slots=(1, 0), l1_slots=(0, 1))
    rng = case.rng

    case.add(block(2032, 0, 32, 8, l0=temporal(0, 0, 0)))
    case.add(block(2032, 0, 32, 8, l0=temporal(1, 1, 2), l1=temporal(0, -3, 1), resid=True))
    for x in range(2016, 2064, 8):
        for y in (0, 4, 8, 16, 24):
            mv = int(rng.integers(-24, 25)), int(rng.integers(-12, 13))
            if (x + y) % 3 == 0:
                mv1 = int(rng.integers(-24, 25)), int(rng.integers(-12, 13))
                case.add(block(x, y, 8, 8, l0=temporal(0, *mv), l1=temporal(1, *mv1), bank=y % 2))
            else:
                case.add(block(x, y, 8, 8, l0=temporal(1, *mv), resid=x % 16 == 0))
    case.add(block(2000, 0, 64, 16, l0=temporal(0, 7, 3), comp=1))
    case.add(block(2040, 8, 32, 16, l0=temporal(1, -5, -2), comp=2))

    # base row 8 crosses a 4 KB boundary at base x 1024
    case.add(block(2032, 8, 32, 16, l0=inter_layer()))
    case.add(block(2040, 16, 16, 16, l0=inter_layer(), l1=temporal(0, 3, -3), resid=True))
    case.add(block(2048, 12, 16, 8, l0=inter_layer(), comp=2))
    return case


def replace():
    # Slot 0 names the new picture and slot 1 the old one, which no block reads through slot 1.
    # The bench points slot 0 at the old picture before each count-only block and puts the new
    # one back while that block's lookups wait, so the copy after it must read the new picture.
    case = Case("replace", 110)
    case.geometry((256, 128), (128, 64), (SCALE_2, SCALE_2))
    new = case.reference()
    old = case.reference()
    case.slots([new, old])
    case.bank(0, case.base(), l0_slots=(0,), l1_slots=(0,))
    case.bank(1, case.base(), l0_slots=(0,), l1_slots=(0,), wp=0x3 | 6 << 4 | 5 << 8,
              weights=case.random_weights((6, 5), 1))

    for descriptor in (
            block(128, 64, 16, 64, l0=temporal(0, 5, 7), comp=1),
            block(192, 64, 16, 64, l0=temporal(0, -13, 22), comp=2, bank=1),
            block(64, 64, 32, 32, l0=temporal(0, 9, -6), l1=temporal(0, -18, 11), resid=True),
            block(192, 0, 64, 16, l0=temporal(0, 2, 3), bank=1, resid=True)):
        case.add(descriptor, COUNT_ONLY)
        case.add(descriptor)
    return case


CASES = {
    "workload": workload,
    "il_offsets": il_offsets,
    "edges": edges,
    "ratios": ratios,
    "bipred_extremes": bipred_extremes,
    "banks": banks,
    "burst4k": burst4k,
    "small": small,
    "replace": replace,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    unknown = set(options.names) - set(CASES)
    if unknown:
        parser.error(f"unknown cases: {', '.join(sorted(unknown))}; known: {', '.join(CASES)}")

    print(f"{'case':18}{'writes':>8}{'blocks':>8}{'resid':>8}{'beats':>8}{'planes':>8}{'seconds':>9}")
    for name in options.names or CASES:
        start = time.time()
        counts = CASES[name]().save(options.out / name, options.lanes)
        print(f"{name:18}" + "".join(f"{value:8}" for value in counts) + f"{time.time() - start:9.1f}")


if __name__ == "__main__":
    main()
