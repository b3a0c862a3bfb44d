import numpy as np
import pytest

from model import (FIELD_PAIR, WOVEN, NO_LOCK, LOCK_22, LOCK_32, Case, CadenceDetector,
                   Core, FetchEngine, Registers, clamp, convert, field_differences,
                   find_lock, lane_shift, pack_vector)
from model.cadence import SUM_MAX
from model.core import DESIGN_LANES
from model.fetch import patch
from model.generate_cases import CASES, build, picture
from model.registers import (ID, CONTROL, STATUS, PICTURE0, PENALTY0, PENALTY1,
                             REPEAT_MAX, MOTION_MIN, FRAME_MAX)
from model.video import Film, Moving, Scene, Stripes, texture

RESET_THRESHOLDS = (0x20, 0x100, 0x40)


def run_pass(scene, n, direction=0, statistics=0, temporal=None, lanes=DESIGN_LANES, locks=None,
             control=0, case=None):
    case = case or Case("test", lanes)
    case.write(PICTURE0, picture(scene.width, scene.height, 2, 1))
    case.write(CONTROL, control)
    if locks is not None:
        case.core.cadence.locks[0] = [locks] * 32
    fetch = FetchEngine(scene, seed=n)
    first = len(case.results)
    for packet in fetch.pass_packets(n, 0, direction, statistics, scene.width, scene.height,
                                     temporal or (lambda column, row: 0)):
        case.send(packet)
    return case, case.results[first:]


def random_temporal(seed):
    rng = np.random.default_rng(seed)
    table = rng.integers(0, 1 << 16, (257, 64))
    return lambda column, row: int(table[column, row])


# cadence detector

def test_full_scale_region_sums_do_not_saturate():
    detector = CadenceDetector()
    detector.start_pass(0, *RESET_THRESHOLDS)
    for _ in range(1012):
        detector.add(0, 8160, 8160)
    assert detector.sums[0] == [1012 * 8160, 1012 * 8160]
    detector.push(0)
    assert detector.history[0][0][0] == ((1012 * 8160) >> 7, (1012 * 8160) >> 7)

    for _ in range(100):
        detector.add(1, 8160, 0)
    detector.add(1, SUM_MAX, 0)
    assert detector.sums[1][0] == SUM_MAX


def test_low_contrast_32_film_locks():
    # one 1080i region of 30 x 34 blocks
    film = Film(texture(11, radius=2, low=112, high=144), 3, 2, 3, 0)
    scene = Scene(30, 34, film)
    between_frames = np.abs(scene(3).astype(int) - scene(1).astype(int)).mean()
    assert 2.0 <= between_frames <= 4.0

    detector = CadenceDetector()
    for n in range(8):
        detector.start_pass(0, *RESET_THRESHOLDS)
        d1 = field_differences(scene(n), scene(n - 1))
        d2 = field_differences(scene(n), scene(n - 2))
        for a, b in zip(d1.ravel().tolist(), d2.ravel().tolist()):
            detector.add(0, a, b)
        detector.push(0)
    detector.start_pass(0, *RESET_THRESHOLDS)
    # field 8 follows the repeated field 7, so it is the first field of a frame
    assert detector.lock(0, 0) == (LOCK_32, 0)


def test_22_and_32_histories_are_told_apart():
    thresholds = dict(repeat_max=1, motion_min=6, frame_max=4)
    pattern = texture(21, radius=2)
    expected = {2: LOCK_22, 3: LOCK_32}
    for cadence in (2, 3):
        for offset in range(5):
            scene = Scene(2, 1, Film(pattern, 1, 2, cadence, offset))
            entries = []
            for n in range(10, 2, -1):
                d1 = int(field_differences(scene(n), scene(n - 1)).sum()) >> 7
                d2 = int(field_differences(scene(n), scene(n - 2)).sum()) >> 7
                entries.append((d1, d2))
            lock, phase = find_lock(entries, 8, **thresholds)
            assert lock == expected[cadence]
            # entry k belongs to field 10 - k, and position 2 of a 3:2 group is the repeat
            if cadence == 2:
                assert phase == (11 + offset) % 2
            else:
                assert phase == (11 + offset - 3) % 5

    video = Scene(2, 1, Moving(pattern, 5, 2))
    entries = [(int(field_differences(video(n), video(n - 1)).sum()) >> 7,
                int(field_differences(video(n), video(n - 2)).sum()) >> 7) for n in range(10, 2, -1)]
    assert find_lock(entries, 8, **thresholds) == (NO_LOCK, 0)
    assert find_lock([(0, 0)] * 8, 7, 10, 0, 10) == (NO_LOCK, 0)


# matching

