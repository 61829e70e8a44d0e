# Hangzhou-DDA reference model checks

import os
import random
import sys
import tempfile
import traceback
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dda_cases as cases
import dda_model as model

INFINITY = float("inf")
UNIT = 4096


# Load a scene into a fresh cluster
def loaded(scene):
    cluster = model.Cluster()
    for beat in scene.frame():
        assert cluster.update(beat) in ("written", "end")
    return cluster


def summary(records):
    return [(r.t_enter, r.t_exit, r.count, r.empty, r.last) for r in records]


def row_scene():
    scene = cases.Scene()
    for x in list(range(10, 30)) + list(range(40, 50)):
        scene.set_voxel(x, 5, 9)
    return scene


def test_float_conversion():
    def fixed_of(word):
        return model.fixed(model.Float32(word).value)

    assert fixed_of(0x3F800000) == 4096
    assert fixed_of(0x39800000) == 1
    assert fixed_of(0x39000000) == 0
    assert fixed_of(0xB9000000) == -1
    assert fixed_of(0x00000001) == 0
    assert fixed_of(0x80000001) == -1
    assert fixed_of(0x80000000) == 0
    assert fixed_of(0x457FFFFF) == 16777215
    assert fixed_of(0x3DCCCCCD) == 409
    assert fixed_of(0xBDCCCCCD) == -410
    assert fixed_of(0x4B000001) == 8388609 * 4096
    assert model.Float32(0x7F800001).nan
    assert model.Float32(0xFF800000).infinite
    assert model.fixed_to_float(0) == 0
    assert model.fixed_to_float(1) == 0x39800000
    assert model.fixed_to_float(3) == 0x3A400000
    assert model.fixed_to_float(4096) == 0x3F800000
    assert model.fixed_to_float(16777215) == 0x457FFFFF
    print("  float conversion: exact at subnormals, 2^-12, 0.1 and 2^24 - 1")


def test_setup_values():
    row = cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY))
    setup = model.setup_ray(row)
    assert setup.static == (False, True, True)
    assert setup.t_entry == 10 * UNIT
    assert setup.t_exit == 138 * UNIT
    assert setup.cell == (0, 5, 9)
    assert setup.plane[0] == 26 * UNIT

    # mirrored axis from inside the grid
    back = model.setup_ray(cases.ray((45.25, 5.5, 9.5), (-2.0, -INFINITY, INFINITY)))
    assert back.t_entry == 0
    assert back.t_exit == int(45.25 * 2 * UNIT)
    assert back.cell == (80, 127 - 5, 9)
    assert back.plane[0] == int((45.25 - 32) * 2 * UNIT)

    # the largest inverse below 4096 still moves, 4096 is static
    fast = model.setup_ray(cases.ray((-10.0, 5.5, 9.5), (1.0, 4095.999755859375, 4096.0)))
    assert fast.static == (False, False, True)
    assert fast.inverse_fixed[1] == 16777215
    print("  setup: entry, exit, cell and first plane as worked by hand")


def test_row_ray():
    cluster = loaded(row_scene())
    ray = cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY))
    result = cluster.trace(ray)
    expected = [(20 * UNIT, 40 * UNIT, 20, 0, 0), (50 * UNIT, 60 * UNIT, 10, 0, 0), (0, 0, 0, 1, 1)]
    assert summary(result.records) == expected, summary(result.records)
    assert result.steps == 47, result.steps
    assert result.descents == 13, result.descents

    # same row ending inside the second run
    cut = cluster.trace(cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 55.5))
    assert summary(cut.records) == [(20 * UNIT, 40 * UNIT, 20, 0, 0), (50 * UNIT, int(55.5 * UNIT), 6, 0, 1)]
    print("  row ray: two intervals, then the empty last record, 47 steps, 13 descents")


def test_count_limit():
    # lower the limit, because no ray crosses 16,383 voxels of the grid
    cluster = loaded(row_scene())
    limit = model.COUNT_LIMIT
    model.COUNT_LIMIT = 8
    try:
        result = cluster.trace(cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY)))
    finally:
        model.COUNT_LIMIT = limit
    assert [r.count for r in result.records] == [8, 8, 0], summary(result.records)
    print("  count limit: counts saturate at the limit")


