# Hangzhou-DDA reference model

import math
import struct
from collections import namedtuple
from fractions import Fraction

GRID_SIZE = 128
SLOT_COUNT = 2048
TIME_INFINITE = (1 << 32) - 1
TIME_LIMIT = (1 << 24) - 1
COUNT_LIMIT = 16383
ERROR_LIMIT = 255
RANGE_LIMIT = 4096
MIRROR_ORIGIN = GRID_SIZE * 4096
CELL_SIZES = (16, 4, 1)
PASS_LIMIT = 100000

TARGET_MACRO = 0
TARGET_BRICK = 1
TARGET_BASE = 2
TARGET_POOL = 3
TARGET_END = 4
INDEX_LIMITS = (7, 511, 255, 2047, 0)

WORD_MASK = (1 << 64) - 1
BASE_MASK = (1 << 11) - 1

Ray = namedtuple("Ray", "origin inverse t_min t_max ident")
Interval = namedtuple("Interval", "ident t_enter t_exit count empty last")
Beat = namedtuple("Beat", "target index data parity enables")
Setup = namedtuple("Setup", "ident sign static inverse_fixed cell plane t_entry t_exit")
Trace = namedtuple("Trace", "records steps descents")


class ModelError(Exception):
    pass


# Decode one FP32 word exactly
class Float32:
    def __init__(self, word):
        self.word = word & 0xFFFFFFFF
        self.sign = self.word >> 31
        exponent = (self.word >> 23) & 0xFF
        fraction = self.word & 0x7FFFFF
        self.nan = exponent == 255 and fraction != 0
        self.infinite = exponent == 255 and fraction == 0
        self.magnitude = None
        if exponent == 0:
            self.magnitude = Fraction(fraction, 1 << 149)
        elif exponent < 255:
            self.magnitude = Fraction(fraction | (1 << 23)) * Fraction(2) ** (exponent - 150)

    @property
    def finite(self):
        return self.magnitude is not None

    @property
    def value(self):
        if self.sign:
            return -self.magnitude
        return self.magnitude

    def at_least(self, limit):
        if self.infinite:
            return not self.sign
        return self.value >= limit

    def at_most(self, limit):
        if self.infinite:
            return bool(self.sign)
        return self.value <= limit


# Convert a real value to U20.12 by flooring
def fixed(value):
    return math.floor(value * 4096)


# Encode a fixed value below 2^24 as the FP32 value v / 4096
def fixed_to_float(value):
    if not 0 <= value <= TIME_LIMIT:
        raise ModelError(f"fixed value {value} out of range")
    if value == 0:
        return 0
    top = value.bit_length() - 1
    mantissa = value << (23 - top)
    exponent = top - 12 + 127
    return (exponent << 23) | (mantissa & 0x7FFFFF)


# Round a Python float to an FP32 word
def float_to_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Read an FP32 word as a Python float
def word_to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


# Pack and unpack ray records
def pack_ray(ray):
    words = list(ray.origin) + list(ray.inverse) + [ray.t_min, ray.t_max]
    value = ray.ident & 0xFFFF
    for word in reversed(words):
        value = (value << 32) | (word & 0xFFFFFFFF)
    return value


def unpack_ray(value):
    words = [(value >> (32 * i)) & 0xFFFFFFFF for i in range(8)]
    return Ray(tuple(words[0:3]), tuple(words[3:6]), words[6], words[7], (value >> 256) & 0xFFFF)


# Pack and unpack interval records
def pack_interval(interval):
    value = interval.count & 0x3FFF
    value |= interval.empty << 14
    value |= interval.last << 15
    value |= fixed_to_float(interval.t_exit) << 16
    value |= fixed_to_float(interval.t_enter) << 48
    value |= (interval.ident & 0xFFFF) << 80
    return value


def empty_interval(ident):
    return Interval(ident, 0, 0, 0, 1, 1)


# Compute the even parity bits of a data word
def byte_parity(data):
    parity = 0
    for byte in range(8):
        bits = (data >> (8 * byte)) & 0xFF
        parity |= (bin(bits).count("1") & 1) << byte
    return parity


# Pack and unpack update beats
def pack_beat(beat):
    value = beat.data & WORD_MASK
    value |= (beat.parity & 0xFF) << 64
    value |= (beat.enables & 0xFF) << 72
    value |= (beat.index & 0xFFF) << 80
    value |= (beat.target & 0xF) << 92
    return value


