# Hangzhou-DDA test case generator

import argparse
import math
import os
import random
import sys
import time
from collections import namedtuple

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dda_model as model

PHASE_LIMIT = 8
BEAT_LIMIT = 4096
RAY_LIMIT = 8192
RECORD_LIMIT = 16384
FLAG_BIST = 1
FLAG_BAD = 2
INFINITY = float("inf")

RawWord = namedtuple("RawWord", "bits")
Phase = namedtuple("Phase", "flags beats rays records errors steps descents")


class SceneError(Exception):
    pass


# Occupancy of one scene at the three levels
class Scene:
    def __init__(self, base_start=0):
        self.macro_bitmap = 0
        self.brick_bitmaps = {}
        self.voxel_bitmaps = {}
        self.base_start = base_start

    @classmethod
    def from_voxels(cls, occupancy, base_start=0):
        scene = cls(base_start)
        scene.add_voxels(occupancy)
        return scene

    # Add a boolean [x, y, z] voxel array
    def add_voxels(self, occupancy):
        # split each axis into macrocell, brick and voxel coordinates
        grid = numpy.asarray(occupancy, dtype=bool).reshape(8, 4, 4, 8, 4, 4, 8, 4, 4)
        grid = grid.transpose(0, 3, 6, 1, 4, 7, 2, 5, 8)

        # pack each brick's voxels into its bitmap
        weight = numpy.zeros((4, 4, 4), dtype=numpy.uint64)
        for x in range(4):
            for y in range(4):
                for z in range(4):
                    weight[x, y, z] = numpy.uint64(1) << numpy.uint64((z << 4) | (y << 2) | x)
        bitmaps = (grid.astype(numpy.uint64) * weight).sum(axis=(6, 7, 8), dtype=numpy.uint64)
        for index in zip(*numpy.nonzero(bitmaps)):
            mx, my, mz, bx, by, bz = (int(i) for i in index)
            macrocell = (mz << 6) | (my << 3) | mx
            brick = (bz << 4) | (by << 2) | bx
            self.set_brick(macrocell, brick, int(bitmaps[index]))

    # Set the voxel bitmap of one brick, flagging its macrocell
    def set_brick(self, macrocell, brick, voxels):
        self.macro_bitmap |= 1 << macrocell
        self.brick_bitmaps[macrocell] = self.brick_bitmaps.get(macrocell, 0) | (1 << brick)
        key = (macrocell, brick)
        self.voxel_bitmaps[key] = self.voxel_bitmaps.get(key, 0) | voxels

    # Flag a macrocell whose brick bitmap stays empty
    def flag_macrocell(self, macrocell):
        self.macro_bitmap |= 1 << macrocell
        self.brick_bitmaps.setdefault(macrocell, 0)

    def set_voxel(self, x, y, z):
        macrocell = model.macro_index((x, y, z))
        brick = model.brick_index((x, y, z))
        self.set_brick(macrocell, brick, 1 << model.voxel_index((x, y, z)))

    def flagged(self):
        return [m for m in range(512) if (self.macro_bitmap >> m) & 1]

    def brick_count(self):
        return sum(bin(self.brick_bitmaps.get(m, 0)).count("1") for m in self.flagged())

    def macro_fraction(self):
        return len(self.flagged()) / 512

    # Assign consecutive slots from the base start
    def bases(self):
        result = {}
        slot = self.base_start
        for macrocell in self.flagged():
            result[macrocell] = slot % model.SLOT_COUNT
            slot += bin(self.brick_bitmaps.get(macrocell, 0)).count("1")
        return result

    # Write the full frame that loads this scene
    def frame(self, rng=None):
        bricks = self.brick_count()
        if bricks > model.SLOT_COUNT:
            raise SceneError(f"scene holds {bricks} occupied bricks, above the pool's {model.SLOT_COUNT} slots")
        bases = self.bases()
        beats = []

        # macrocell bitmap words
        for word in range(8):
            beats.append(model.make_beat(model.TARGET_MACRO, word, (self.macro_bitmap >> (64 * word)) & model.WORD_MASK))

        # brick bitmaps
        for macrocell in self.flagged():
            beats.append(model.make_beat(model.TARGET_BRICK, macrocell, self.brick_bitmaps.get(macrocell, 0)))

        # base words, two bases each
        words = sorted({((m >> 2) << 1) | (m & 1) for m in self.flagged()})
        for index in words:
            low = ((index >> 1) << 2) | (index & 1)
            high = low | 2
            data = bases.get(low, 0) | (bases.get(high, 0) << 32)
            beats.append(model.make_beat(model.TARGET_BASE, index, data))

        # pool slots
        for macrocell in self.flagged():
            bitmap = self.brick_bitmaps.get(macrocell, 0)
            for brick in range(64):
                if (bitmap >> brick) & 1:
                    slot = model.slot_index(bases[macrocell], bitmap, brick)
                    voxels = self.voxel_bitmaps.get((macrocell, brick), 0)
                    beats.append(model.make_beat(model.TARGET_POOL, slot, voxels))

        if rng is not None:
            rng.shuffle(beats)
        beats.append(model.end_beat())
        return beats


