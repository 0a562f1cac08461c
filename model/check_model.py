import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import elr_model as elr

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