def unpack_beat(value):
    return Beat(
        (value >> 92) & 0xF,
        (value >> 80) & 0xFFF,
        value & WORD_MASK,
        (value >> 64) & 0xFF,
        (value >> 72) & 0xFF,
    )


def make_beat(target, index, data=0, enables=0xFF, parity=None):
    if parity is None:
        parity = byte_parity(data)
    return Beat(target, index, data & WORD_MASK, parity, enables)


def end_beat():
    return make_beat(TARGET_END, 0)


# Merge the enabled bytes of data into a word at a bit offset
def merge_bytes(word, known, data, enables, offset):
    for byte in range(8):
        if (enables >> byte) & 1:
            shift = offset + 8 * byte
            mask = 0xFF << shift
            word = (word & ~mask) | (((data >> (8 * byte)) & 0xFF) << shift)
            known |= mask
    return word, known


# Macrocell bitmap and the eight SRAMs, word by word
class Memory:
    def __init__(self):
        self.macro_bitmap = 0
        self.brick_words = [[0] * 256 for _ in range(2)]
        self.base_words = [[0] * 128 for _ in range(2)]
        self.pool_words = [[0] * 256 for _ in range(4)]

        # Track written bits, because SRAM contents before the first write are unknown
        self.brick_known = [[0] * 256 for _ in range(2)]
        self.base_known = [[0] * 128 for _ in range(2)]
        self.pool_known = [[0] * 256 for _ in range(4)]

    def reset(self):
        self.macro_bitmap = 0

    def clear(self):
        full64 = WORD_MASK
        full128 = (1 << 128) - 1
        self.macro_bitmap = 0
        self.brick_words = [[0] * 256 for _ in range(2)]
        self.base_words = [[0] * 128 for _ in range(2)]
        self.pool_words = [[0] * 256 for _ in range(4)]
        self.brick_known = [[full64] * 256 for _ in range(2)]
        self.base_known = [[full64] * 128 for _ in range(2)]
        self.pool_known = [[full128] * 256 for _ in range(4)]

    def write(self, beat):
        if beat.target == TARGET_MACRO:
            self.macro_bitmap, _ = merge_bytes(self.macro_bitmap, 0, beat.data, beat.enables, 64 * beat.index)
        elif beat.target == TARGET_BRICK:
            bank = beat.index & 1
            word = beat.index >> 1
            self.brick_words[bank][word], self.brick_known[bank][word] = merge_bytes(
                self.brick_words[bank][word], self.brick_known[bank][word], beat.data, beat.enables, 0
            )
        elif beat.target == TARGET_BASE:
            bank = beat.index & 1
            word = beat.index >> 1
            self.base_words[bank][word], self.base_known[bank][word] = merge_bytes(
                self.base_words[bank][word], self.base_known[bank][word], beat.data, beat.enables, 0
            )
        elif beat.target == TARGET_POOL:
            bank = beat.index & 3
            word = beat.index >> 3
            offset = 64 * ((beat.index >> 2) & 1)
            self.pool_words[bank][word], self.pool_known[bank][word] = merge_bytes(
                self.pool_words[bank][word], self.pool_known[bank][word], beat.data, beat.enables, offset
            )

    def macro_bit(self, macrocell):
        return (self.macro_bitmap >> macrocell) & 1

    def brick_bitmap(self, macrocell):
        bank = macrocell & 1
        word = macrocell >> 1
        if self.brick_known[bank][word] != WORD_MASK:
            raise ModelError(f"brick bitmap of macrocell {macrocell} read before it was written")
        return self.brick_words[bank][word]

    def base(self, macrocell):
        bank = macrocell & 1
        word = macrocell >> 2
        shift = 32 * ((macrocell >> 1) & 1)
        if (self.base_known[bank][word] >> shift) & BASE_MASK != BASE_MASK:
            raise ModelError(f"base of macrocell {macrocell} read before it was written")
        return (self.base_words[bank][word] >> shift) & BASE_MASK

    def voxel_bitmap(self, slot):
        bank = slot & 3
        word = slot >> 3
        shift = 64 * ((slot >> 2) & 1)
        if (self.pool_known[bank][word] >> shift) & WORD_MASK != WORD_MASK:
            raise ModelError(f"pool slot {slot} read before it was written")
        return (self.pool_words[bank][word] >> shift) & WORD_MASK