def test_static_striped_film_region_woven_gives_zero_vector():
    scene = Scene(6, 2, Moving(texture(31), 0, 0))
    scene.add(Stripes(32), (2, 3))
    scene.add(Stripes(33), (4, 5), (1, 2))
    striped = {(2, 0), (2, 1), (4, 1)}

    _, woven = run_pass(scene, 8, temporal=random_temporal(34), locks=(LOCK_22, 0))
    for r in woven:
        assert r.mode == WOVEN and r.partner == 1 and r.reference == 0
        if (r.column, r.row) in striped:
            assert (r.vx, r.vy) == (0, 0) and r.zero_sad == 0

    _, pairs = run_pass(scene, 8, temporal=random_temporal(34), locks=(LOCK_22, 0), control=1)
    for r in pairs:
        assert r.mode == FIELD_PAIR and r.lock == LOCK_22
        if (r.column, r.row) in striped:
            assert r.zero_sad > 0


def inside(scene, result, vx, vy):
    x, y = 8 * result.column, 4 * result.row
    return 0 <= x + vx and x + vx + 8 <= 8 * scene.width and 0 <= y + vy and y + vy + 4 <= 4 * scene.height


def test_known_uniform_motion_is_found():
    scene = Scene(12, 3, Moving(texture(41), -2, -1))
    truth = scene.background.field_vector(0)
    assert truth == (4, 1)
    _, results = run_pass(scene, 6)
    assert sum((r.vx, r.vy) == truth for r in results) >= 0.75 * len(results)

    # found through the temporal candidate, where the reference lies inside the picture
    scene = Scene(12, 3, Moving(texture(42), 9, 2))
    truth = scene.background.field_vector(1)
    vector = pack_vector(*truth, FIELD_PAIR)
    _, results = run_pass(scene, 6, direction=1, temporal=lambda column, row: vector)
    interior = [r for r in results if inside(scene, r, *truth)]
    assert len(interior) >= 12
    assert all((r.vx, r.vy) == truth for r in interior)


@pytest.mark.parametrize("lanes", [5, 9, 13])
def test_winners_never_leave_the_search_range(lanes):
    scene = Scene(16, 3, Moving(texture(51, radius=1), 48, 8))
    extremes = set()
    for locks, limit_y in (((NO_LOCK, 0), 8), ((LOCK_32, 1), 16)):
        for direction in (0, 1):
            truth = pack_vector(*scene.background.field_vector(direction), FIELD_PAIR)
            random = random_temporal(52 + direction)

            def temporal(column, row):
                return truth if (column + row) % 2 else random(column, row)

            _, results = run_pass(scene, 5, direction, temporal=temporal, lanes=lanes,
                                  locks=locks)
            for r in results:
                assert abs(r.vx) <= 96 and abs(r.vy) <= limit_y
                assert abs(r.vx - r.offset) <= 96 - (lanes - 1) // 2
                extremes.add(r.vx)
    assert {-96, 96} <= extremes


def test_span_shift_keeps_every_lane_inside_two_words():
    for lanes in range(5, 14, 2):
        h = (lanes - 1) // 2
        for x in (0, 8, 16, 24):
            for vx in range(-(96 - h), 97 - h):
                start = x + vx - h
                shift = lane_shift(start, lanes)
                first, last = start - shift, start - shift + 6 + lanes
                assert (last >> 4) - (first >> 4) <= 1
                assert first >= x - 96 and last <= x + 7 + 96
                if lanes <= 9:
                    assert shift == 0
                assert shift <= 3
    assert {lane_shift(start, 13) for start in range(16)} == {0, 1, 2, 3}
    assert {lane_shift(start, 11) for start in range(16)} == {0, 1}


def test_mode_conversion_truncates_toward_zero():
    assert convert(5, -3, WOVEN, FIELD_PAIR) == (5, -1)
    assert convert(5, 3, WOVEN, FIELD_PAIR) == (5, 1)
    assert convert(-7, -1, WOVEN, FIELD_PAIR) == (-7, 0)
    assert convert(0, -16, WOVEN, FIELD_PAIR) == (0, -8)
    assert convert(9, -3, FIELD_PAIR, WOVEN) == (9, -6)

    core = Core(9)
    core.width = 16
    core.left = pack_vector(10, -3, WOVEN)
    core.temporal[1] = pack_vector(-4, -5, WOVEN)
    candidates = core.candidates(1, FIELD_PAIR)
    assert candidates[0] == (10, -1, True)
    assert candidates[3] == (-4, -2, True)
    # update 0 of column 1 adds (0, +1) to the converted left candidate
    assert candidates[6] == (10, 0, True)
    assert clamp(-120, 20, WOVEN, 4) == (-92, 16)