# Phases of one case, traced on the model as they are added
class Case:
    def __init__(self, name):
        self.name = name
        self.cluster = model.Cluster()
        self.phases = []

    def add_phase(self, beats=(), rays=(), bist=False):
        flags = 0
        if bist:
            flags |= FLAG_BIST
            self.cluster.bist()
        beats = list(beats)
        outcomes = [self.cluster.update(beat) for beat in beats]
        if any(outcome not in ("written", "end") for outcome in outcomes):
            flags |= FLAG_BAD
        if beats and outcomes[-1] != "end":
            raise SceneError(f"{self.name}: frame of phase {len(self.phases)} does not close")
        if outcomes[:-1].count("end"):
            raise SceneError(f"{self.name}: frame of phase {len(self.phases)} closes early")

        # number the rays and trace them
        numbered = [ray._replace(ident=i % 65536) for i, ray in enumerate(rays)]
        records = []
        steps = 0
        descents = 0
        for ray in numbered:
            result = self.cluster.trace(ray)
            lasts = [record.last for record in result.records]
            if lasts.count(1) != 1 or lasts[-1] != 1:
                raise model.ModelError(f"{self.name}: ray {ray.ident} ends badly")
            records.extend(result.records)
            steps += result.steps
            descents += result.descents
        phase = Phase(flags, beats, numbered, records, self.cluster.errors, steps, descents)
        if len(beats) > BEAT_LIMIT or len(numbered) > RAY_LIMIT or len(records) > RECORD_LIMIT:
            raise SceneError(f"{self.name}: phase {len(self.phases)} exceeds the case format's bounds")
        self.phases.append(phase)
        if len(self.phases) > PHASE_LIMIT:
            raise SceneError(f"{self.name}: more than {PHASE_LIMIT} phases")
        return phase

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for entry in os.listdir(folder):
            if entry.endswith(".hex"):
                os.remove(os.path.join(folder, entry))
        meta = [len(self.phases)]
        for number, phase in enumerate(self.phases):
            meta.extend([phase.flags, len(phase.beats), len(phase.rays), len(phase.records), phase.errors])
            if phase.beats:
                write_lines(os.path.join(folder, f"frame{number}.hex"), (model.pack_beat(b) for b in phase.beats), 24)
            write_lines(os.path.join(folder, f"rays{number}.hex"), (model.pack_ray(r) for r in phase.rays), 68)
            write_lines(os.path.join(folder, f"expect{number}.hex"), (model.pack_interval(r) for r in phase.records), 24)
        write_lines(os.path.join(folder, "meta.hex"), meta, 8)

    def summary(self):
        parts = []
        for number, phase in enumerate(self.phases):
            per_ray = phase.steps / len(phase.rays) if phase.rays else 0.0
            per_descent = phase.steps / phase.descents if phase.descents else 0.0
            parts.append(
                f"phase {number}: {len(phase.beats)} beats, {len(phase.rays)} rays, {len(phase.records)} records, "
                f"{phase.steps} steps ({per_ray:.2f} steps per ray, {per_descent:.2f} per descent), errors {phase.errors:06x}"
            )
        return parts


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# Build a ray from floats or raw words
def word(value):
    if isinstance(value, RawWord):
        return value.bits
    return model.float_to_word(value)