# Indexes from grid coordinates
def macro_index(position):
    x, y, z = position
    return ((z >> 4) << 6) | ((y >> 4) << 3) | (x >> 4)


def brick_index(position):
    x, y, z = position
    return (((z >> 2) & 3) << 4) | (((y >> 2) & 3) << 2) | ((x >> 2) & 3)


def voxel_index(position):
    x, y, z = position
    return ((z & 3) << 4) | ((y & 3) << 2) | (x & 3)


def slot_index(base, brick_bitmap, brick):
    below = brick_bitmap & ((1 << brick) - 1)
    return (base + bin(below).count("1")) % SLOT_COUNT


# Convert and clip a ray; return None for a miss
def setup_ray(ray):
    origin = [Float32(word) for word in ray.origin]
    inverse = [Float32(word) for word in ray.inverse]
    t_min = Float32(ray.t_min)
    t_max = Float32(ray.t_max)

    # reject bad fields
    for value in origin:
        if not value.finite:
            return None
        if not -RANGE_LIMIT < value.value < RANGE_LIMIT:
            return None
    if t_min.nan or t_max.nan:
        return None
    if t_min.at_least(RANGE_LIMIT):
        return None
    sign = []
    static = []
    inverse_fixed = []
    for value in inverse:
        if value.nan:
            return None
        sign.append(value.sign)
        if value.infinite or value.magnitude >= RANGE_LIMIT:
            static.append(True)
            inverse_fixed.append(0)
            continue
        step = fixed(value.magnitude)
        if step == 0:
            return None
        static.append(False)
        inverse_fixed.append(step)

    # convert the time range
    time_min = 0 if t_min.at_most(0) else fixed(t_min.value)
    if t_max.at_least(RANGE_LIMIT):
        time_max = TIME_LIMIT
    elif t_max.at_most(0):
        time_max = 0
    else:
        time_max = fixed(t_max.value)
    if time_min >= time_max:
        return None

    # clip against the grid slabs
    origin_fixed = [fixed(value.value) for value in origin]
    entry = time_min
    exit_time = time_max
    t_in = [0, 0, 0]
    for axis in range(3):
        if static[axis]:
            if not 0 <= origin_fixed[axis] >> 12 < GRID_SIZE:
                return None
            continue
        mirrored = MIRROR_ORIGIN - origin_fixed[axis] if sign[axis] else origin_fixed[axis]
        t_in[axis] = (-mirrored * inverse_fixed[axis]) >> 12
        t_out = t_in[axis] + GRID_SIZE * inverse_fixed[axis]
        entry = max(entry, t_in[axis])
        exit_time = min(exit_time, t_out)
    if entry >= exit_time:
        return None

    # find the entry macrocell
    cell = [0, 0, 0]
    plane = [TIME_INFINITE] * 3
    for axis in range(3):
        if static[axis]:
            voxel = origin_fixed[axis] >> 12
            cell[axis] = 127 - voxel if sign[axis] else voxel
            continue
        distance = entry - t_in[axis]
        macro = distance // (16 * inverse_fixed[axis])
        if not 0 <= macro <= 7:
            raise ModelError(f"entry macrocell {macro} out of range")
        cell[axis] = 16 * macro
        plane[axis] = t_in[axis] + 16 * (macro + 1) * inverse_fixed[axis]
    return Setup(ray.ident, tuple(sign), tuple(static), tuple(inverse_fixed), tuple(cell), tuple(plane), entry, exit_time)