def test_miss():
    cluster = loaded(row_scene())
    misses = [
        cases.ray((-10.0, 5.5, 9.5), (-1.0, INFINITY, INFINITY)),
        cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 50.0, 50.0),
        cases.ray((-10.0, 5.5, 9.5), (1.0, 0.0, INFINITY)),
        cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, 0.0001)),
        cases.ray((cases.RawWord(0x7FC00000), 5.5, 9.5), (1.0, INFINITY, INFINITY)),
        cases.ray((4096.0, 5.5, 9.5), (-1.0, INFINITY, INFINITY)),
        cases.ray((-10.0, 128.0, 9.5), (1.0, INFINITY, INFINITY)),
        cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 0.0, 5.0),
        cases.ray((-10.0, 5.5, 9.5), (1.0, INFINITY, INFINITY), 4096.0, INFINITY),
    ]
    for ray in misses:
        result = cluster.trace(ray)
        assert summary(result.records) == [(0, 0, 0, 1, 1)], summary(result.records)
        assert result.steps == 0
    print(f"  misses: {len(misses)} rays give one empty record and no step")


def test_start_inside():
    cluster = loaded(row_scene())
    inside = cluster.trace(cases.ray((45.25, 5.5, 9.5), (-2.0, INFINITY, INFINITY)))
    expected = [(0, 43008, 6, 0, 0), (124928, 288768, 20, 0, 0), (0, 0, 0, 1, 1)]
    assert summary(inside.records) == expected, summary(inside.records)

    # t_min inside the first run, t_max in the empty brick that closes it
    late = cluster.trace(cases.ray((45.25, 5.5, 9.5), (-2.0, INFINITY, INFINITY), 3.0, 15.0))
    assert summary(late.records) == [(3 * UNIT, 43008, 4, 0, 1)], summary(late.records)

    # t_max one brick later, so the closing pass does not finish the ray
    later = cluster.trace(cases.ray((45.25, 5.5, 9.5), (-2.0, INFINITY, INFINITY), 3.0, 20.0))
    assert summary(later.records) == [(3 * UNIT, 43008, 4, 0, 0), (0, 0, 0, 1, 1)], summary(later.records)
    print("  start inside: intervals open at t_entry and at t_min")


def test_corner_tie():
    scene = cases.Scene()
    for voxel in ((3, 2, 9), (2, 3, 9), (4, 4, 9), (5, 4, 9), (5, 5, 9), (9, 8, 9)):
        scene.set_voxel(*voxel)
    cluster = loaded(scene)
    result = cluster.trace(cases.ray((-4.0, -4.0, 9.5), (1.0, 1.0, INFINITY)))
    expected = [(8 * UNIT, 10 * UNIT, 2, 0, 0), (0, 0, 0, 1, 1)]
    assert summary(result.records) == expected, summary(result.records)

    # occupied cells met only at a corner give no interval
    corners = cluster.trace(cases.ray((-4.0, -4.0, 9.5), (1.0, 1.0, INFINITY), 0.0, 7.5))
    assert summary(corners.records) == [(0, 0, 0, 1, 1)], summary(corners.records)

    # x before y: a zero-length voxel pass before the brick is left along y
    scene = cases.Scene()
    scene.set_voxel(0, 0, 8)
    offset = loaded(scene).trace(cases.ray((-4.0, -2.0, 9.5), (1.0, 1.0, INFINITY), 0.0, 8.5))
    assert summary(offset.records) == [(0, 0, 0, 1, 1)]
    assert offset.steps == 6, offset.steps
    print("  corner tie: zero-length cells neither open nor extend an interval, x goes first")


