from dataclasses import dataclass

import numpy as np

SAMPLE_MAX = 1023

# ITU-T H.265, clause 8.5.3.3.3, luma interpolation filter coefficients fL
LUMA_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

# ITU-T H.265, clause 8.5.3.3.3, chroma interpolation filter coefficients fC
CHROMA_TAPS = (
    (0, 64, 0, 0),
    (-2, 58, 10, -2),
    (-4, 54, 16, -2),
    (-6, 46, 28, -4),
    (-4, 36, 36, -4),
    (-4, 28, 46, -6),
    (-2, 16, 54, -4),
    (-2, 10, 58, -2),
)

# ITU-T H.265, Annex H, 16-phase luma resampling filter
RESAMPLE_LUMA_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (0, 1, -3, 63, 4, -2, 1, 0),
    (-1, 2, -5, 62, 8, -3, 1, 0),
    (-1, 3, -8, 60, 13, -4, 1, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 52, 26, -8, 3, -1),
    (-1, 3, -9, 47, 31, -10, 4, -1),
    (-1, 4, -11, 45, 34, -10, 4, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 4, -10, 34, 45, -11, 4, -1),
    (-1, 4, -10, 31, 47, -9, 3, -1),
    (-1, 3, -8, 26, 52, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
    (0, 1, -4, 13, 60, -8, 3, -1),
    (0, 1, -3, 8, 62, -5, 2, -1),
    (0, 1, -2, 4, 63, -3, 1, 0),
)

# ITU-T H.265, Annex H, 16-phase chroma resampling filter
RESAMPLE_CHROMA_TAPS = (
    (0, 64, 0, 0),
    (-2, 62, 4, 0),
    (-2, 58, 10, -2),
    (-4, 56, 14, -2),
    (-4, 54, 16, -2),
    (-6, 52, 20, -2),
    (-6, 46, 28, -4),
    (-4, 42, 30, -4),
    (-4, 36, 36, -4),
    (-4, 30, 42, -4),
    (-4, 28, 46, -6),
    (-2, 20, 52, -6),
    (-2, 16, 54, -4),
    (-2, 14, 56, -4),
    (-2, 10, 58, -2),
    (0, 4, 62, -2),
)

# register map
ID = 0x000
STATUS = 0x004
AXI_ATTR = 0x008
INVALIDATE = 0x00C
EL_SIZE = 0x010
BL_SIZE = 0x014
SCALE = 0x018
EL_OFFSET = 0x01C
BL_OFFSET = 0x020
PHASE = 0x024
EL_PITCH = 0x028
BL_PITCH = 0x02C
WP = 0x200
BL_LUMA = 0x204
BL_CHROMA = 0x208

IDENTIFIER = 0x454C52
REVISION = 1

SCALE_MIN = 32768
SCALE_MAX = 43691

WINDOW_BASE = 0x1000_0000
WINDOW_BYTES = 1 << 24

LUMA = 0
CB = 1
CR = 2


def slot_luma(slot):
    return 0x080 + 8 * slot


def slot_chroma(slot):
    return 0x084 + 8 * slot


def bank_register(bank, offset):
    return 0x400 + 0x400 * bank + offset


def list_slot(bank, ref_list, index):
    return bank_register(bank, 0x100 * ref_list + 16 * index)


def list_weight(bank, ref_list, index, component):
    return bank_register(bank, 0x100 * ref_list + 16 * index + 4 + 4 * component)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip1(values):
    return np.clip(values, 0, SAMPLE_MAX)


# registers