# Walk a set-up ray through the three levels
def traverse(memory, setup):
    ident = setup.ident
    sign = setup.sign
    static = setup.static
    inverse = setup.inverse_fixed
    cell = list(setup.cell)
    planes = [list(setup.plane), [TIME_INFINITE] * 3, [TIME_INFINITE] * 3]
    t_cur = setup.t_entry
    t_exit = setup.t_exit
    level = 0
    brick_bitmap = 0
    base = 0
    voxel_bitmap = 0
    open_interval = False
    t_open = 0
    count = 0
    records = []
    steps = 0
    descents = 0
    mirror = [127 if s else 0 for s in sign]

    for _ in range(PASS_LIMIT):
        times = planes[level]
        crossing = min(times)
        axis = times.index(crossing)
        t_leave = min(crossing, t_exit)
        nonzero = t_cur < t_leave
        done = crossing >= t_exit
        position = (cell[0] ^ mirror[0], cell[1] ^ mirror[1], cell[2] ^ mirror[2])
        if level == 0:
            occupied = memory.macro_bit(macro_index(position))
        elif level == 1:
            occupied = (brick_bitmap >> brick_index(position)) & 1
        else:
            occupied = (voxel_bitmap >> voxel_index(position)) & 1

        # descend into an occupied macrocell or brick
        if nonzero and occupied and level < 2:
            descents += 1
            if level == 0:
                macrocell = macro_index(position)
                brick_bitmap = memory.brick_bitmap(macrocell)
                base = memory.base(macrocell)
            else:
                voxel_bitmap = memory.voxel_bitmap(slot_index(base, brick_bitmap, brick_index(position)))
            child = level + 1
            for a in range(3):
                if static[a]:
                    continue
                far = planes[level][a]
                width = CELL_SIZES[child] * inverse[a]
                if far - 4 * width > t_cur:
                    raise ModelError("parent near plane lies after t_cur")
                k = 3
                while far - k * width <= t_cur:
                    k -= 1
                planes[child][a] = far - k * width
                if child == 1:
                    cell[a] = (cell[a] & ~15) | ((3 - k) << 2)
                else:
                    cell[a] = (cell[a] & ~3) | (3 - k)
            level = child
            continue

        # step: extend, open or close the interval
        steps += 1
        closed = None
        if nonzero and occupied:
            if open_interval:
                count = min(count + 1, COUNT_LIMIT)
            else:
                open_interval = True
                t_open = t_cur
                count = 1
        if nonzero and not occupied and open_interval:
            closed = Interval(ident, t_open, t_cur, count, 0, 0)
            open_interval = False

        # finish the ray
        if done:
            if open_interval:
                records.append(Interval(ident, t_open, t_exit, count, 0, 1))
            elif closed:
                records.append(closed._replace(last=1))
            else:
                records.append(empty_interval(ident))
            return Trace(records, steps, descents)
        if closed:
            records.append(closed)

        # advance along the crossing axis
        size = CELL_SIZES[level]
        cell[axis] = (cell[axis] & ~(size - 1)) + size
        if cell[axis] >= GRID_SIZE:
            raise ModelError("ray advanced out of the grid")
        planes[level][axis] += size * inverse[axis]
        if level >= 1 and cell[axis] % CELL_SIZES[level - 1] == 0:
            planes[level - 1][axis] += CELL_SIZES[level - 1] * inverse[axis]
        if level == 2 and cell[axis] % 16 == 0:
            planes[0][axis] += 16 * inverse[axis]
        t_cur = crossing
        if level >= 1 and cell[axis] % 16 == 0:
            level = 0
        elif level == 2 and cell[axis] % 4 == 0:
            level = 1
    raise ModelError(f"ray {ident} did not finish")


# Trace one ray record to its interval records
def trace_ray(memory, ray):
    setup = setup_ray(ray)
    if setup is None:
        return Trace([empty_interval(ray.ident)], 0, 0)
    return traverse(memory, setup)


# Cluster state seen at the ports and registers
class Cluster:
    def __init__(self):
        self.memory = Memory()
        self.reset()

    def reset(self):
        self.memory.reset()
        self.bad_target = 0
        self.bad_index = 0
        self.bad_parity = 0
        self.frames = 0

    def bist(self):
        self.memory.clear()

    def update(self, beat):
        if beat.target > TARGET_END:
            self.bad_target = min(self.bad_target + 1, ERROR_LIMIT)
            return "target"
        if beat.index > INDEX_LIMITS[beat.target]:
            self.bad_index = min(self.bad_index + 1, ERROR_LIMIT)
            return "index"
        if beat.parity != byte_parity(beat.data):
            self.bad_parity = min(self.bad_parity + 1, ERROR_LIMIT)
            return "parity"
        if beat.target == TARGET_END:
            self.frames += 1
            return "end"
        self.memory.write(beat)
        return "written"

    @property
    def errors(self):
        return self.bad_target | (self.bad_index << 8) | (self.bad_parity << 16)

    def trace(self, ray):
        return trace_ray(self.memory, ray)
