import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import elr_model as elr

ROOT = Path(__file__).resolve().parent.parent
LUMA_ADDRESS = 0x1000_0000
CHROMA_ADDRESS = 0x1001_0000
PITCH = 256
WIDTH = 96
HEIGHT = 64


def make_picture(rng, luma=None):
    memory = elr.Memory()
    if luma is None:
        luma = rng.integers(0, 1024, (HEIGHT, WIDTH))
    cb = rng.integers(0, 1024, (HEIGHT // 2, WIDTH // 2))
    cr = rng.integers(0, 1024, (HEIGHT // 2, WIDTH // 2))
    memory.put_picture(LUMA_ADDRESS, CHROMA_ADDRESS, PITCH, luma, cb, cr, junk_rng=rng)
    planes = {
        elr.LUMA: elr.Plane(memory, LUMA_ADDRESS, PITCH, WIDTH, HEIGHT, elr.LUMA),
        elr.CB: elr.Plane(memory, CHROMA_ADDRESS, PITCH, WIDTH // 2, HEIGHT // 2, elr.CB),
        elr.CR: elr.Plane(memory, CHROMA_ADDRESS, PITCH, WIDTH // 2, HEIGHT // 2, elr.CR),
    }
    arrays = {elr.LUMA: luma, elr.CB: cb, elr.CR: cr}
    return planes, arrays


def scalar_temporal(array, x, y, width, height, mv_x, mv_y, chroma):
    table = elr.CHROMA_TAPS if chroma else elr.LUMA_TAPS
    bits = 3 if chroma else 2
    reach = 1 if chroma else 3
    rows, columns = array.shape

    def sample(column, row):
        return int(array[min(max(row, 0), rows - 1), min(max(column, 0), columns - 1)])

    x_frac = mv_x & ((1 << bits) - 1)
    y_frac = mv_y & ((1 << bits) - 1)
    result = np.zeros((height, width), dtype=np.int64)
    for row in range(height):
        for column in range(width):
            x_int = x + column + (mv_x >> bits)
            y_int = y + row + (mv_y >> bits)
            if x_frac == 0 and y_frac == 0:
                value = sample(x_int, y_int) << 4
            elif y_frac == 0:
                value = sum(c * sample(x_int + k - reach, y_int) for k, c in enumerate(table[x_frac])) >> 2
            elif x_frac == 0:
                value = sum(c * sample(x_int, y_int + k - reach) for k, c in enumerate(table[y_frac])) >> 2
            else:
                taps = range(len(table[0]))
                h = [sum(c * sample(x_int + k - reach, y_int + n - reach) for k, c in enumerate(table[x_frac])) >> 2
                     for n in taps]
                value = sum(table[y_frac][n] * h[n] for n in taps) >> 6
            result[row, column] = value
    return result


def scalar_upsample(array, x, y, width, height, geometry, chroma):
    table = elr.RESAMPLE_CHROMA_TAPS if chroma else elr.RESAMPLE_LUMA_TAPS
    reach = 1 if chroma else 3
    rows, columns = array.shape
    g = geometry

    def position(p, scale, el_offset, bl_offset, phase):
        add = -((scale * phase + 8) >> 4)
        ref16 = (((p - el_offset) * scale + add + 2048) >> 12) + (bl_offset << 4)
        return ref16 >> 4, ref16 & 15

    result = np.zeros((height, width), dtype=np.int64)
    for row in range(height):
        y_ref, y_phase = position(y + row, g.scale_y, g.el_offset_y, g.bl_offset_y, g.phase_y)
        for column in range(width):
            x_ref, x_phase = position(x + column, g.scale_x, g.el_offset_x, g.bl_offset_x, g.phase_x)
            t = []
            for n in range(len(table[0])):
                base_row = min(max(y_ref + n - reach, 0), rows - 1)
                total = 0
                for k, c in enumerate(table[x_phase]):
                    base_column = min(max(x_ref + k - reach, 0), columns - 1)
                    total += c * int(array[base_row, base_column])
                t.append(total >> 2)
            value = (sum(table[y_phase][n] * t[n] for n in range(len(t))) + 512) >> 10
            result[row, column] = min(max(value, 0), 1023)
    return result


# checks: each returns the number of mismatching samples

def check_full_sample(rng):
    planes, arrays = make_picture(rng)
    mismatches = 0
    for _ in range(40):
        component = int(rng.integers(0, 3))
        plane = planes[component]
        unit = 4 if component == elr.LUMA else 8
        width, height = 2 * int(rng.integers(1, 9)), 2 * int(rng.integers(1, 9))
        x, y = int(rng.integers(0, plane.width - width)), int(rng.integers(0, plane.height - height))
        mv_x = unit * int(rng.integers(-300, 300))
        mv_y = unit * int(rng.integers(-300, 300))
        got = elr.temporal_pass(plane, x, y, width, height, mv_x, mv_y)
        rows = np.clip(np.arange(height) + y + mv_y // unit, 0, plane.height - 1)
        columns = np.clip(np.arange(width) + x + mv_x // unit, 0, plane.width - 1)
        expected = arrays[component][np.ix_(rows, columns)] << 4
        mismatches += int((got != expected).sum())
    return mismatches


def check_unit_ratio(rng, luma_table=elr.RESAMPLE_LUMA_TAPS, chroma_table=elr.RESAMPLE_CHROMA_TAPS):
    planes, arrays = make_picture(rng)
    mismatches = 0
    for offset in (0, 6):
        geometry = elr.Geometry(65536, 65536, offset, offset, offset, offset, 0, 0)
        for component, plane in planes.items():
            table = luma_table if component == elr.LUMA else chroma_table
            got = elr.upsample(plane, 0, 0, plane.width, plane.height, geometry, table)
            mismatches += int((got != arrays[component]).sum())
    return mismatches


def check_equal_passes(rng):
    samples = rng.integers(0, 1024, 5000)
    intermediate = samples << 4
    mismatches = int((elr.default_uni(intermediate) != samples).sum())
    mismatches += int((elr.default_bi(intermediate, intermediate) != samples).sum())
    return mismatches


def check_unit_weights(rng):
    mismatches = 0
    for denominator in range(8):
        p0 = rng.integers(-16880, 33248, 5000)
        p1 = rng.integers(-16880, 33248, 5000)
        weight = 1 << denominator
        uni = elr.explicit_uni(p0, weight, 0, denominator)
        bi = elr.explicit_bi(p0, p1, weight, weight, 0, 0, denominator)
        mismatches += int((uni != elr.default_uni(p0)).sum())
        mismatches += int((bi != elr.default_bi(p0, p1)).sum())
    return mismatches


def check_tables(luma=elr.LUMA_TAPS, chroma=elr.CHROMA_TAPS,
                 resample_luma=elr.RESAMPLE_LUMA_TAPS, resample_chroma=elr.RESAMPLE_CHROMA_TAPS):
    mismatches = sum(sum(row) != 64 for table in (luma, chroma, resample_luma, resample_chroma) for row in table)
    mismatches += sum(resample_luma[4 * k] != luma[k] for k in range(4))
    mismatches += sum(resample_chroma[2 * k] != chroma[k] for k in range(8))
    return mismatches


def sign_pattern(height, width):
    # 1023 where the half-sample filter tap is positive, so that every tap adds to the extreme
    period = np.array([0, 1, 0, 1, 1, 0, 1, 0])
    columns = period[np.arange(width) % 8]
    rows = period[np.arange(height) % 8]
    return np.where(rows[:, None] == 1, columns[None, :], 1 - columns[None, :]) * 1023


def check_park_extremes(rng, luma_table=elr.LUMA_TAPS):
    planes, _ = make_picture(rng, luma=sign_pattern(HEIGHT, WIDTH))
    values = elr.temporal_pass(planes[elr.LUMA], 16, 16, 16, 16, 2, 2, luma_table)
    return int(values.max() != 33247) + int(values.min() != -16880)


def check_scalar(rng):
    planes, arrays = make_picture(rng)
    mismatches = 0
    for _ in range(12):
        component = int(rng.integers(0, 3))
        plane = planes[component]
        chroma = component != elr.LUMA
        width, height = 2 * int(rng.integers(1, 5)), 2 * int(rng.integers(1, 5))
        x, y = int(rng.integers(0, plane.width - width)), int(rng.integers(0, plane.height - height))
        mv_x, mv_y = int(rng.integers(-200, 200)), int(rng.integers(-200, 200))
        got = elr.temporal_pass(plane, x, y, width, height, mv_x, mv_y)
        expected = scalar_temporal(arrays[component], x, y, width, height, mv_x, mv_y, chroma)
        mismatches += int((got != expected).sum())

        scale_x, scale_y = int(rng.integers(32768, 43692)), int(rng.integers(32768, 43692))
        offsets = [2 * int(v) for v in rng.integers(-8, 9, 4)]
        phases = [int(v) for v in rng.integers(0, 8, 2)]
        geometry = elr.Geometry(scale_x, scale_y, *offsets, *phases)
        got = elr.upsample(plane, x, y, width, height, geometry)
        expected = scalar_upsample(arrays[component], x, y, width, height, geometry, chroma)
        mismatches += int((got != expected).sum())
    return mismatches


def picture_upsample(array, out_width, out_height, geometry, chroma):
    # whole picture, horizontal pass over every base row first, on an edge-padded copy
    table = np.array(elr.RESAMPLE_CHROMA_TAPS if chroma else elr.RESAMPLE_LUMA_TAPS)
    count = table.shape[1]
    reach = count // 2 - 1
    pad = count
    padded = np.pad(array.astype(np.int64), pad, mode="edge")
    g = geometry

    def positions(size, scale, el_offset, bl_offset, phase):
        add = ((phase * scale + 8) >> 4) - (1 << 11)
        ref16 = ((np.arange(size) - el_offset) * scale - add >> 12) + (bl_offset << 4)
        return ref16 >> 4, ref16 & 15

    x_ref, x_phase = positions(out_width, g.scale_x, g.el_offset_x, g.bl_offset_x, g.phase_x)
    y_ref, y_phase = positions(out_height, g.scale_y, g.el_offset_y, g.bl_offset_y, g.phase_y)
    x_ref = np.clip(x_ref, -(count // 2), array.shape[1] - 1 + count // 2)
    y_ref = np.clip(y_ref, -(count // 2), array.shape[0] - 1 + count // 2)
    temp = np.zeros((padded.shape[0], out_width), dtype=np.int64)
    for column in range(out_width):
        start = x_ref[column] - reach + pad
        temp[:, column] = padded[:, start:start + count] @ table[x_phase[column]] >> 2
    result = np.zeros((out_height, out_width), dtype=np.int64)
    for row in range(out_height):
        start = y_ref[row] - reach + pad
        result[row] = table[y_phase[row]] @ temp[start:start + count] + 512 >> 10
    return np.clip(result, 0, 1023)


def check_picture_resampling(rng):
    planes, arrays = make_picture(rng)
    mismatches = 0
    for _ in range(6):
        scale_x, scale_y = int(rng.integers(32768, 43692)), int(rng.integers(32768, 43692))
        offsets = [2 * int(v) for v in rng.integers(-6, 7, 4)]
        phases = [int(v) for v in rng.integers(0, 8, 2)]
        geometry = elr.Geometry(scale_x, scale_y, *offsets, *phases)
        for component, plane in planes.items():
            chroma = component != elr.LUMA
            out_width, out_height = (plane.width * 3) // 2, (plane.height * 3) // 2
            whole = picture_upsample(arrays[component], out_width, out_height, geometry, chroma)
            for _ in range(4):
                width, height = 2 * int(rng.integers(1, 9)), 2 * int(rng.integers(1, 9))
                x, y = int(rng.integers(0, out_width - width)), int(rng.integers(0, out_height - height))
                got = elr.upsample(plane, x, y, width, height, geometry)
                mismatches += int((got != whole[y:y + height, x:x + width]).sum())
    return mismatches


def check_block_plumbing(rng):
    memory = elr.Memory()
    width, height, pitch = 64, 32, 128
    addresses = []
    for picture in range(5):
        luma_address = elr.WINDOW_BASE + 0x4000 * picture
        chroma_address = luma_address + 0x2000
        luma = rng.integers(0, 1024, (height, width))
        cb, cr = rng.integers(0, 1024, (2, height // 2, width // 2))
        memory.put_picture(luma_address, chroma_address, pitch, luma, cb, cr, junk_rng=rng)
        addresses.append((luma_address, chroma_address))

    def plane(picture, component, base=False):
        luma_address, chroma_address = addresses[picture]
        scale = 2 if base else 1
        if component == elr.LUMA:
            return elr.Plane(memory, luma_address, pitch, width // scale, height // scale, component)
        return elr.Plane(memory, chroma_address, pitch, width // 2 // scale, height // 2 // scale, component)

    mismatches = 0
    for lanes in (1, 2):
        model = elr.Model(memory, lanes)
        writes = [
            (elr.EL_SIZE, width | height << 16), (elr.BL_SIZE, width // 2 | height // 2 << 16),
            (elr.EL_PITCH, pitch), (elr.BL_PITCH, pitch), (elr.PHASE, 0x3152),
            (elr.SCALE, 32768 | 43691 << 16), (elr.EL_OFFSET, 0x3FFE0004), (elr.BL_OFFSET, 0x00020006),
            (elr.list_slot(1, 1, 2), 3), (elr.list_slot(1, 0, 1), 2),
            (elr.list_weight(1, 1, 2, elr.CB), 0x000C01DB), (elr.list_weight(1, 1, 2, elr.CR), 0x009C00C8),
            (elr.list_weight(1, 0, 1, elr.CB), 0x00FB005A), (elr.list_weight(1, 0, 1, elr.CR), 0x00070040),
            (elr.bank_register(1, elr.WP), 0x3 | 4 << 4 | 3 << 8),
            (elr.bank_register(1, elr.BL_LUMA), addresses[4][0]),
            (elr.bank_register(1, elr.BL_CHROMA), addresses[4][1]),
        ]
        for slot in range(16):
            writes.append((elr.slot_luma(slot), addresses[slot % 4][0]))
            writes.append((elr.slot_chroma(slot), addresses[slot % 4][1]))
        for address, data in writes:
            model.write(address, data)

        # uni-predicted, list 1 index 2 of bank 1 is slot 3, Cb weight -37 offset 12, Cr 200 and -100
        uni = elr.Descriptor(8, 4, 24, 8, comp=2, pred_l0=False, pred_l1=True, bank=1, ref_idx_l1=2,
                             mv_l1_x=13, mv_l1_y=-7)
        result = model.block(uni)
        for component, weight, offset in ((elr.CB, -37, 12), (elr.CR, 200, -100)):
            p = elr.temporal_pass(plane(3, component), 4, 2, 12, 4, 13, -7)
            expected = elr.explicit_uni(p, weight, offset, 3)
            mismatches += int((result.samples[component] != expected).sum())

        # mixed: list 0 index 1 is the base picture of bank 1, list 1 index 2 is slot 3
        mixed = elr.Descriptor(16, 8, 16, 8, comp=2, pred_l0=True, pred_l1=True, il_l0=True, bank=1,
                               ref_idx_l0=1, ref_idx_l1=2, mv_l1_x=-3, mv_l1_y=22)
        result = model.block(mixed)
        for component, weights in ((elr.CB, (90, -37, -5, 12)), (elr.CR, (64, 200, 7, -100))):
            geometry = elr.Geometry(32768, 43691, 2, -1, 3, 1, 1, 3)
            p0 = elr.upsample(plane(4, component, base=True), 8, 4, 8, 4, geometry) << 4
            p1 = elr.temporal_pass(plane(3, component), 8, 4, 8, 4, -3, 22)
            expected = elr.explicit_bi(p0, p1, weights[0], weights[1], weights[2], weights[3], 3)
            mismatches += int((result.samples[component] != expected).sum())

        # packing of a 24 by 8 luma block: strips of 16 and 8, one or two samples a beat
        plain = elr.Descriptor(0, 0, 24, 8, comp=1, pred_l0=True, il_l0=True, bank=1)
        result = model.block(plain)
        beats = result.beats
        per_beat = 1 if lanes == 1 else 2
        mismatches += len(beats) != 24 * 8 // per_beat
        mismatches += sum(beat >> 24 & 1 for beat in beats) != 1 or not beats[0] >> 24 & 1
        mismatches += sum(beat >> 25 & 1 for beat in beats) != 1 or not beats[-1] >> 25 & 1
        mismatches += sum(beat >> 26 & 1 for beat in beats) != 16
        mismatches += any(beat >> 28 != 2 or beat >> 27 & 1 != 1 or beat >> 20 & 3 != per_beat for beat in beats)
        rows, columns = elr.output_order(24, 8)
        samples = []
        for beat in beats:
            samples.append(beat & 1023)
            if per_beat == 2:
                samples.append(beat >> 10 & 1023)
        mismatches += int((np.array(samples) != result.samples[elr.LUMA][rows, columns]).sum())
        mismatches += list(zip(rows[:18], columns[:18])) != [(0, c) for c in range(16)] + [(1, 0), (1, 1)]
    return mismatches


def check_committed_cases(rng):
    folders = sorted(path for path in (ROOT / "tests" / "cases").iterdir() if (path / "expect.hex").exists())
    mismatches = 0 if folders else 1
    for folder in folders:
        beats, starts, used = elr.replay_case(folder)
        expect = [int(line, 16) for line in elr.read_hex(folder / "expect.hex")]
        blocks = [(int(line[2:10], 16), int(line[10:], 16)) for line in elr.read_hex(folder / "blocks.hex")]
        counts = [int(line, 16) for line in elr.read_hex(folder / "counts.hex")]
        mismatches += sum(a != b for a, b in zip(beats, expect)) + abs(len(beats) - len(expect))
        mismatches += blocks != starts
        mismatches += counts[1:4] != [len(starts), used, len(expect)]
    return mismatches


def wrong(table, row, column, delta):
    rows = [list(r) for r in table]
    rows[row][column] += delta
    rows[row][column + 1] -= delta
    return tuple(tuple(r) for r in rows)


def main():
    checks = {
        "full-sample temporal prediction is the reference << 4": check_full_sample,
        "ratio 1 at phase 0 returns the base samples": check_unit_ratio,
        "default weighting of equal passes returns the sample": check_equal_passes,
        "weight 1 << denominator with offset 0 equals default weighting": check_unit_weights,
        "filter rows sum to 64 and resampling phases match the interpolation filters": lambda rng: check_tables(),
        "half-sample vectors on the sign pattern reach 33247 and -16880": check_park_extremes,
        "vector code agrees with a per-sample implementation": check_scalar,
        "block resampling agrees with resampling the whole picture": check_picture_resampling,
        "registers, banks, weights and packing reach the block as written": check_block_plumbing,
        "the committed cases replay to their expected beats": check_committed_cases,
    }
    failed = 0
    for name, check in checks.items():
        mismatches = check(np.random.default_rng(7))
        print(f"{'ok  ' if mismatches == 0 else 'FAIL'} {name} ({mismatches} mismatches)")
        failed += mismatches != 0

    # the checks must notice a wrong table
    wrong_tables = {
        "luma half-sample filter": lambda rng: check_park_extremes(rng, wrong(elr.LUMA_TAPS, 2, 2, 1)),
        "resampling phase 0": lambda rng: check_unit_ratio(rng, wrong(elr.RESAMPLE_LUMA_TAPS, 0, 3, 1)),
        "chroma resampling phase 10": lambda rng: check_tables(
            resample_chroma=wrong(elr.RESAMPLE_CHROMA_TAPS, 10, 1, 2)),
    }
    for name, check in wrong_tables.items():
        mismatches = check(np.random.default_rng(7))
        print(f"{'ok  ' if mismatches else 'FAIL'} a wrong {name} is detected ({mismatches} mismatches)")
        failed += mismatches == 0

    assert failed == 0, f"{failed} model checks failed"


if __name__ == "__main__":
    main()