def _register_layout():
    layout = {
        AXI_ATTR: (0x7F, 0x2),
        EL_SIZE: (0x1FFF1FFF, 3840 | 2160 << 16),
        BL_SIZE: (0x1FFF1FFF, 1920 | 1080 << 16),
        SCALE: (0xFFFFFFFF, 32768 | 32768 << 16),
        EL_OFFSET: (0x3FFF3FFF, 0),
        BL_OFFSET: (0x3FFF3FFF, 0),
        PHASE: (0xFFFF, 4 << 12),
        EL_PITCH: (0xFFF0, 7680),
        BL_PITCH: (0xFFF0, 3840),
    }
    for slot in range(16):
        layout[slot_luma(slot)] = (0xFFFFFFF0, 0x1000_0000 + 0x0200_0000 * slot)
        layout[slot_chroma(slot)] = (0xFFFFFFF0, 0x1100_0000 + 0x0200_0000 * slot)
    for bank in range(2):
        for ref_list in range(2):
            for index in range(16):
                layout[list_slot(bank, ref_list, index)] = (0xF, index)
                for component in range(3):
                    layout[list_weight(bank, ref_list, index, component)] = (0x00FF01FF, 0)
        layout[bank_register(bank, WP)] = (0x773, 0)
        layout[bank_register(bank, BL_LUMA)] = (0xFFFFFFF0, 0x0800_0000 + 0x0080_0000 * bank)
        layout[bank_register(bank, BL_CHROMA)] = (0xFFFFFFF0, 0x0840_0000 + 0x0080_0000 * bank)
    return layout


REGISTER_LAYOUT = _register_layout()


class Registers:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.raw = {address: value for address, (_, value) in REGISTER_LAYOUT.items()}
        self.invalidations = []

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        if address == INVALIDATE:
            if strobe & 1:
                self.invalidations.extend(range(16) if data >> 4 & 1 else [data & 0xF])
            return
        if address not in REGISTER_LAYOUT:
            return
        writable, _ = REGISTER_LAYOUT[address]
        mask = writable & byte_mask
        self.raw[address] = (self.raw[address] & ~mask) | (data & mask)

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return IDENTIFIER << 8 | REVISION << 4 | self.lanes
        if address == STATUS:
            return int(self.ratio_error)
        return self.raw.get(address, 0)

    def field(self, address, low, bits):
        return self.raw[address] >> low & ((1 << bits) - 1)

    @property
    def ratio_error(self):
        return not all(SCALE_MIN <= scale <= SCALE_MAX for scale in self.scale)

    @property
    def el_size(self):
        return self.field(EL_SIZE, 0, 13), self.field(EL_SIZE, 16, 13)

    @property
    def bl_size(self):
        return self.field(BL_SIZE, 0, 13), self.field(BL_SIZE, 16, 13)

    @property
    def scale(self):
        return self.field(SCALE, 0, 16), self.field(SCALE, 16, 16)

    @property
    def el_offset(self):
        return signed(self.field(EL_OFFSET, 0, 14), 14), signed(self.field(EL_OFFSET, 16, 14), 14)

    @property
    def bl_offset(self):
        return signed(self.field(BL_OFFSET, 0, 14), 14), signed(self.field(BL_OFFSET, 16, 14), 14)

    @property
    def phase_luma(self):
        return self.field(PHASE, 0, 4), self.field(PHASE, 4, 4)

    @property
    def phase_chroma(self):
        return self.field(PHASE, 8, 4), self.field(PHASE, 12, 4)

    @property
    def el_pitch(self):
        return self.raw[EL_PITCH]

    @property
    def bl_pitch(self):
        return self.raw[BL_PITCH]

    def slot_planes(self, slot):
        return self.raw[slot_luma(slot)], self.raw[slot_chroma(slot)]

    def ref_slot(self, bank, ref_list, index):
        return self.raw[list_slot(bank, ref_list, index)]

    def weight(self, bank, ref_list, index, component):
        value = self.raw[list_weight(bank, ref_list, index, component)]
        return signed(value, 9), signed(value >> 16, 8)

    def explicit(self, bank, bi):
        return bool(self.raw[bank_register(bank, WP)] >> int(bi) & 1)

    def denominator(self, bank, component):
        return self.raw[bank_register(bank, WP)] >> (8 if component else 4) & 7

    def base_planes(self, bank):
        return self.raw[bank_register(bank, BL_LUMA)], self.raw[bank_register(bank, BL_CHROMA)]


# picture memory