def ray(origin, inverse, t_min=0.0, t_max=INFINITY):
    return model.Ray(tuple(word(v) for v in origin), tuple(word(v) for v in inverse), word(t_min), word(t_max), 0)


# Round a direction to FP32 and invert it in FP32
def inverse_of(direction):
    result = []
    for component in direction:
        rounded = numpy.float32(component)
        if rounded == 0:
            result.append(math.copysign(INFINITY, float(component)))
        else:
            result.append(float(numpy.float32(1.0) / rounded))
    return tuple(result)


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def normalize(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return tuple(c / length for c in vector)


# Smooth integer field by trilinear interpolation of a random lattice
def smooth_field(rng, spacing):
    count = 128 // spacing + 1
    lattice = numpy.array([rng.randrange(-1000, 1001) for _ in range(count**3)], dtype=numpy.int64)
    field = lattice.reshape(count, count, count)
    coordinate = numpy.arange(128)
    cell = coordinate // spacing
    weight = coordinate % spacing
    for axis in range(3):
        low = numpy.take(field, cell, axis=axis)
        high = numpy.take(field, cell + 1, axis=axis)
        shape = [1, 1, 1]
        shape[axis] = 128
        fraction = weight.reshape(shape)
        field = low * (spacing - fraction) + high * fraction
    return field // spacing**3


# Sustained scene: thresholded blobs with a coarse envelope
def sustained_scene():
    rng = random.Random(5)
    field = smooth_field(rng, 16) + 2 * smooth_field(rng, 32)
    for level in range(0, 3000, 10):
        occupancy = field > level
        bricks = occupancy.reshape(32, 4, 32, 4, 32, 4).any(axis=(1, 3, 5))
        if bricks.sum() <= 2000:
            return Scene.from_voxels(occupancy)
    raise SceneError("no threshold fits the pool")


# Camera rays through a pixel grid
def camera_rays(position, target, width, height, scale, t_max):
    forward = normalize(tuple(t - p for t, p in zip(target, position)))
    right = normalize(cross(forward, (0.0, 0.0, 1.0)))
    down = cross(right, forward)
    rays = []
    for row in range(height):
        for column in range(width):
            u = ((column + 0.5) / width * 2 - 1) * scale
            v = ((row + 0.5) / height * 2 - 1) * scale
            direction = normalize(tuple(f + u * r + v * d for f, r, d in zip(forward, right, down)))
            rays.append(ray(position, inverse_of(direction), 0.0, t_max))
    return rays


# Random rays aimed at occupied macrocells or anywhere
def random_rays(rng, scene, count):
    flagged = scene.flagged() or [0]
    rays = []
    for _ in range(count):
        kind = rng.random()
        if kind < 0.5:
            origin = tuple(rng.uniform(-40.0, 168.0) for _ in range(3))
        elif kind < 0.8:
            origin = tuple(rng.uniform(0.0, 128.0) for _ in range(3))
        else:
            origin = tuple(float(rng.randrange(-8, 137)) for _ in range(3))
        if rng.random() < 0.7:
            macrocell = rng.choice(flagged)
            corner = ((macrocell & 7) * 16, ((macrocell >> 3) & 7) * 16, (macrocell >> 6) * 16)
            target = tuple(c + rng.uniform(0.0, 16.0) for c in corner)
            direction = tuple(t - o for t, o in zip(target, origin))
        else:
            direction = tuple(rng.uniform(-1.0, 1.0) for _ in range(3))
        if max(abs(c) for c in direction) < 1e-6:
            direction = (1.0, 0.0, 0.0)
        direction = normalize(direction)

        # zero an axis now and then for parallel rays
        if rng.random() < 0.1:
            axis = rng.randrange(3)
            direction = tuple(math.copysign(0.0, c) if a == axis else c for a, c in enumerate(direction))
        t_min = rng.choice([0.0, 0.0, -5.0, rng.uniform(0.0, 100.0)])
        t_max = rng.choice([INFINITY, 1000.0, t_min + rng.uniform(0.0, 150.0)])
        rays.append(ray(origin, inverse_of(direction), t_min, t_max))
    return rays


# Small random scene with conservative flags and base wrap
def random_scene(rng):
    scene = Scene(base_start=rng.randrange(model.SLOT_COUNT))
    if rng.random() < 0.5:
        macrocells = rng.sample(range(512), rng.randrange(4, 40))
    else:
        # pick neighbouring macrocells, so intervals cross their edges
        x, y, z = (rng.randrange(6) for _ in range(3))
        block = [((z + k) << 6) | ((y + j) << 3) | (x + i) for i in range(3) for j in range(3) for k in range(3)]
        macrocells = [m for m in block if rng.random() < 0.6]
    density = rng.choice([0.1, 0.3, 0.6, 1.0])
    for macrocell in macrocells:
        style = rng.random()
        if style < 0.1:
            scene.flag_macrocell(macrocell)
            continue
        brick_density = rng.choice([0.05, 0.2, 0.5, 1.0])
        for brick in range(64):
            if rng.random() >= brick_density:
                continue
            choice = rng.random()
            if choice < 0.05:
                voxels = 0
            elif choice < 0.3:
                voxels = model.WORD_MASK
            else:
                voxels = 0
                for voxel in range(64):
                    if rng.random() < density:
                        voxels |= 1 << voxel
            scene.set_brick(macrocell, brick, voxels)

    # trim to a small share of the pool
    while scene.brick_count() > 600:
        macrocell = scene.flagged()[-1]
        scene.macro_bitmap &= ~(1 << macrocell)
    return scene


# Hand-placed scene for the edge rays
def edge_scene():
    scene = Scene(base_start=2040)
    occupancy = numpy.zeros((128, 128, 128), dtype=bool)

    # full bricks at the eight grid corners
    for x in (0, 124):
        for y in (0, 124):
            for z in (0, 124):
                occupancy[x:x + 4, y:y + 4, z:z + 4] = True

    # a row with gaps along x at y 5, z 9
    for low, high in ((10, 30), (40, 41), (64, 80), (100, 128)):
        occupancy[low:high, 5, 9] = True

    # a one-voxel wall at x 64
    occupancy[64, 16:48, 16:48] = True

    # the main diagonal and an anti-diagonal
    for i in range(128):
        occupancy[i, i, i] = True
        occupancy[i, 127 - i, 64] = True

    # a checkerboard macrocell
    for x in range(80, 96):
        for y in range(80, 96):
            for z in range(80, 96):
                occupancy[x, y, z] = (x + y + z) % 2 == 0

    # two full macrocells that share a base word
    occupancy[16:32, 96:112, 16:32] = True
    occupancy[48:64, 96:112, 16:32] = True
    scene.add_voxels(occupancy)

    # flagged macrocell with no bricks, and a brick with no voxels
    scene.flag_macrocell(model.macro_index((40, 104, 100)))
    scene.set_brick(model.macro_index((100, 20, 40)), 5, 0)
    return scene


def raw(bits):
    return RawWord(bits)


# Rays on the edges of every rule
def edge_rays():
    nan = raw(0x7FC00000)
    nan_payload = raw(0x7F800001)
    negative_nan = raw(0xFFC00001)
    below_4096 = model.word_to_float(model.float_to_word(4096.0) - 1)
    sqrt3 = float(numpy.float32(math.sqrt(3.0)))
    rays = []

    # bad fields
    rays.append(ray((nan, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((-10.0, nan_payload, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((-10.0, 5.5, negative_nan), (1.0, INFINITY, INFINITY)))
    rays.append(ray((INFINITY, 5.5, 9.5), (-1.0, INFINITY, INFINITY)))
    rays.append(ray((-INFINITY, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((4096.0, 5.5, 9.5), (-1.0, INFINITY, INFINITY)))
    rays.append(ray((-4096.0, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((-below_4096, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((-4000.0, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((below_4096, 5.5, 9.5), (-0.25, INFINITY, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (nan, INFINITY, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, nan, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, 0.0, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, -0.0, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, 1e-4)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, raw(0x00000001))))
    rays.append(ray((-10.0, 5.5, 9.5), (0.000244140625, INFINITY, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (0.0003, INFINITY, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (0.0002, INFINITY, INFINITY)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), nan, INFINITY))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, nan))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 4096.0, INFINITY))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), below_4096, INFINITY))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), INFINITY, INFINITY))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 5000.0, 6000.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 30.0, 30.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 40.0, 30.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 0.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, -0.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), -5.0, -1.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), -INFINITY, -INFINITY))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 1e-5, 2e-5))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 1e-5, 3e-4))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), -INFINITY, INFINITY))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 1e30))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 4096.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, below_4096))

    # geometric misses
    rays.append(ray((-10.0, 5.5, 9.5), (-1.0, INFINITY, INFINITY)))
    rays.append(ray((140.0, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((-10.0, -5.0, 9.5), (1.0, 1.0, INFINITY)))
    rays.append(ray((-10.0, 140.0, 140.0), (1.0, 1.0, 1.0)))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 9.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 10.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 139.0, 200.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 138.0, 200.0))

    # static axes at the grid's faces
    for y in (-0.5, raw(0xBF800000), -0.0, 0.0, 127.99, 128.0, 127.0, raw(0x80000001), raw(0x3F7FFFFF)):
        for inverse in (INFINITY, -INFINITY, 4096.0, -1e30):
            rays.append(ray((-10.0, y, 9.5), (1.0, inverse, INFINITY)))

    # axis-parallel through the row, every sign
    for inverse_y in (INFINITY, -INFINITY, 4096.0, -4096.0, below_4096, -below_4096, 5000.0, 1e38):
        rays.append(ray((-10.0, 5.5, 9.5), (1.0, inverse_y, INFINITY)))
        rays.append(ray((140.0, 5.5, 9.5), (-1.0, INFINITY, inverse_y)))
    for y in (5.0, 5.999, raw(0x40BFFFFF), 6.0, 4.0):
        rays.append(ray((-10.0, y, 9.0), (1.0, INFINITY, -INFINITY)))
        rays.append(ray((-10.0, y, 9.0), (1.0, below_4096, -below_4096)))
        rays.append(ray((-10.0, y, 9.0), (1.0, -below_4096, 2048.0)))

    # intervals ending in empty space and at t_max
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 100.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 95.5))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 99.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 80.0))
    rays.append(ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 35.0, 60.0))
    rays.append(ray((140.0, 5.5, 9.5), (-1.0, INFINITY, INFINITY)))
    rays.append(ray((140.0, 5.5, 9.5), (-0.5, INFINITY, INFINITY)))
    rays.append(ray((140.0, 5.5, 9.5), (-3.0, INFINITY, INFINITY), 100.0, INFINITY))

    # origins on grid planes, both directions
    for x in (0.0, 4.0, 16.0, 32.0, 64.0, 65.0, 100.0, 112.0, 127.0, 128.0, -0.0, raw(0x80000001), raw(0x42FFFFFF)):
        for inverse_x in (1.0, -1.0, 3.0, -0.5):
            rays.append(ray((x, 5.5, 9.5), (inverse_x, INFINITY, INFINITY)))
    for point in ((16.0, 16.0, 16.0), (32.0, 112.0, 32.0), (64.0, 32.0, 32.0), (0.0, 0.0, 0.0), (128.0, 128.0, 128.0), (4.0, 8.0, 12.0)):
        for inverse in ((1.0, 1.0, 1.0), (-1.0, -1.0, -1.0), (1.0, -2.0, 4.0), (-1.0, 1.0, INFINITY), (sqrt3, -sqrt3, sqrt3)):
            rays.append(ray(point, inverse))

    # starting inside
    rays.append(ray((20.5, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((20.5, 5.5, 9.5), (-1.0, INFINITY, INFINITY)))
    rays.append(ray((20.5, 5.5, 9.5), (1.0, INFINITY, INFINITY), -3.0, 5.0))
    rays.append(ray((20.5, 5.5, 9.5), (1.0, INFINITY, INFINITY), 2.25, 50.0))
    rays.append(ray((35.0, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    rays.append(ray((85.25, 85.5, 85.75), (1.0, 1.0, 1.0)))
    rays.append(ray((85.25, 85.5, 85.75), (1.0, INFINITY, INFINITY)))
    rays.append(ray((20.0, 100.0, 20.0), (-1.0, 1.0, 1.0)))
    rays.append(ray((20.0, 100.0, 20.0), (1.0, INFINITY, INFINITY), -INFINITY, 7.5))

    # diagonals through voxel and macrocell corners
    for origin, inverse in (
        ((0.0, 0.0, 0.0), (sqrt3, sqrt3, sqrt3)),
        ((-8.0, -8.0, -8.0), (sqrt3, sqrt3, sqrt3)),
        ((128.0, 128.0, 128.0), (-sqrt3, -sqrt3, -sqrt3)),
        ((136.0, 136.0, 136.0), (-1.0, -1.0, -1.0)),
        ((-16.0, -16.0, -16.0), (1.0, 1.0, 1.0)),
        ((0.0, 127.0, 64.0), (1.0, -1.0, INFINITY)),
        ((0.0, 128.0, 64.5), (1.0, -1.0, INFINITY)),
        ((128.0, 0.0, 64.0), (-1.0, 1.0, INFINITY)),
        ((128.0, 0.0, 0.0), (-1.0, 1.0, 1.0)),
        ((0.0, 0.0, 5.5), (1.0, 2.0, INFINITY)),
        ((0.0, 0.0, 0.0), (1.0, 2.0, 4.0)),
        ((0.0, 0.0, 0.0), (2.0, 2.0, 1.0)),
        ((16.0, 96.0, 16.0), (1.0, 1.0, 1.0)),
        ((32.0, 112.0, 32.0), (-1.0, -1.0, -1.0)),
        ((0.0, 0.0, 0.0), (0.000244140625, 0.000244140625, 0.000244140625)),
        ((-4000.0, -4000.0, -4000.0), (1.0, 1.0, 1.0)),
        ((-3990.0, -3990.0, -3990.0), (1.0, 1.0, 1.0)),
    ):
        rays.append(ray(origin, inverse))
        rays.append(ray(origin, inverse, 10.0, 40.0))
    return rays


# Sustained: blob scene and camera rays
def build_sustained():
    case = Case("sustained")
    scene = sustained_scene()
    rays = camera_rays((-70.5, 150.25, 190.75), (64.0, 64.0, 64.0), 64, 64, 0.364, 1000.0)
    case.add_phase(scene.frame(), rays)
    info = f"{scene.brick_count()} bricks, {scene.macro_fraction() * 100:.1f}% of macrocells"
    return case, info


# Peak scene: 32 full macrocells as one 64 x 64 x 32 block
def peak_scene():
    occupancy = numpy.zeros((128, 128, 128), dtype=bool)
    occupancy[32:96, 32:96, 48:80] = True
    return Scene.from_voxels(occupancy)


# Peak: solid block crossed along many voxels
def build_peak():
    case = Case("peak")
    scene = peak_scene()
    rng = random.Random(2)
    rays = []
    for number in range(640):
        axis = number % 3
        start = [rng.uniform(33.0, 95.0), rng.uniform(33.0, 95.0), rng.uniform(49.0, 79.0)]
        end = [rng.uniform(33.0, 95.0), rng.uniform(33.0, 95.0), rng.uniform(49.0, 79.0)]
        low = (32.0, 32.0, 48.0)[axis]
        high = (96.0, 96.0, 80.0)[axis]
        if axis == 2:
            start[0], end[0] = rng.uniform(33.0, 40.0), rng.uniform(88.0, 95.0)
            axis = 0
            low, high = 32.0, 96.0
        start[axis] = low - 0.5
        end[axis] = high + 0.5
        if number % 2:
            start, end = end, start
        direction = normalize(tuple(e - s for e, s in zip(end, start)))
        length = math.dist(start, end)
        t_max = length - 2.0 if number % 4 == 1 else 1000.0
        rays.append(ray(tuple(start), inverse_of(direction), 0.0, t_max))
    case.add_phase(scene.frame(), rays)
    return case, f"{scene.brick_count()} bricks"


# Random: several small scenes with random and edge rays
def build_random():
    case = Case("random")
    rng = random.Random(3)
    edges = edge_rays()
    for _ in range(6):
        scene = random_scene(rng)
        rays = random_rays(rng, scene, 180) + rng.sample(edges, 20)
        rng.shuffle(rays)
        case.add_phase(scene.frame(rng), rays)
    return case, ""


# Rays through the checkerboard macrocell, nearly parallel to an axis, which
# close an interval at every other voxel. Dispatch deals the first 16 to the
# eight tiles two each, and under a stalled interval port their records fill
# every tile FIFO. Each tile then gets one miss, which waits in setup, and one
# more ray, which waits behind it.
def checker_rays():
    rays = []
    for number in range(16):
        y = 80 + number % 16
        z = 80 + (5 * number) % 16
        if number % 4 < 2:
            rays.append(ray((-10.0, y + 0.5, z + 0.5), (1.0, 3000.0, -2000.0)))
        else:
            rays.append(ray((y + 0.5, 140.0, z + 0.5), (-3000.0, -1.0, 2000.0)))
    misses = [ray((-10.0, 80.5 + i, 88.5), (-1.0, INFINITY, INFINITY)) for i in range(8)]

    # the rays behind the misses cross it obliquely, so that every axis steps
    oblique = []
    for i in range(8):
        origin = (-10.0, 70.25 + i, 75.75 + 0.5 * i)
        target = (96.0, 90.0 - 0.5 * i, 84.5 + i)
        oblique.append(ray(origin, inverse_of(normalize(tuple(t - o for t, o in zip(target, origin))))))
    return rays + misses + oblique


# Slow rays along the row, whose crossing times run far past the time limit,
# with large finite inverses on the other axes
def slow_rays():
    rays = []
    for inverse_x in (8.0, 30.0, -30.0, 100.0, -1000.0):
        for inverse_other in (600.0, -1200.0, 2500.0, 4000.0):
            if abs(inverse_x) >= 100.0:
                x = 20.5
            elif inverse_x > 0:
                x = -10.0
            else:
                x = 138.0
            rays.append(ray((x, 5.5, 9.25), (inverse_x, inverse_other, -inverse_other)))
    return rays


# Edges: the hand-placed scene, the checkerboard rays, every edge ray and the slow rays
def build_edges():
    case = Case("edges")
    scene = edge_scene()
    case.add_phase(scene.frame(), checker_rays() + edge_rays() + slow_rays())
    return case, f"{scene.brick_count()} bricks"


# Frames: a scene, then a frame of awkward and bad beats
def build_frames():
    case = Case("frames")
    rng = random.Random(4)
    scene = edge_scene()
    block = model.macro_index((16, 96, 16))
    bases = scene.bases()
    base = bases[block]
    rows = [ray((14.5, y + 0.5, z + 0.5), (1.0, INFINITY, INFINITY)) for y in range(96, 112) for z in range(16, 32)]
    probe = rows + edge_rays() + random_rays(rng, scene, 100)
    case.add_phase(scene.frame(), probe)

    base_index = ((block >> 2) << 1) | (block & 1)
    base_shift = 32 * ((block >> 1) & 1)
    low = (base + 8 + (-(base + 8) % 8)) % 2048
    checker = model.macro_index((80, 80, 80))
    checker_word = checker >> 6
    macro_word = (scene.macro_bitmap >> (64 * checker_word)) & model.WORD_MASK
    beats = []

    # back-to-back beats to the block's brick word, the later bytes winning
    beats.append(model.make_beat(model.TARGET_BRICK, block, 0x7FFFFFFFFFFFFF00))
    beats.append(model.make_beat(model.TARGET_BRICK, block, 0x00000000000000F0, enables=0x01))

    # both halves of one pool word, then partial byte enables
    beats.append(model.make_beat(model.TARGET_POOL, low, 0x00FF00FF00FF00FF))
    beats.append(model.make_beat(model.TARGET_POOL, low | 4, 0x0F0F0F0F0F0F0F0F))
    beats.append(model.make_beat(model.TARGET_POOL, low | 4, model.WORD_MASK, enables=0x81))
    beats.append(model.make_beat(model.TARGET_POOL, low, 0, enables=0x3C))

    # burst into one pool bank
    for slot in range(base + 4, base + 64):
        if slot % 4 == 0 and slot not in (low, low | 4):
            beats.append(model.make_beat(model.TARGET_POOL, slot % 2048, rng.getrandbits(64)))

    # bad targets aliasing good ones, and bad indices wrapping onto probed words
    beats.append(model.make_beat(5, block, 0))
    beats.append(model.make_beat(7, (base + 8) % 2048, 0))
    beats.append(model.make_beat(8, block >> 6, 0))
    beats.append(model.make_beat(model.TARGET_MACRO, 8 + (block >> 6), 0))
    beats.append(model.make_beat(model.TARGET_BRICK, 512 + block, 0))
    row = model.macro_index((20, 5, 9))
    beats.append(model.make_beat(model.TARGET_BASE, 256 + (((row >> 2) << 1) | (row & 1)), 0))
    beats.append(model.make_beat(model.TARGET_POOL, 2048 + ((base + 12) % 2048), 0))
    beats.append(model.make_beat(model.TARGET_END, 1))

    # wrong parity, on a disabled byte too
    beats.append(model.make_beat(model.TARGET_BRICK, block, 0, enables=0x7F, parity=0x80))
    beats.append(model.make_beat(model.TARGET_POOL, low, 0, parity=0x01))
    beats.append(model.make_beat(model.TARGET_MACRO, block >> 6, 0, parity=0xFF))
    beats.append(model.make_beat(model.TARGET_END, 0, parity=0x10))

    # clear one macrocell bit through one byte enable
    cleared = macro_word & ~(1 << (checker & 63))
    beats.append(model.make_beat(model.TARGET_MACRO, checker_word, cleared, enables=1 << ((checker >> 3) & 7)))

    # move both bases of one base word, one half per beat
    partner = block ^ 2
    garbage = model.BASE_MASK << (32 - base_shift)
    moved = ((base + 4) % 2048) << base_shift
    beats.append(model.make_beat(model.TARGET_BASE, base_index, moved | garbage, enables=0x0F << (base_shift // 8)))
    moved = ((bases[partner] - 4) % 2048) << (32 - base_shift)
    garbage = model.BASE_MASK << base_shift
    beats.append(model.make_beat(model.TARGET_BASE, base_index, moved | garbage, enables=0xF0 >> (base_shift // 8)))
    beats.append(model.end_beat())
    case.add_phase(beats, probe)
    return case, ""


# Check that every ray of a phase saw an empty grid
def require_empty(case, phase):
    if any(not record.empty for record in phase.records):
        raise model.ModelError(f"{case.name}: a ray found an interval in an empty grid")


# BIST: a scene, an empty grid after BIST, the scene again
def build_bist():
    case = Case("bist")
    rng = random.Random(5)
    scene = random_scene(rng)
    rays = random_rays(rng, scene, 200)
    case.add_phase(scene.frame(), rays)
    cleared = case.add_phase((), rays, bist=True)
    require_empty(case, cleared)
    case.add_phase(scene.frame(), rays)
    return case, ""


# Flood: many rays on the empty grid after reset, then a scene
def build_flood():
    case = Case("flood")
    rng = random.Random(6)
    empty = Scene()
    require_empty(case, case.add_phase((), random_rays(rng, empty, 1024)))
    scene = random_scene(rng)
    case.add_phase(scene.frame(), random_rays(rng, scene, 200))
    return case, ""


BUILDERS = (build_sustained, build_peak, build_random, build_edges, build_frames, build_bist, build_flood)


# Show that the scene writer refuses one brick too many
def refusal_check():
    scene = peak_scene()
    scene.set_voxel(0, 0, 0)
    print(f"refusal check: drawing {scene.brick_count()} bricks")
    try:
        scene.frame()
    except SceneError as error:
        print(f"refusal check: refused ({error})")
        return 0
    print("refusal check: FAIL, the scene writer accepted the draw")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Write the cluster test cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--refusal-check", action="store_true", help="try a 2,049-brick draw and expect a refusal")
    arguments = parser.parse_args()
    if arguments.refusal_check:
        return refusal_check()

    start = time.time()
    for builder in BUILDERS:
        begin = time.time()
        try:
            case, info = builder()
        except (SceneError, model.ModelError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        case.write(arguments.out)
        count = len(case.phases)
        print(f"{case.name}: {info + ', ' if info else ''}{count} phase{'s' if count > 1 else ''}, {time.time() - begin:.1f} s")
        for line in case.summary():
            print(f"  {line}")
    print(f"wrote {len(BUILDERS)} cases to {arguments.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