def direct_cost(scene, n, direction, result, penalties):
    sign = 1 if direction else -1
    fields = {d: scene(n + sign * d).astype(int) for d in (1, 2, 3)}
    current = scene(n).astype(int)
    partner = scene(n + (1 if result.partner else -1)).astype(int)
    x, y = 8 * result.column, 4 * result.row
    vx, vy, offset = result.vx - result.offset, result.vy, result.offset
    block = current[y:y + 4, x:x + 8]

    def reference(d, line, pixel):
        return patch(fields[d], y + line, x + pixel, 4, 8).astype(int)

    if result.mode == FIELD_PAIR:
        sad = np.abs(block - reference(2, vy, vx + offset)).sum()
        sad += np.abs(block - reference(1, vy // 2, (vx + offset) // 2)).sum()
    else:
        parity = n & 1
        other = 3 if result.reference else 1
        sad = 0
        for lines, a in ((block, parity + vy), (partner[y:y + 4, x:x + 8], 1 - parity + vy)):
            d = 2 if a % 2 == parity else other
            sad += np.abs(lines - reference(d, a // 2, vx + offset)).sum()
    return int(sad) + penalties[result.index]


@pytest.mark.parametrize("locks,direction", [((NO_LOCK, 0), 0), ((LOCK_32, 0), 1),
                                             ((LOCK_32, 1), 0), ((LOCK_22, 1), 1)])
def test_costs_match_the_formulas_on_whole_fields(locks, direction):
    scene = Scene(10, 3, Moving(texture(61), 5, -3))
    scene.add(Film(texture(62), -3, 2, 3, 1), (4, 8))
    case, results = run_pass(scene, 7, direction, temporal=random_temporal(63), locks=locks)
    penalties = case.core.config.penalties
    for r in results:
        assert r.cost == direct_cost(scene, 7, direction, r, penalties)


# register file and core state

def test_register_file_masks_strobes_and_reset():
    registers = Registers()
    core = Core()
    registers.write(PENALTY0, 0xAABBCCDD, strobe=0b0101)
    assert registers.read(PENALTY0, core) == 0x08BB00DD
    registers.write(REPEAT_MAX, 0xFFFFFFFF)
    assert registers.read(REPEAT_MAX, core) == 0xFFFF
    registers.write(CONTROL, 0xFFFFFFFF)
    assert registers.read(CONTROL, core) == 3
    registers.write(ID, 0)
    registers.write(0x030, 5)
    assert registers.read(ID, core) == 0x4D450100 and registers.read(0x030, core) == 0
    registers.reset()
    assert [registers.read(a, core) for a in (PENALTY0, PENALTY1, MOTION_MIN, FRAME_MAX)] == \
        [0x08000000, 0x10100408, 0x100, 0x40]


def test_core_reset_drops_beats_until_a_pass_header():
    scene = Scene(4, 1, Moving(texture(71), 1, 0))
    fetch = FetchEngine(scene)
    packets = list(fetch.pass_packets(3, 0, 0, 1, 4, 1, lambda column, row: 0))
    case = Case("test")
    case.write(PICTURE0, picture(4, 1, 2, 1))
    for packet in packets[:2]:
        case.send(packet)
    case.core_reset()
    for packet in packets[2:]:
        case.send(packet)
    assert case.results == [] and case.read(STATUS) == 0
    for packet in packets:
        case.send(packet)
    assert len(case.results) == 4 and case.core.status() == 0x10


def test_committed_cases_are_current(tmp_path):
    build(["registers", "cfg_reset"], tmp_path)
    for name in ("registers", "cfg_reset"):
        for file in ("fetch.hex", "expect.hex", "events.hex"):
            assert (tmp_path / name / file).read_bytes() == (CASES / name / file).read_bytes()


def test_undefined_stretch_drops_beats_until_a_pass_header():
    scene = Scene(4, 1, Moving(texture(72), 2, 0))
    packets = list(FetchEngine(scene).pass_packets(3, 0, 0, 0, 4, 1, lambda column, row: 0))
    fresh = Case("test")
    fresh.write(PICTURE0, picture(4, 1, 2, 1))
    for packet in packets:
        fresh.send(packet)
    case = Case("test")
    case.write(PICTURE0, picture(4, 1, 2, 1))
    for packet in packets[:3]:
        case.send(packet)
    case.undefined()
    for packet in [packets[1], packets[2]] + packets:
        case.send(packet)
    assert case.events[-1][:3] == (0x05, 33 + 421 + 19, 1)
    assert [r.word for r in case.results[1:]] == [r.word for r in fresh.results]