def test_updates():
    cluster = model.Cluster()

    # parity and both halves of one pool word
    assert model.byte_parity(0x0102) == 0b11
    assert cluster.update(model.make_beat(model.TARGET_POOL, 8, 0x1111)) == "written"
    assert cluster.update(model.make_beat(model.TARGET_POOL, 12, 0x2222)) == "written"
    assert cluster.memory.pool_words[0][1] == (0x2222 << 64) | 0x1111
    assert cluster.memory.voxel_bitmap(8) == 0x1111
    assert cluster.memory.voxel_bitmap(12) == 0x2222

    # byte enables merge into the addressed half
    assert cluster.update(model.make_beat(model.TARGET_POOL, 12, 0xFFFFFFFFFFFFFFFF, enables=0x81)) == "written"
    assert cluster.memory.voxel_bitmap(12) == 0xFF000000000022FF
    assert cluster.memory.voxel_bitmap(8) == 0x1111

    # bases of two macrocells share a word
    assert cluster.update(model.make_beat(model.TARGET_BASE, 5, 0x000007FF00000123)) == "written"
    assert cluster.memory.base(9) == 0x123
    assert cluster.memory.base(11) == 0x7FF
    assert cluster.update(model.make_beat(model.TARGET_BASE, 5, 0x55 << 32, enables=0xF0)) == "written"
    assert cluster.memory.base(9) == 0x123
    assert cluster.memory.base(11) == 0x55

    # brick bitmap bank and word, later bytes winning
    assert cluster.update(model.make_beat(model.TARGET_BRICK, 7, 0xAAAA)) == "written"
    assert cluster.update(model.make_beat(model.TARGET_BRICK, 7, 0x5555, enables=0x01)) == "written"
    assert cluster.memory.brick_words[1][3] == 0xAA55
    assert cluster.update(model.make_beat(model.TARGET_MACRO, 3, 0xFF00, enables=0x02)) == "written"
    assert cluster.memory.macro_bitmap == 0xFF << (64 * 3 + 8)

    # precedence target, index, parity
    assert cluster.update(model.make_beat(5, 4095, 0, parity=1)) == "target"
    assert cluster.update(model.make_beat(model.TARGET_BRICK, 512, 0, parity=1)) == "index"
    assert cluster.update(model.make_beat(model.TARGET_END, 1)) == "index"
    assert cluster.update(model.make_beat(model.TARGET_BRICK, 7, 0, enables=0x01, parity=0x80)) == "parity"
    assert cluster.memory.brick_words[1][3] == 0xAA55
    assert cluster.update(model.make_beat(model.TARGET_END, 0, parity=0x04)) == "parity"
    assert cluster.frames == 0
    assert cluster.update(model.end_beat()) == "end"
    assert cluster.frames == 1
    assert cluster.errors == 0x020201

    # saturate each field at 255
    for _ in range(300):
        cluster.update(model.make_beat(12, 0))
    assert cluster.errors == 0x0202FF

    # reset empties the macrocell bitmap and keeps the SRAMs
    cluster.reset()
    assert cluster.memory.macro_bitmap == 0
    assert cluster.errors == 0
    assert cluster.memory.voxel_bitmap(12) == 0xFF000000000022FF
    print("  updates: halves, enables, shared base word, precedence, saturation, reset")


def test_unwritten_read():
    memory = model.Memory()
    reads = [
        (lambda: memory.brick_bitmap(6), model.make_beat(model.TARGET_BRICK, 6, 0)),
        (lambda: memory.base(6), model.make_beat(model.TARGET_BASE, 2, 0, enables=0xF0)),
        (lambda: memory.voxel_bitmap(13), model.make_beat(model.TARGET_POOL, 13, 0)),
    ]

    # refuse each read until its own word is written
    for read, beat in reads:
        try:
            read()
        except model.ModelError:
            memory.write(beat)
            read()
            continue
        raise AssertionError(f"read before {beat} was accepted")

    # BIST leaves every word zero and the grid empty
    cluster = model.Cluster()
    cluster.update(model.make_beat(model.TARGET_MACRO, 0, 1))
    cluster.update(model.make_beat(model.TARGET_POOL, 2047, model.WORD_MASK))
    cluster.bist()
    assert cluster.memory.macro_bitmap == 0
    assert cluster.memory.voxel_bitmap(2047) == 0
    result = cluster.trace(cases.ray((0.5, 0.5, 0.5), (1.0, 1.0, 1.0)))
    assert summary(result.records) == [(0, 0, 0, 1, 1)]
    print("  unwritten words: each read refused until written, BIST leaves zeros")


def test_refusal():
    scene = cases.Scene()
    for macrocell in range(32):
        for brick in range(64):
            scene.set_brick(macrocell, brick, 1)
    assert scene.brick_count() == 2048
    scene.frame()
    scene.set_brick(100, 0, 1)
    assert scene.brick_count() == 2049
    try:
        scene.frame()
    except cases.SceneError:
        print("  refusal: 2,048 bricks written, 2,049 refused")
        return
    raise AssertionError("2,049 bricks were accepted")