class Memory:
    def __init__(self):
        self.data = np.zeros(WINDOW_BYTES, dtype=np.uint8)
        self.words = self.data.view("<u2")
        self.planes = []

    def put_plane(self, address, pitch, samples, interleave=None, junk=None):
        rows, columns = samples.shape
        assert address % 16 == 0 and pitch % 16 == 0
        step = 1 if interleave is None else 2
        assert columns * 2 * step <= pitch
        first = address - WINDOW_BASE
        assert 0 <= first and first + pitch * rows <= WINDOW_BYTES
        start = first // 2 + (0 if interleave is None else interleave)
        index = start + np.arange(rows)[:, None] * (pitch // 2) + np.arange(columns)[None, :] * step
        values = samples.astype(np.uint16) & SAMPLE_MAX
        if junk is not None:
            values |= (junk.astype(np.uint16) & 0x3F) << 10
        self.words[index] = values
        self.planes.append((address, address + pitch * rows - 1))

    def put_picture(self, luma_address, chroma_address, pitch, luma, cb, cr, junk_rng=None):
        def junk(shape):
            return None if junk_rng is None else junk_rng.integers(0, 64, shape)

        self.put_plane(luma_address, pitch, luma, junk=junk(luma.shape))
        self.put_plane(chroma_address, pitch, cb, interleave=0, junk=junk(cb.shape))
        self.put_plane(chroma_address, pitch, cr, interleave=1, junk=junk(cr.shape))

    def plane_ranges(self):
        return sorted(set(self.planes))

    def hex_lines(self):
        blocks = self.data.reshape(-1, 16)
        used = np.flatnonzero(blocks.any(axis=1))
        lines = []
        previous = None
        for index in used:
            if previous is None or index != previous + 1:
                lines.append(f"@{index:05x}")
            lines.append(blocks[index][::-1].tobytes().hex())
            previous = index
        return lines


class Plane:
    def __init__(self, memory, address, pitch, width, height, component):
        self.memory = memory
        self.address = address
        self.pitch = pitch
        self.width = width
        self.height = height
        self.component = component

    def samples(self, rows, columns):
        rows = np.asarray(rows)
        columns = np.asarray(columns)
        assert rows.min() >= 0 and rows.max() < self.height
        assert columns.min() >= 0 and columns.max() < self.width
        first = self.address - WINDOW_BASE
        if self.component == LUMA:
            byte = first + rows[:, None] * self.pitch + 2 * columns[None, :]
        else:
            byte = first + rows[:, None] * self.pitch + 4 * columns[None, :] + 2 * (self.component - 1)
        assert byte.min() >= 0 and byte.max() < WINDOW_BYTES, "read outside the memory window"
        return (self.memory.words[byte // 2] & SAMPLE_MAX).astype(np.int64)


# fractional sample interpolation

def _filter_columns(samples, taps, width):
    return sum(tap * samples[:, k:k + width] for k, tap in enumerate(taps))


def _filter_rows(samples, taps, height):
    return sum(tap * samples[k:k + height, :] for k, tap in enumerate(taps))


def temporal_pass(plane, x, y, width, height, mv_x, mv_y, table=None):
    chroma = plane.component != LUMA
    if table is None:
        table = CHROMA_TAPS if chroma else LUMA_TAPS
    fraction_bits = 3 if chroma else 2
    reach = 1 if chroma else 3
    count = len(table[0])
    x_int = x + (mv_x >> fraction_bits)
    y_int = y + (mv_y >> fraction_bits)
    x_frac = mv_x & ((1 << fraction_bits) - 1)
    y_frac = mv_y & ((1 << fraction_bits) - 1)

    columns = np.clip(np.arange(x_int - reach, x_int + width - reach + count - 1), 0, plane.width - 1)
    rows = np.clip(np.arange(y_int - reach, y_int + height - reach + count - 1), 0, plane.height - 1)
    reference = plane.samples(rows, columns)

    if x_frac == 0 and y_frac == 0:
        return reference[reach:reach + height, reach:reach + width] << 4
    if y_frac == 0:
        return _filter_columns(reference[reach:reach + height, :], table[x_frac], width) >> 2
    if x_frac == 0:
        return _filter_rows(reference[:, reach:reach + width], table[y_frac], height) >> 2
    horizontal = _filter_columns(reference, table[x_frac], width) >> 2
    return _filter_rows(horizontal, table[y_frac], height) >> 6


# resampling of the base layer

@dataclass
class Geometry:
    scale_x: int
    scale_y: int
    el_offset_x: int
    el_offset_y: int
    bl_offset_x: int
    bl_offset_y: int
    phase_x: int
    phase_y: int


def component_geometry(registers, component):
    scale_x, scale_y = registers.scale
    el_x, el_y = registers.el_offset
    bl_x, bl_y = registers.bl_offset
    if component == LUMA:
        return Geometry(scale_x, scale_y, el_x, el_y, bl_x, bl_y, *registers.phase_luma)
    return Geometry(scale_x, scale_y, el_x >> 1, el_y >> 1, bl_x >> 1, bl_y >> 1, *registers.phase_chroma)


def reference_positions(start, count, scale, el_offset, bl_offset, phase):
    positions = np.arange(start, start + count, dtype=np.int64)
    add = -((scale * phase + 8) >> 4)
    ref16 = (((positions - el_offset) * scale + add + 2048) >> 12) + (bl_offset << 4)
    return ref16 >> 4, ref16 & 15


def upsample(plane, x, y, width, height, geometry, table=None):
    chroma = plane.component != LUMA
    if table is None:
        table = RESAMPLE_CHROMA_TAPS if chroma else RESAMPLE_LUMA_TAPS
    taps = np.array(table, dtype=np.int64)
    reach = 1 if chroma else 3
    count = taps.shape[1]
    x_ref, x_phase = reference_positions(x, width, geometry.scale_x, geometry.el_offset_x,
                                         geometry.bl_offset_x, geometry.phase_x)
    y_ref, y_phase = reference_positions(y, height, geometry.scale_y, geometry.el_offset_y,
                                         geometry.bl_offset_y, geometry.phase_y)
    offsets = np.arange(count) - reach
    columns = np.clip(x_ref[:, None] + offsets, 0, plane.width - 1)
    rows = np.clip(y_ref[:, None] + offsets, 0, plane.height - 1)

    row_set = np.unique(rows)
    base = plane.samples(row_set, columns.ravel()).reshape(len(row_set), width, count)
    horizontal = (base * taps[x_phase][None, :, :]).sum(axis=2) >> 2

    stacked = horizontal[np.searchsorted(row_set, rows)]
    vertical = (stacked * taps[y_phase][:, :, None]).sum(axis=1)
    return clip1((vertical + 512) >> 10)


# weighted sample prediction

def default_uni(p):
    return clip1((p + 8) >> 4)


def default_bi(p0, p1):
    return clip1((p0 + p1 + 16) >> 5)


def explicit_uni(p, weight, offset, denominator):
    shift = denominator + 4
    return clip1(((p * weight + (1 << (shift - 1))) >> shift) + (offset << 2))


def explicit_bi(p0, p1, weight0, weight1, offset0, offset1, denominator):
    shift = denominator + 4
    rounding = ((offset0 << 2) + (offset1 << 2) + 1) << shift
    return clip1((p0 * weight0 + p1 * weight1 + rounding) >> (shift + 1))


# descriptors

@dataclass
class Descriptor:
    x: int
    y: int
    width: int
    height: int
    comp: int = 3
    pred_l0: bool = True
    pred_l1: bool = False
    il_l0: bool = False
    il_l1: bool = False
    resid: bool = False
    bank: int = 0
    ref_idx_l0: int = 0
    ref_idx_l1: int = 0
    mv_l0_x: int = 0
    mv_l0_y: int = 0
    mv_l1_x: int = 0
    mv_l1_y: int = 0

    def pack(self):
        assert self.x % 4 == 0 and self.y % 4 == 0
        assert self.width % 4 == 0 and 4 <= self.width <= 64
        assert self.height % 4 == 0 and 4 <= self.height <= 64
        value = self.x | self.y << 12
        value |= (self.width // 4 - 1) << 24 | (self.height // 4 - 1) << 28
        value |= self.comp << 32
        flags = (self.pred_l0, self.pred_l1, self.il_l0, self.il_l1, self.resid, self.bank)
        for bit, flag in enumerate(flags):
            value |= int(flag) << (34 + bit)
        value |= self.ref_idx_l0 << 40 | self.ref_idx_l1 << 44
        vectors = (self.mv_l0_x, self.mv_l0_y, self.mv_l1_x, self.mv_l1_y)
        for index, vector in enumerate(vectors):
            value |= (vector & 0xFFFF) << (48 + 16 * index)
        return value

    @classmethod
    def unpack(cls, value):
        def bit(position):
            return bool(value >> position & 1)

        return cls(
            x=value & 0xFFF,
            y=value >> 12 & 0xFFF,
            width=4 * ((value >> 24 & 0xF) + 1),
            height=4 * ((value >> 28 & 0xF) + 1),
            comp=value >> 32 & 3,
            pred_l0=bit(34),
            pred_l1=bit(35),
            il_l0=bit(36),
            il_l1=bit(37),
            resid=bit(38),
            bank=int(bit(39)),
            ref_idx_l0=value >> 40 & 0xF,
            ref_idx_l1=value >> 44 & 0xF,
            mv_l0_x=signed(value >> 48, 16),
            mv_l0_y=signed(value >> 64, 16),
            mv_l1_x=signed(value >> 80, 16),
            mv_l1_y=signed(value >> 96, 16),
        )

    def lists(self):
        used = [ref_list for ref_list, flag in enumerate((self.pred_l0, self.pred_l1)) if flag]
        return used or [0]

    def inter_layer(self, ref_list):
        return (self.il_l0, self.il_l1)[ref_list]

    def ref_idx(self, ref_list):
        return (self.ref_idx_l0, self.ref_idx_l1)[ref_list]

    def vector(self, ref_list):
        if ref_list == 0:
            return self.mv_l0_x, self.mv_l0_y
        return self.mv_l1_x, self.mv_l1_y

    def inter_layer_block(self):
        return all(self.inter_layer(ref_list) for ref_list in self.lists())

    def components(self):
        comp = self.comp or 3
        blocks = []
        if comp & 1:
            blocks.append((LUMA, self.x, self.y, self.width, self.height))
        if comp & 2:
            for component in (CB, CR):
                blocks.append((component, self.x // 2, self.y // 2, self.width // 2, self.height // 2))
        return blocks

    def samples(self):
        return sum(width * height for _, _, _, width, height in self.components())


# prediction of one block

def reference_plane(registers, memory, descriptor, ref_list, component):
    chroma = component != LUMA
    if descriptor.inter_layer(ref_list):
        luma_address, chroma_address = registers.base_planes(descriptor.bank)
        width, height = registers.bl_size
        pitch = registers.bl_pitch
    else:
        slot = registers.ref_slot(descriptor.bank, ref_list, descriptor.ref_idx(ref_list))
        luma_address, chroma_address = registers.slot_planes(slot)
        width, height = registers.el_size
        pitch = registers.el_pitch
    if chroma:
        return Plane(memory, chroma_address, pitch, width // 2, height // 2, component)
    return Plane(memory, luma_address, pitch, width, height, component)


def intermediate(registers, memory, descriptor, ref_list, component, x, y, width, height):
    plane = reference_plane(registers, memory, descriptor, ref_list, component)
    if descriptor.inter_layer(ref_list):
        geometry = component_geometry(registers, component)
        return upsample(plane, x, y, width, height, geometry) << 4
    mv_x, mv_y = descriptor.vector(ref_list)
    return temporal_pass(plane, x, y, width, height, mv_x, mv_y)


def predict(registers, memory, descriptor, component, x, y, width, height):
    lists = descriptor.lists()
    passes = [intermediate(registers, memory, descriptor, ref_list, component, x, y, width, height)
              for ref_list in lists]
    bank = descriptor.bank
    bi = len(lists) == 2
    if not registers.explicit(bank, bi):
        return default_bi(*passes) if bi else default_uni(passes[0])
    denominator = registers.denominator(bank, component)
    weights = [registers.weight(bank, ref_list, descriptor.ref_idx(ref_list), component) for ref_list in lists]
    if bi:
        (weight0, offset0), (weight1, offset1) = weights
        return explicit_bi(passes[0], passes[1], weight0, weight1, offset0, offset1, denominator)
    weight, offset = weights[0]
    return explicit_uni(passes[0], weight, offset, denominator)


# output order and packing

def output_order(width, height):
    rows = []
    columns = []
    for strip in range(0, width, 16):
        strip_width = min(16, width - strip)
        for row in range(height):
            rows.extend([row] * strip_width)
            columns.extend(range(strip, strip + strip_width))
    return np.array(rows), np.array(columns)


def residual_pairs(beats):
    values = []
    for beat in beats:
        values.append(signed(beat, 16))
        values.append(signed(beat >> 16, 16))
    return values


@dataclass
class BlockResult:
    beats: list
    residual_beats: int
    samples: dict


def read_hex(path):
    return [line.strip() for line in open(path) if line.strip()]


def load_memory(path):
    memory = Memory()
    index = 0
    for line in read_hex(path):
        if line.startswith("@"):
            index = int(line[1:], 16)
            continue
        memory.data[16 * index:16 * index + 16] = np.frombuffer(bytes.fromhex(line.zfill(32))[::-1], dtype=np.uint8)
        index += 1
    return memory


def replay_case(folder, lanes=2):
    model = Model(load_memory(f"{folder}/mem.hex"), lanes)
    for line in read_hex(f"{folder}/regs.hex"):
        model.write(int(line[:3], 16), int(line[3:], 16))
    residuals = [int(line, 16) for line in read_hex(f"{folder}/resid.hex")]
    beats = []
    starts = []
    used = 0
    for line in read_hex(f"{folder}/desc.hex"):
        descriptor = Descriptor.unpack(int(line, 16))
        starts.append((len(beats), used))
        result = model.block(descriptor, residuals[used:])
        beats.extend(result.beats)
        used += result.residual_beats
    return beats, starts, used


class Model:
    def __init__(self, memory, lanes=2):
        self.memory = memory
        self.lanes = lanes
        self.registers = Registers(lanes)
        self.tag = 0

    def write(self, address, data, strobe=0xF):
        self.registers.write(address, data, strobe)

    def core_reset(self):
        self.tag = 0

    def block(self, descriptor, residuals=()):
        assert not self.registers.ratio_error, "descriptors are not accepted while ratio_error is set"
        el_width, el_height = self.registers.el_size
        assert descriptor.x + descriptor.width <= el_width
        assert descriptor.y + descriptor.height <= el_height
        used_beats = descriptor.samples() // 2 if descriptor.resid else 0
        assert len(residuals) >= used_beats, "residual stream ends inside a block"
        residual_values = iter(residual_pairs(residuals[:used_beats]))

        per_beat = 1 if self.lanes == 1 else 2
        sideband = (descriptor.inter_layer_block() << 27) | (self.tag << 28)
        predictions = {}
        order = []
        for component, x, y, width, height in descriptor.components():
            predictions[component] = predict(self.registers, self.memory, descriptor, component, x, y, width, height)
            if component == CR:
                continue
            rows, columns = output_order(width, height)
            if component == LUMA:
                order.extend((LUMA, row, column) for row, column in zip(rows, columns))
                continue
            # Cb and Cr pairs interleave, as they lie in a CbCr line
            for index in range(0, len(rows), 2):
                for chroma in (CB, CR):
                    order.append((chroma, rows[index], columns[index]))
                    order.append((chroma, rows[index + 1], columns[index + 1]))
        values = [int(predictions[component][row, column]) for component, row, column in order]
        if descriptor.resid:
            values = [int(v) for v in clip1(np.array(values) + np.array([next(residual_values) for _ in values]))]
        samples = {component: np.zeros_like(prediction) for component, prediction in predictions.items()}
        for (component, row, column), value in zip(order, values):
            samples[component][row, column] = value
        beats = []
        for index in range(0, len(order), per_beat):
            component, row, column = order[index]
            beat = values[index]
            if per_beat == 2:
                beat |= values[index + 1] << 10
            beat |= per_beat << 20 | component << 22 | sideband
            if column % 16 == 0 and component != CR:
                beat |= 1 << 26
            beats.append(beat)
        beats[0] |= 1 << 24
        beats[-1] |= 1 << 25
        self.tag = (self.tag + 1) % 16
        return BlockResult(beats, used_beats, samples)