# Walk voxels only, as a flat check of the three levels
def flat_intervals(scene, setup):
    def occupied(position):
        macrocell = model.macro_index(position)
        if not (scene.macro_bitmap >> macrocell) & 1:
            return False
        brick = model.brick_index(position)
        if not (scene.brick_bitmaps.get(macrocell, 0) >> brick) & 1:
            return False
        return bool((scene.voxel_bitmaps.get((macrocell, brick), 0) >> model.voxel_index(position)) & 1)

    cell = list(setup.cell)
    plane = [model.TIME_INFINITE] * 3
    for a in range(3):
        if not setup.static[a]:
            step = setup.inverse_fixed[a]
            t_in = setup.plane[a] - (setup.cell[a] + 16) * step
            cell[a] = (setup.t_entry - t_in) // step
            plane[a] = t_in + (cell[a] + 1) * step
    mirror = [127 if s else 0 for s in setup.sign]
    t_cur = setup.t_entry
    intervals = []
    opened = None
    count = 0
    while True:
        crossing = min(plane)
        axis = plane.index(crossing)
        nonzero = t_cur < min(crossing, setup.t_exit)
        full = occupied(tuple(c ^ m for c, m in zip(cell, mirror)))
        if nonzero and full:
            if opened is None:
                opened = t_cur
                count = 0
            count += 1
        if nonzero and not full and opened is not None:
            intervals.append((opened, t_cur, count))
            opened = None
        if crossing >= setup.t_exit:
            if opened is not None:
                intervals.append((opened, setup.t_exit, count))
            return intervals
        cell[axis] += 1
        plane[axis] += setup.inverse_fixed[axis]
        t_cur = crossing


def test_flat_agreement():
    rng = random.Random(11)
    checked = 0
    for _ in range(12):
        scene = cases.random_scene(rng)
        cluster = loaded(scene)
        rays = cases.random_rays(rng, scene, 150) + rng.sample(cases.edge_rays(), 30)
        for ray in rays:
            result = cluster.trace(ray)
            setup = model.setup_ray(ray)
            flat = [] if setup is None else flat_intervals(scene, setup)
            records = [(r.t_enter, r.t_exit, r.count) for r in result.records if not r.empty]
            assert records == flat, (ray, records, flat)
            assert [r.last for r in result.records] == [0] * (len(result.records) - 1) + [1]
            checked += 1

    # the edge scene with every edge ray
    scene = cases.edge_scene()
    cluster = loaded(scene)
    for ray in cases.edge_rays():
        setup = model.setup_ray(ray)
        flat = [] if setup is None else flat_intervals(scene, setup)
        records = [(r.t_enter, r.t_exit, r.count) for r in cluster.trace(ray).records if not r.empty]
        assert records == flat, (ray, records, flat)
        checked += 1
    print(f"  flat agreement: {checked} rays match a voxel-only walk")


def test_peak_scene():
    scene = cases.peak_scene()
    assert scene.brick_count() == 2048
    assert len(scene.flagged()) == 32
    assert all(v == model.WORD_MASK for v in scene.voxel_bitmaps.values())
    cluster = loaded(scene)
    result = cluster.trace(cases.ray((30.5, 40.5, 50.5), (1.0, INFINITY, INFINITY)))
    assert summary(result.records) == [(int(1.5 * UNIT), int(65.5 * UNIT), 64, 0, 0), (0, 0, 0, 1, 1)]
    across = cluster.trace(cases.ray((64.5, 64.5, 40.5), (INFINITY, INFINITY, 1.0)))
    assert summary(across.records) == [(int(7.5 * UNIT), int(39.5 * UNIT), 32, 0, 0), (0, 0, 0, 1, 1)]
    print("  peak scene: 32 macrocells, 2,048 full bricks, 64 voxels across")


Forced = namedtuple("Forced", "beat")


# Replay a phase's rays after a changed frame
def replay(first, beats, rays):
    cluster = model.Cluster()
    for beat in first:
        cluster.update(beat)
    for beat in beats:
        if isinstance(beat, Forced):
            cluster.memory.write(beat.beat)
        else:
            cluster.update(beat)
    records = []
    for ray in rays:
        records.extend(cluster.trace(ray).records)
    return records


def test_frames_visible():
    case, _ = cases.build_frames()
    first, second = case.phases
    assert second.flags == cases.FLAG_BAD
    assert second.errors == 0x040503, hex(second.errors)
    checked = 0
    for number, beat in enumerate(second.beats[:-1]):
        target = beat.target & 3 if beat.target > model.TARGET_END else beat.target
        if target == model.TARGET_END:
            continue
        good = beat.target == target and beat.index <= model.INDEX_LIMITS[target] and beat.parity == model.byte_parity(beat.data)
        beats = list(second.beats)

        # drop a good beat, or write a bad one with its target and index wrapped
        if good:
            del beats[number]
        else:
            beats[number] = Forced(beat._replace(target=target, index=beat.index & model.INDEX_LIMITS[target]))
        assert replay(first.beats, beats, second.rays) != second.records, f"beat {number} leaves no trace in the rays"
        checked += 1
    print(f"  frames case: each of {checked} beats changes the traced records if lost or wrongly written")


def test_cases_current():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    committed = os.path.join(root, "tests", "cases")
    assert os.path.isdir(committed), f"{committed} is missing"
    with tempfile.TemporaryDirectory() as fresh:
        for builder in cases.BUILDERS:
            case, _ = builder()
            case.write(fresh)
            entries = sorted(os.listdir(os.path.join(fresh, case.name)))
            kept = sorted(e for e in os.listdir(os.path.join(committed, case.name)) if e.endswith(".hex"))
            assert entries == kept, f"{case.name}: files {kept} differ from {entries}"
            for entry in entries:
                with open(os.path.join(fresh, case.name, entry)) as handle:
                    expected = handle.read()
                with open(os.path.join(committed, case.name, entry)) as handle:
                    assert handle.read() == expected, f"{case.name}/{entry} differs from the generator's output"
    print(f"  committed cases: all {len(cases.BUILDERS)} match the generator")


# Read a hex file as integers
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_cases_replay():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = [case.__name__[len("build_"):] for case in cases.BUILDERS]
    for name in names:
        folder = os.path.join(root, name)
        meta = read_hex(os.path.join(folder, "meta.hex"))
        assert 1 <= meta[0] <= 8 and len(meta) == 1 + 5 * meta[0], f"{name}: bad meta.hex"
        cluster = model.Cluster()
        for phase in range(meta[0]):
            flags, beats, rays, records, errors = meta[1 + 5 * phase:6 + 5 * phase]
            if flags & cases.FLAG_BIST:
                cluster.bist()

            # send the frame and check the error count
            frame = []
            if beats:
                frame = read_hex(os.path.join(folder, f"frame{phase}.hex"))
            assert len(frame) == beats <= 4096, f"{name}: frame {phase} length"
            outcomes = [cluster.update(model.unpack_beat(value)) for value in frame]
            assert bool(flags & cases.FLAG_BAD) == any(o not in ("written", "end") for o in outcomes)
            assert cluster.errors == errors, f"{name}: phase {phase} errors {cluster.errors:06x}"

            # trace the rays and compare every record
            values = read_hex(os.path.join(folder, f"rays{phase}.hex"))
            expected = read_hex(os.path.join(folder, f"expect{phase}.hex"))
            assert len(values) == rays <= 8192 and len(expected) == records <= 16384, f"{name}: phase {phase} lengths"
            traced = []
            for value in values:
                traced.extend(model.pack_interval(r) for r in cluster.trace(model.unpack_ray(value)).records)
            assert traced == expected, f"{name}: phase {phase} records differ"
    print(f"  replay: {len(names)} cases read back from their files and traced again")


TESTS = [
    test_float_conversion,
    test_setup_values,
    test_row_ray,
    test_count_limit,
    test_miss,
    test_start_inside,
    test_corner_tie,
    test_updates,
    test_unwritten_read,
    test_refusal,
    test_peak_scene,
    test_flat_agreement,
    test_frames_visible,
    test_cases_current,
    test_cases_replay,
]


def main():
    failed = 0
    for test in TESTS:
        print(f"{test.__name__}")
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(TESTS) - failed} of {len(TESTS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
