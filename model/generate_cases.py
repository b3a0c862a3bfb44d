import shutil
import sys
from collections import Counter
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from .case import Case
from .core import DESIGN_LANES
from .fetch import FetchEngine
from .registers import (ID, CONTROL, STATUS, VECTOR_COUNT, PICTURE0, PICTURE1, PENALTY0,
                        PENALTY1, REPEAT_MAX, MOTION_MIN, FRAME_MAX)
from .vectors import FIELD_PAIR, WOVEN, NO_LOCK, LOCK_22, LOCK_32, pack_vector, unpack_word
from .video import Cut, Film, Moving, Scene, Stripes, texture
from .case import UNDEFINED
from .core import Core, UPDATES
from .vectors import clamp, convert, unpack_vector

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MODES = {FIELD_PAIR: "field-pair", WOVEN: "woven"}
LOCKS = {NO_LOCK: "none", LOCK_22: "2:2", LOCK_32: "3:2"}


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def picture(width, height, region_width, region_height):
    return width | height << 8 | region_width << 16 | region_height << 24


def random_vector(rng):
    return int(rng.integers(0, 1 << 16))


# temporal vectors default to the winners of the previous pass of the stream
class Stream:

    def __init__(self, case, number, scenes, seed):
        self.case = case
        self.number = number
        self.scenes = scenes
        self.seed = seed
        self.previous = {}

    def temporal_from_previous(self, column, row):
        return self.previous.get((column, row), 0)

    def run(self, n, direction, statistics, size, temporal=None, blocks=None,
            at_row=None, at_block=None):
        width, height = size
        fetch = FetchEngine(self.scenes[size], seed=self.seed + 7919 * n + direction)
        first = len(self.case.results)
        for packet in fetch.pass_packets(n, self.number, direction, statistics, width, height,
                                         temporal or self.temporal_from_previous, blocks):
            hooks = {}
            kind = packet[0][0] & 0xF
            if kind == 2 and at_row:
                row = len([r for r in self.case.results[first:] if r.last])
                if row in at_row:
                    hooks[200] = at_row[row]
            if kind == 3 and at_block:
                done = len(self.case.results) - first
                key = (done % width, done // width)
                if key in at_block:
                    hooks[0] = at_block[key]
            self.case.send(packet, hooks)
        results = self.case.results[first:]
        self.previous = {(r.column, r.row): r.word & 0xFFFF for r in results}
        return results


def region_scene(width, height, region_width, contents):
    scene = Scene(width, height, contents[-1])
    for region, content in enumerate(contents):
        scene.add(content, (region * region_width, (region + 1) * region_width))
    return scene


def summary(case, folder, extra=""):
    results = case.results
    modes = Counter(MODES[r.mode] for r in results)
    locks = Counter(LOCKS[r.lock] for r in results)
    size = sum(path.stat().st_size for path in (folder / case.name).iterdir())
    rows = sum(1 for tdata, tuser, tlast in case.beats if tuser and tdata & 0xF == 2)
    cycles = 289 * len(case.passes) + 421 * rows + 40 * len(case.expected)
    print(f"{case.name:16s} beats {len(case.beats):6d}  vectors {len(case.expected):5d}  "
          f"passes {len(case.passes):2d}  events {len(case.events):3d}  cycles {cycles:6d}  "
          f"modes {dict(modes)}  locks {dict(locks)}  {size / 1e6:.2f} MB {extra}")


# cases

def workload():
    case = Case("workload")
    width, height = 240, 135
    patterns = [texture(seed) for seed in range(6)]
    motions = [(5, 1), (-7, 2), (12, -1), (-3, 0), (20, 3), (-16, -2)]
    contents = [Moving(pattern, dx, dy) for pattern, (dx, dy) in zip(patterns, motions)]
    scene = Scene(width, height, contents[0])
    for index, content in enumerate(contents[1:4]):
        scene.add(content, (60 * index + 60, 60 * index + 120))
    scene.add(contents[4], (20, 90), (2, 4))
    scene.add(contents[5], (150, 230), (3, 5))
    rng = np.random.default_rng(101)

    def temporal(column, row):
        choice = (7 * column + 3 * row) % 4
        if choice == 3:
            return random_vector(rng)
        return pack_vector(*scene.content_at(column, row).field_vector(0), FIELD_PAIR)

    stream = Stream(case, 0, {(width, height): scene}, seed=1)
    results = stream.run(20, 0, 1, (width, height), temporal, blocks=1000)
    require(len(results) == 1000, "workload needs 1,000 vectors")
    require(all(r.mode == FIELD_PAIR and r.lock == NO_LOCK for r in results), "workload is film-free")
    found = sum((r.vx, r.vy) == scene.content_at(r.column, r.row).field_vector(0) for r in results)
    require(found > 600, f"true motion found in only {found} blocks")
    return case, f"true motion in {found} blocks"


def range_traffic(case):
    width, height = 16, 3
    rng = np.random.default_rng(303)
    for seed, (dx, dy) in ((70, (48, 8)), (71, (48, -8))):
        content = Moving(texture(seed, radius=2), dx, dy)
        scene = Scene(width, height, content)
        stream = Stream(case, 0, {(width, height): scene}, seed=seed)
        for direction in (0, 1):
            truth = pack_vector(*content.field_vector(direction), FIELD_PAIR)
            vectors = {}
            for row in range(height + 1):
                for column in range(256):
                    choice = rng.integers(0, 4)
                    vectors[column, row] = truth if choice < 2 else random_vector(rng)
            stream.run(10 + seed, direction, 0, (width, height),
                       lambda column, row: vectors[column, row])


def range_case(name="range", lanes=DESIGN_LANES):
    case = Case(name, lanes)
    case.write(PICTURE0, picture(16, 3, 2, 1))
    range_traffic(case)
    winners = {(r.vx, r.vy) for r in case.results}
    for corner in ((-96, -8), (96, 8), (-96, 8), (96, -8)):
        require(corner in winners, f"{name}: no winner at {corner}")
    require(all(abs(r.vx) <= 96 and abs(r.vy) <= 8 for r in case.results), "winner out of range")
    alignments = {s0 for r in case.results for index, valid, s0, shift in r.spans if valid}
    require(alignments == set(range(16)), f"{name}: span alignments {sorted(alignments)}")
    shifts = {shift for r in case.results for index, valid, s0, shift in r.spans if valid}
    require(shifts == set(range(lanes - 9)) if lanes > 9 else shifts == {0},
            f"{name}: shifts {shifts}")
    return case, f"shifts {sorted(shifts)}"


def film_mix(seed):
    patterns = [texture(seed + k) for k in range(8)]
    return [Film(patterns[0], 7, 2, 3, 0), Film(patterns[1], -9, 1, 2, 0),
            Moving(patterns[2], 5, 1), Film(patterns[3], 11, -2, 3, 2),
            Film(patterns[4], -6, 2, 2, 1), Moving(patterns[5], -13, -1),
            Film(patterns[6], 4, 3, 3, 4), Film(patterns[7], 10, 0, 2, 0)]


MIX_LOCKS = {0: LOCK_32, 1: LOCK_22, 2: NO_LOCK, 3: LOCK_32,
             4: LOCK_22, 5: NO_LOCK, 6: LOCK_32, 7: LOCK_22}


def film_thresholds(case, repeat_max=1, motion_min=6, frame_max=4):
    case.write(REPEAT_MAX, repeat_max)
    case.write(MOTION_MIN, motion_min)
    case.write(FRAME_MAX, frame_max)


def row_locks(results):
    return {r.region: r.lock for r in results if r.row == 0}


def backpressure():
    case = Case("backpressure")
    small, large = (16, 1), (16, 4)
    contents = film_mix(40)
    scenes = {size: region_scene(*size, 2, contents) for size in (small, large)}
    case.write(CONTROL, 3)
    case.write(PICTURE0, picture(*small, 2, 1))
    film_thresholds(case)
    stream = Stream(case, 0, scenes, seed=2)
    for n in range(7):
        stream.run(n, 0, 1, small)
    stream.run(7, 0, 1, small, at_row={0: lambda: case.write(PICTURE0, picture(*large, 2, 1))})
    forward = stream.run(8, 0, 1, large)
    backward = stream.run(8, 1, 0, large)
    require({r.mode for r in forward + backward} == {FIELD_PAIR, WOVEN},
            "backpressure needs both modes")
    require(all(r.lock == NO_LOCK for r in case.results[:16 * 8]), "no lock before eight fields")
    require(row_locks(forward) == MIX_LOCKS, f"locks {row_locks(forward)}")
    return case, ""


def core_reset():
    case = Case("core_reset")
    size = (16, 1)
    scenes = {size: region_scene(*size, 2, film_mix(140))}
    case.write(PICTURE0, picture(*size, 2, 1))
    film_thresholds(case)
    stream = Stream(case, 0, scenes, seed=3)
    for n in range(8):
        stream.run(n, 0, 1, size)
    reads = []
    locked = stream.run(8, 0, 1, size, at_row={0: lambda: reads.extend(
        [case.read(STATUS), case.read(VECTOR_COUNT)])})
    stream.run(9, 0, 1, size, blocks=10)
    case.core_reset()
    after = stream.run(10, 0, 1, size, at_row={0: lambda: reads.extend(
        [case.read(STATUS), case.read(VECTOR_COUNT)])})
    require(row_locks(locked) == MIX_LOCKS, "core_reset needs locks before the reset")
    require(all(r.lock == NO_LOCK and r.mode == FIELD_PAIR for r in after),
            "locks must be gone after the core reset")
    require(reads == [0x81, 16 * 8, 0x01, 0], f"status reads {reads}")
    require(case.core.cadence.fields[0] == 1, "one field counted after the reset")
    reset = [event for event in case.events if event[0] == 3][0]
    return case, f"reset at beat {reset[1]}, expect index {reset[2]}"


def cfg_reset_traffic(reset):
    case = Case("cfg_reset")
    small, full = (16, 2), (240, 135)
    patterns = [texture(200 + k) for k in range(3)]
    contents = [Moving(patterns[0], 3, 1), Moving(patterns[1], -6, 0), Moving(patterns[2], 9, -2)]
    scenes = {size: region_scene(*size, 6, contents) for size in (small, full)}
    case.write(PICTURE0, picture(*small, 2, 1))
    case.write(PENALTY0, 0x00102030)
    case.write(PENALTY1, 0x00000000)
    stream = Stream(case, 0, scenes, seed=4)

    def middle():
        if reset:
            case.cfg_reset(PENALTY0)
        else:
            case.write(PICTURE0, 0x221E87F0)

    first = stream.run(0, 0, 1, small, at_row={1: middle})
    second = stream.run(1, 0, 1, full, blocks=40)
    return case, first, second


def cfg_reset():
    case, first, second = cfg_reset_traffic(True)
    _, _, unchanged = cfg_reset_traffic(False)
    require(len(first) == 32 and len(second) == 40, "cfg_reset pass sizes")
    require(case.events[-1][0] == 4 and case.events[-1][4] == 0x08000000, "cfg reset event")
    changed = sum(a.word != b.word for a, b in zip(second, unchanged))
    require(changed > 0, "the reset penalties must change the next pass")
    return case, f"{changed} of 40 vectors differ from the old penalties"


def registers_traffic(change):
    case = Case("registers")
    addresses = [ID, CONTROL, STATUS, VECTOR_COUNT, PICTURE0, PICTURE1, PENALTY0,
                 PENALTY1, REPEAT_MAX, MOTION_MIN, FRAME_MAX, 0x02C, 0x100, 0xFFC]
    reset_values = [case.read(address) for address in addresses]
    require(reset_values == [0x4D450100, 0, 0, 0, 0x221E87F0, 0x221E87F0, 0x08000000,
                             0x10100408, 0x20, 0x100, 0x40, 0, 0, 0], "reset values")
    for address in addresses:
        case.write(address, 0xFFFFFFFF)
    ones = [case.read(address) for address in addresses]
    require(ones == [0x4D450100, 3, 0, 0, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF,
                     0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0, 0, 0], "writable bits")
    size = (16, 2)
    settings = {CONTROL: 0, PICTURE0: picture(*size, 4, 1), PICTURE1: 0x221E87F0,
                PENALTY0: 0x0A000000, PENALTY1: 0x14140504, REPEAT_MAX: 0x1234,
                MOTION_MIN: 0x5678, FRAME_MAX: 0x9ABC}
    for address, value in settings.items():
        case.write(address, value)
    for address in settings:
        case.read(address)

    patterns = [texture(300 + k) for k in range(4)]
    contents = [Moving(patterns[0], 2, 1), Moving(patterns[1], -5, 0),
                Moving(patterns[2], 1, -1), Moving(patterns[3], 7, 2)]
    scenes = {size: region_scene(*size, 4, contents)}
    stream = Stream(case, 0, scenes, seed=5)
    reads = []

    def middle_of_first():
        reads.extend([case.read(STATUS), case.read(VECTOR_COUNT)])
        reads.append(case.write_and_read(PENALTY1, 0x00000000 if change else 0x14140504,
                                         PENALTY1))

    def later_in_first():
        reads.append(case.read(PENALTY1))
        case.write(PENALTY0, 0x00000020 if change else 0x0A000000)

    def middle_of_second():
        reads.extend([case.read(STATUS), case.read(VECTOR_COUNT), case.read(PENALTY0)])

    first = stream.run(0, 0, 1, size, at_row={1: middle_of_first},
                       at_block={(8, 1): later_in_first})
    second = stream.run(1, 0, 1, size, at_row={1: middle_of_second})
    return case, first, second, reads


def registers():
    case, first, second, reads = registers_traffic(True)
    _, unchanged_first, unchanged_second, _ = registers_traffic(False)
    require(reads == [0x001, 16, 0x14140504, 0x00000000, 0x011, 48, 0x00000020],
            f"register reads {reads}")
    require([r.word for r in first] == [r.word for r in unchanged_first],
            "a write in mid-pass must not change the running pass")
    changed = sum(a.word != b.word for a, b in zip(second, unchanged_second))
    require(changed > 0, "the new penalties must show in the next pass")
    return case, f"{changed} of {len(second)} vectors of the next pass changed by the writes"


def film32():
    case = Case("film32")
    small, large = (16, 1), (16, 2)
    patterns = [texture(400 + k, radius=2) for k in range(8)]
    motions = [(0, 2), (1, -3), (-1, 3), (0, -2), (0, 4), (1, 2), (5, 1), (0, -3)]
    contents = [Film(patterns[k], *motions[k], 3, k) for k in range(5)]
    contents += [Film(patterns[5], *motions[5], 2, 0), Moving(patterns[6], *motions[6]),
                 Film(patterns[7], *motions[7], 3, 0)]
    scenes = {size: region_scene(*size, 2, contents) for size in (small, large)}
    case.write(PICTURE0, picture(*small, 2, 2))
    film_thresholds(case, repeat_max=1, motion_min=5, frame_max=4)
    stream = Stream(case, 0, scenes, seed=6)
    for n in range(7):
        stream.run(n, 0, 1, small)
    stream.run(7, 0, 1, small, at_row={0: lambda: case.write(PICTURE0, picture(*large, 2, 2))})
    def temporal(direction):
        def vector(column, row):
            content = contents[min(7, column // 2)]
            if (column + row) % 2 or not isinstance(content, Film):
                return stream.temporal_from_previous(column, row)
            return pack_vector(*content.frame_vector(direction), WOVEN)
        return vector

    forward = stream.run(8, 0, 1, large, temporal(0))
    backward = stream.run(8, 1, 0, large, temporal(1),
                          at_row={1: lambda: case.write(CONTROL, 1)})
    override = stream.run(9, 0, 1, large)

    require(all(r.lock == NO_LOCK for r in case.results[:16 * 8]), "no lock before eight fields")
    locks = {r.region: (r.lock, r.phase) for r in forward}
    require(sorted(phase for region, (lock, phase) in locks.items()
                   if lock == LOCK_32 and region < 5) == [0, 1, 2, 3, 4],
            f"every 3:2 phase must appear, locks {locks}")
    require(locks[5][0] == LOCK_22 and locks[6][0] == NO_LOCK and locks[7][0] == LOCK_32,
            f"locks {locks}")
    # (partner, reference) of the woven places in each direction
    matchings = {"forward": {(1, 0), (0, 1)}, "backward": {(1, 1), (0, 0), (0, 1)}}
    for results, name in ((forward, "forward"), (backward, "backward")):
        woven = {(r.partner, r.reference) for r in results if r.mode == WOVEN}
        require(woven == matchings[name], f"{name} woven matchings {woven}")
        require(any(r.lock == LOCK_32 and r.mode == FIELD_PAIR for r in results),
                f"{name} needs a 3:2 block matched as a field pair")
    require(all(r.mode == FIELD_PAIR for r in override)
            and any(r.lock == LOCK_32 for r in override), "CONTROL override")
    woven = [r for r in forward + backward if r.mode == WOVEN]
    truth = sum((r.vx, r.vy) == contents[r.region].frame_vector(r.direction) for r in woven)
    require(truth > len(woven) // 2, f"only {truth} of {len(woven)} woven winners at the film motion")
    return case, f"{truth} of {len(woven)} woven winners at the film motion"


def film22():
    case = Case("film22")
    size = (16, 1)
    patterns = [texture(500 + k) for k in range(8)]
    video = [Moving(patterns[4], 9, 1), Moving(patterns[5], -11, 2)]
    contents = [Cut(Film(patterns[0], 8, 2, 2, 0), video[0], 9),
                Cut(Film(patterns[1], -10, 2, 2, 1), video[1], 9),
                Film(patterns[2], 9, -2, 2, 0),
                Moving(patterns[3], 12, 1)]
    scene = region_scene(*size, 4, contents)
    scene.add(Stripes(501, (100, 140)), (9, 10))
    case.write(PICTURE0, picture(*size, 4, 1))
    film_thresholds(case, repeat_max=1, motion_min=20, frame_max=16)
    stream = Stream(case, 0, {size: scene}, seed=7)
    passes = {}
    for n in range(11):
        passes[n] = stream.run(n, 0, 1, size)
        if n == 8:
            passes["backward"] = stream.run(8, 1, 0, size)
    # a threshold written during field 11 decides the locks of field 12
    passes[11] = stream.run(11, 0, 1, size, at_row={0: lambda: case.write(MOTION_MIN, 0xFFFF)})
    passes[12] = stream.run(12, 0, 1, size)
    locks = {n: {r.region: r.lock for r in results} for n, results in passes.items()}
    require(all(lock == NO_LOCK for n in range(8) for lock in locks[n].values()),
            "no lock before eight fields")
    require(locks[8] == {0: LOCK_22, 1: LOCK_22, 2: LOCK_22, 3: NO_LOCK}, f"locks {locks[8]}")
    require(locks[11][0] == NO_LOCK and locks[11][1] == NO_LOCK and locks[11][2] == LOCK_22,
            f"lock must be lost after the cut, locks {locks[11]}")
    striped = [r for results in passes.values() for r in results if r.column == 9]
    for r in striped:
        if r.mode == WOVEN:
            require((r.vx, r.vy) == (0, 0) and r.zero_sad == 0, "striped block must stay")
        else:
            require(r.zero_sad > 0, "striped block as a field pair has a zero-vector difference")
    require({r.mode for r in striped} == {FIELD_PAIR, WOVEN}, "striped block in both modes")
    require(all(lock == NO_LOCK for lock in locks[12].values()), "MOTION_MIN must end every lock")
    lost = min(n for n in range(9, 12) if locks[n][0] == NO_LOCK)
    return case, f"lock lost at field {lost}"


def streams():
    case = Case("streams")
    main, inset = (20, 1), (20, 2)
    scenes0 = {main: region_scene(*main, 2, film_mix(600))}
    # columns 16 to 19 fall in region column 7, and their video keeps it from locking
    scenes0[main].add(Moving(texture(620), 7, 1), (16, 20))
    patterns = [texture(610 + k) for k in range(3)]
    scenes1 = {inset: region_scene(*inset, 3, [Moving(patterns[0], -4, 1),
                                               Film(patterns[1], 6, 2, 2, 0),
                                               Moving(patterns[2], 8, -1)])}
    case.write(CONTROL, 2)
    case.write(PICTURE0, picture(*main, 2, 1))
    case.write(PICTURE1, picture(*inset, 3, 1))
    film_thresholds(case)
    stream0 = Stream(case, 0, scenes0, seed=8)
    stream1 = Stream(case, 1, scenes1, seed=9)
    for n in range(8):
        stream0.run(n, 0, 1, main)
    reads = []
    forward = stream0.run(8, 0, 1, main)
    inset_pass = stream1.run(30, 0, 1, inset, at_row={1: lambda: reads.append(case.read(STATUS))})
    backward = stream0.run(8, 1, 0, main, at_row={0: lambda: reads.append(case.read(STATUS))})
    expected = {**MIX_LOCKS, 7: NO_LOCK}
    require(row_locks(forward) == expected and row_locks(backward) == expected,
            f"stream 0 keeps its locks across the other stream, locks {row_locks(forward)}")
    require(sum(r.region == 7 for r in forward) == 6, "region column 7 takes columns 14 to 19")
    require(all(r.lock == NO_LOCK and r.mode == FIELD_PAIR and r.stream == 1
                for r in inset_pass), "stream 1 has no lock")
    require(any(r.mode == WOVEN for r in forward), "stream 0 needs woven blocks")
    require(reads == [0x081, 0x181], f"status reads {reads}")
    return case, ""


# adds a fixed 4 x 8 tile, summing to total, to every block of the chosen fields
class Nudge:

    def __init__(self, content, fields, total):
        self.content, self.fields = content, fields
        tile = np.zeros(32, np.int32)
        tile[:total // 8] = 8
        tile[total // 8] = total % 8
        self.tile = tile.reshape(4, 8)

    def render(self, n, lines, pixels):
        field = self.content.render(n, lines, pixels)
        if not self.fields(n):
            return field
        return (field + self.tile[np.ix_(lines % 4, pixels % 8)]).astype(np.uint8)


def region_sums():
    case = Case("region_sums")
    tall, small = (16, 3), (16, 1)
    motions = ((7, 2), (-9, 1), (5, -2), (11, 3), (-6, 2), (4, -3), (-10, 1), (8, 2))
    # levels up to 200, so that a nudge of up to 8 never wraps
    films = [Film(texture(730 + k, radius=2, high=200), dx, dy, 3, k % 5)
             for k, (dx, dy) in enumerate(motions)]

    # the repeated field of each region sums to 252, 4 below the step from history entry 1 to 2
    def repeated(film):
        return lambda n: (n + film.offset) % 5 == 2

    scenes = {}
    for size in (tall, small):
        scenes[size] = Scene(*size, films[0])
        for region, film in enumerate(films):
            scenes[size].add(Nudge(film, repeated(film), 128), (2 * region, 2 * region + 1))
            scenes[size].add(Nudge(film, repeated(film), 124), (2 * region + 1, 2 * region + 2))

    # region 22 sums to 100 whatever bit 2 of its register held before
    still = Moving(texture(740, high=200), 0, 0)
    scenes[tall].add(still, (12, 13), (2, 3))
    scenes[tall].add(Nudge(still, lambda n: n == 0, 100), (13, 14), (2, 3))

    case.write(PICTURE0, picture(*tall, 2, 1))
    film_thresholds(case, repeat_max=1, motion_min=4, frame_max=1)
    stream = Stream(case, 0, scenes, seed=11)
    first = stream.run(0, 0, 1, tall, at_row={1: lambda: case.write(PICTURE0, picture(*small, 2, 1))})
    passes = [first] + [stream.run(n, 0, 1, small) for n in range(1, 8)]
    locked = stream.run(8, 0, 1, small)

    sums = Counter()
    for n, results in enumerate(passes):
        for r in results:
            sums[n, r.region] += r.differences[1]
    require(sums[0, 22] == 100, f"region 22 sum {sums[0, 22]}")
    for region, film in enumerate(films):
        fields = [n for n in range(1, 8) if repeated(film)(n)]
        require(fields and all(sums[n, region] == 252 for n in fields),
                f"repeated fields of region {region}: {[sums[n, region] for n in fields]}")
        moving = [sums[n, region] >> 7 for n in range(8) if not repeated(film)(n)]
        require(min(moving) > 4, f"moving fields of region {region}: {moving}")
    require(row_locks(locked) == {region: LOCK_32 for region in range(8)}, f"locks {row_locks(locked)}")
    return case, "eight regions locked 3:2 with repeated fields at 252"


# the clamped candidate is the only one at the true motion without a penalty
def vertical_range():
    case = Case("vertical_range")
    size = width, height = 16, 4
    other = 16
    case.write(PICTURE0, picture(*size, 2, 1))
    case.write(PENALTY0, other | other << 8 | other << 16)
    case.write(PENALTY1, other << 8 | other << 24)
    # rows whose reference lines lie inside the picture
    for sign, seed, rows in ((1, 80, (0, 1)), (-1, 81, (2, 3))):
        content = Moving(texture(seed), 0, -8 * sign)
        stream = Stream(case, 0, {size: Scene(width, height, content)}, seed=seed)
        truth = content.field_vector(0)

        def temporal(column, row, sign=sign, rows=rows, truth=truth):
            if row == rows[0] and column % 2 == 0:
                return pack_vector(truth[0], sign * (9 + column // 2 % 4), FIELD_PAIR)
            return 0

        # update 1 instead of update 0 goes without a penalty in the -8 pass
        hooks = {3: lambda: case.write(PENALTY1, other << 8 | other << 16)} if sign > 0 else None
        results = stream.run(50 + seed, 0, 0, size, temporal, at_row=hooks)
        update = 6 if sign > 0 else 7
        for row, expected in ((rows[0], {0: 3, 1: 4, 2: 3, 3: 4}), (rows[1], {1: update, 3: update})):
            for r in results:
                if r.row == row and r.column % 4 in expected and r.column < width - 1:
                    require((r.vx, r.vy) == truth and r.index == expected[r.column % 4],
                            f"vertical_range: block ({r.column}, {r.row}) won by candidate {r.index} "
                            f"at {(r.vx, r.vy)}")
    return case, "temporal, temporal right and update candidates clamped to +-8"


def reset_queue():
    case = Case("reset_queue")
    size = (5, 1)
    contents = [Moving(texture(750 + k), 3 * k - 6, 1) for k in range(5)]
    case.write(PICTURE0, picture(*size, 1, 1))
    stream = Stream(case, 0, {size: region_scene(*size, 1, contents)}, seed=12)
    stream.run(0, 0, 0, size)
    for n in range(1, 6):
        case.core_reset()
        stream.run(n, 0, 0, size)
    resets = [event for event in case.events if event[0] == 3]
    require(len(resets) == 5 and all(case.expected[event[2] - 1][1] for event in resets),
            "reset_queue needs five core resets, each after a row end")
    return case, "five core resets after rows of five blocks"


# 3:2 fields 5k to 5k+2 show frame 2k and 5k+3, 5k+4 frame 2k+1, 2:2 fields 2k, 2k+1 frame k
def film_frame(cadence, n):
    if cadence == 3:
        group, place = divmod(n, 5)
        return 2 * group + int(place >= 3)
    return n // 2


# woven matching that the film's frames allow, reference 0 for distances 1 and 2 and 1 for
# distances 2 and 3
def film_matching(cadence, n, direction):
    sign = 1 if direction else -1
    own = film_frame(cadence, n)
    partners = [partner for partner, m in ((0, n - 1), (1, n + 1))
                if film_frame(cadence, m) == own]
    distances = [d for d in range(1, 5) if film_frame(cadence, n + sign * d) == own + sign]
    references = [reference for reference, other in ((0, 1), (1, 3))
                  if 2 in distances and other in distances]
    return partners, references, distances


# phase from the film's repeated fields
def film_phase(cadence, n):
    if cadence == 3:
        return next(k for k in range(5)
                    if film_frame(cadence, n - 1 - k) == film_frame(cadence, n - 3 - k))
    return next(k for k in range(2)
                if film_frame(cadence, n - 1 - k) == film_frame(cadence, n - 2 - k))


def check_weave(film, area, n, direction, results, tally):
    name = f"film_weave: {film.cadence}:2 field {n} {('forward', 'backward')[direction]}"
    frame = ("previous", "next")[direction]
    sign = 1 if direction else -1
    # pixels and frame lines
    truth = (sign * film.dx, sign * film.dy)
    (c0, c1), (r0, r1) = area
    lock = {3: LOCK_32, 2: LOCK_22}[film.cadence]
    phase = film_phase(film.cadence, n)
    partners, references, distances = film_matching(film.cadence, n, direction)
    place = (film.cadence, phase, direction)
    blocks = [r for r in results if c0 <= r.column < c1 and r0 <= r.row < r1]
    require(blocks, f"{name}: no blocks")
    for r in blocks:
        where = f"{name} block ({r.column}, {r.row})"
        word = unpack_word(r.word)
        require((word["lock"], r.phase) == (lock, phase),
                f"{where}: lock {LOCKS[word['lock']]} phase {r.phase}, "
                f"the film gives {LOCKS[lock]} phase {phase}")

        # adjacent frame partly at distance 4
        if not references:
            require(4 in distances, f"{where}: {frame} film frame at distances {distances}")
            require((word["mode"], word["partner"], word["reference"]) == (FIELD_PAIR, 0, 0),
                    f"{where}: {MODES[word['mode']]}, but the {frame} film frame lies at distances {distances}")
            tally[place, "field-pair"] += 1
            continue

        require(word["mode"] == WOVEN,
                f"{where}: field-pair, but the {frame} film frame lies at distances {distances}")
        require(word["partner"] in partners,
                f"{where}: partner field {n + 2 * word['partner'] - 1} is not in the block's own frame")
        require(word["reference"] in references,
                f"{where}: reference fields at distances {sorted((2, 1 + 2 * word['reference']))}, "
                f"but the {frame} film frame lies at distances {distances}")
        tally[place, "woven"] += 1

        # reference block inside the film's area
        x, line = 8 * r.column + truth[0], 8 * r.row + truth[1]
        if 8 * c0 <= x and x + 8 <= 8 * c1 and 8 * r0 <= line and line + 8 <= 8 * r1:
            winner = (word["vx"], word["vy"], word["cost"])
            require(winner == truth + (0,),
                    f"{where}: winner {winner[:2]} at cost {winner[2]}, the film moves {truth} at cost 0")
            tally[place, "at motion"] += 1


def film_weave():
    case = Case("film_weave")
    small, large = (8, 1), (8, 2)
    films = [Film(texture(900, radius=2), 5, 2, 3), Film(texture(901, radius=2), 5, 2, 2)]
    areas = [((0, 4), (0, 2)), ((4, 8), (0, 2))]
    scenes = {}
    for size in (small, large):
        scenes[size] = Scene(*size, films[0])
        scenes[size].add(films[1], *areas[1])

    # rendered fields against the frames
    for film, ((c0, c1), _) in zip(films, areas):
        fields = [scenes[large](n)[:, 8 * c0:8 * c1] for n in range(16)]
        for n in range(16):
            for m in range(n % 2, n, 2):
                same = film_frame(film.cadence, n) == film_frame(film.cadence, m)
                require(np.array_equal(fields[n], fields[m]) == same,
                        f"film_weave: {film.cadence}:2 fields {m} and {n} disagree with the film frames")

    case.write(PICTURE0, picture(*small, 2, 2))
    case.write(PENALTY0, 0)
    case.write(PENALTY1, 0)
    # the two fields of a 2:2 frame differ by the interlace offset of the texture, up to 6
    # in a region of four blocks, and a frame change by at least 12, so FRAME_MAX is 8
    film_thresholds(case, repeat_max=0, motion_min=4, frame_max=8)
    stream = Stream(case, 0, scenes, seed=13)
    for n in range(7):
        stream.run(n, 0, 1, small)
    stream.run(7, 0, 1, small, at_row={0: lambda: case.write(PICTURE0, picture(*large, 2, 2))})
    require(all(r.lock == NO_LOCK for r in case.results), "film_weave: no lock before eight fields")

    def temporal(direction):
        sign = 1 if direction else -1

        def vector(column, row):
            film = scenes[large].content_at(min(column, large[0] - 1), min(row, large[1] - 1))
            return pack_vector(sign * film.dx, sign * film.dy, WOVEN)
        return vector

    # film motion in every temporal vector
    tally = Counter()
    for n in range(8, 13):
        for direction in (0, 1):
            results = stream.run(n, direction, 1 - direction, large, temporal(direction))
            for film, area in zip(films, areas):
                check_weave(film, area, n, direction, results, tally)

    # every phase and direction of both films
    for film in films:
        for phase in range(5 if film.cadence == 3 else 2):
            for direction in (0, 1):
                place = (film.cadence, phase, direction)
                where = f"film_weave: {film.cadence}:2 phase {phase} {('forward', 'backward')[direction]}"
                require(tally[place, "woven"] or tally[place, "field-pair"], f"{where} is missing")
                require(tally[place, "at motion"] or not tally[place, "woven"],
                        f"{where} has no woven block inside the film at its motion")
    totals = Counter()
    for (place, kind), count in tally.items():
        totals[kind] += count
    return case, (f"{totals['woven']} woven blocks true to the film, {totals['at motion']} of them "
                  f"at its motion, {totals['field-pair']} field-pair")
# the first block after an undefined stretch takes the winner of the last block evaluated as a
# valid left candidate and as the base of its updates
class StaleLeftCore(Core):
    stale = False

    def drop_until_pass(self):
        super().drop_until_pass()
        self.stale = True

    def candidates(self, column, mode):
        vectors = super().candidates(column, mode)
        if column or not self.stale:
            return vectors
        self.stale = False
        vx, vy, source, valid = unpack_vector(self.left)
        require(valid, "no winner before the undefined stretch")
        left = convert(vx, vy, source, mode)
        updates = [(left[0] + dx, left[1] + dy) for dx, dy in UPDATES[:2]]
        return ([clamp(*left, mode, self.h) + (True,)] + vectors[1:6]
                + [clamp(*update, mode, self.h) + (True,) for update in updates])


def stray_traffic(name, lanes, core):
    case = Case(name, lanes)
    case.core = core(lanes)
    sizes = {0: (3, 1), 1: (3, 2)}
    case.write(PICTURE0, picture(*sizes[0], 1, 1))
    case.write(PICTURE1, picture(*sizes[1], 1, 1))
    case.write(PENALTY0, 0xFFFFFF00)
    case.write(PENALTY1, 0xFFFFFFFF)
    pattern = texture(770, radius=2, low=120, high=123)
    scenes = {stream: Scene(*size, Moving(pattern, 5, 1)) for stream, size in sizes.items()}
    rng = np.random.default_rng(771)

    def unknown(kind, beats):
        packet = [(kind | random_vector(rng) << 4, 1, int(beats == 1))]
        packet += [(random_vector(rng), 0, int(beat == beats - 1)) for beat in range(1, beats)]
        return packet

    # stream, direction, packets sent in order, malformed packets; a pass of 3 x 1 blocks is the
    # pass packet, the row packet and blocks 0 to 2, and one of 3 x 2 goes on with the second row
    plan = [
        # block packet where a pass header belongs
        (0, 0, None, lambda packets: [packets[-1]]),
        (1, 1, None, None),
        # unknown kind with the pass kind's low bits, in mid-row
        (0, 1, 4, lambda packets: [unknown(0x5, 19)]),
        (1, 0, None, None),
        # block packet where the row header belongs
        (1, 0, 5, lambda packets: [packets[6]]),
        (0, 0, None, None),
        # row packet where a block header belongs
        (1, 1, 3, lambda packets: [packets[5]]),
        (0, 1, None, None),
        # extra block packet in mid-row
        (0, 0, 3, lambda packets: [packets[2]]),
        (1, 1, None, None),
        # pass cut short by a pass header, whose own pass is undefined too
        (1, 0, 7, lambda packets: packets),
        (0, 0, None, None),
    ]
    for n, (stream, direction, cut, malformed) in enumerate(plan, 20):
        width, height = sizes[stream]
        vectors = {(column, row): random_vector(rng) for row in range(height + 1)
                   for column in range(256)}
        fetch = FetchEngine(scenes[stream], seed=n)
        packets = list(fetch.pass_packets(n, stream, direction, 0, width, height,
                                          lambda column, row: vectors[column, row]))
        for packet in packets[:cut]:
            case.send(packet)
        if malformed is not None:
            case.undefined()
            for packet in malformed(packets):
                case.send(packet)
    return case, pattern


# with PENALTY0 at 0xFFFFFF00, PENALTY1 at 0xFFFFFFFF and levels spanning 3, every SAD is at most
# 192, so any valid left candidate wins at cost 192 or less against 255 or more for the rest. A
# stale left at c = 0 therefore shows as candidate 0 whatever winner it holds.
def stray_header(name="stray_header", lanes=DESIGN_LANES):
    case, pattern = stray_traffic(name, lanes, Core)
    stale, _ = stray_traffic(name, lanes, StaleLeftCore)
    require(int(pattern.max()) - int(pattern.min()) <= 3, "levels span more than 3")
    resumes = [event[2] for event in case.events if event[0] == UNDEFINED]
    require(len(resumes) == 6, f"{len(resumes)} undefined stretches")
    require(len(stale.expected) == len(case.expected), "the stale run sends other blocks")
    firsts = [case.results[index] for index in resumes]
    require(all(r.column == 0 and r.row == 0 and r.index != 0 and r.cost >= 255 for r in firsts),
            "block (0, 0) after a stretch")
    require({(r.stream, r.direction) for r in firsts} == {(0, 0), (0, 1), (1, 0), (1, 1)},
            "passes after the stretches need both streams and both directions")
    for index in resumes:
        require(stale.results[index].index == 0 and stale.expected[index] != case.expected[index],
                f"a stale left would not change vector {index}")
    return case, f"stretches resume at vectors {resumes}"
STALL_RESET = 0x06

# stall, picture, vectors before a vector stall or (block, window beats) for a fetch stall, stall
# cycles, edges with the pin low, fall and rise in sixteenths of a period, rest of the cut pass sent on
STALL_TRIALS = (
    ("vector", (12, 1), 1, 300, 1, 1, 15, False),
    ("fetch", (6, 1), (2, 3), 100, 1, 5, 3, False),
    ("vector", (10, 1), 2, 450, 1, 8, 8, True),
    ("fetch", (4, 2), (5, 7), 200, 1, 15, 1, True),
    ("vector", (11, 1), 3, 600, 1, 11, 5, False),
    ("fetch", (12, 1), (9, 11), 300, 1, 3, 13, False),
    ("vector", (12, 1), 2, 520, 1, 13, 10, True),
    ("fetch", (3, 3), (4, 5), 250, 1, 7, 7, True),
    ("vector", (10, 1), 1, 400, 2, 6, 12, False),
    ("fetch", (8, 1), (0, 9), 150, 3, 10, 2, True),
)


def stall_settings(stall, cycles, edges, fall, rise, sent_on):
    return (cycles | fall << 16 | rise << 20 | edges << 24 | (stall == "fetch") << 28
            | (stall == "vector" and not sent_on) << 29)


def stall_reset():
    case = Case("stall_reset")
    contents = [Moving(texture(760 + k), 4 * k - 7, k % 3 - 1) for k in range(4)]
    scenes = {trial[1]: region_scene(*trial[1], 3, contents) for trial in STALL_TRIALS}
    stream = Stream(case, 0, scenes, seed=14)
    case.write(PICTURE0, picture(*STALL_TRIALS[0][1], 3, 1))
    for number, (stall, size, point, cycles, edges, fall, rise, sent_on) in enumerate(STALL_TRIALS):
        width, height = size
        require(6 <= width * height <= 12 and 1 <= edges <= 3 and 0 < fall < 16 and 0 < rise < 16,
                f"stall_reset trial {number}")
        n = 2 * number
        fetch = FetchEngine(scenes[size], seed=14 + 7919 * n)
        packets = list(fetch.pass_packets(n, 0, 0, 1, width, height, stream.temporal_from_previous))
        first = len(case.expected)
        settings = stall_settings(stall, cycles, edges, fall, rise, sent_on)

        def reset():
            case.event(STALL_RESET, data=settings, expect_index=len(case.expected))
            case.core.reset()

        # the words after the first vectors of a vector stall are lost in the reset
        if stall == "vector":
            require(1 <= point <= 3 and 300 <= cycles <= 600 and width * height - point >= 8,
                    f"vector stall of trial {number}")
            for packet in packets:
                case.send(packet)
            del case.expected[first + point:]
            del case.results[first + point:]
            reset()
        else:
            block, beats = point
            require(block < width * height and 3 <= beats <= 11 and 100 <= cycles <= 300,
                    f"fetch stall of trial {number}")
            cut = 2 + block + block // width
            for packet in packets[:cut]:
                case.send(packet)
            case.send(packets[cut], {4 + beats: reset})
            require(len(case.expected) - first == block,
                    f"words before the fetch stall of trial {number}")
            if sent_on:
                for packet in packets[cut + 1:]:
                    case.send(packet)
        require(len(case.expected) == case.events[-1][2], f"no word after the reset of trial {number}")

        following = STALL_TRIALS[number + 1][1] if number + 1 < len(STALL_TRIALS) else None
        hooks = {0: lambda: case.write(PICTURE0, picture(*following, 3, 1))} if following else None
        complete = stream.run(n + 1, 0, 1, size, at_row=hooks)
        require(len(complete) == width * height and case.core.cadence.fields[0] == 1,
                f"complete pass after trial {number}")
    edges = Counter(trial[4] for trial in STALL_TRIALS)
    stalls = Counter(trial[0] for trial in STALL_TRIALS)
    require(stalls["vector"] >= 4 and stalls["fetch"] >= 4 and edges[2] and edges[3],
            f"stall_reset trials {dict(stalls)} {dict(edges)}")
    return case, f"{len(STALL_TRIALS)} stall resets, edges low {dict(sorted(edges.items()))}"


MAKERS = {
    "workload": workload,
    "backpressure": backpressure,
    "core_reset": core_reset,
    "cfg_reset": cfg_reset,
    "registers": registers,
    "film32": film32,
    "film22": film22,
    "streams": streams,
    "range": range_case,
    "region_sums": region_sums,
    "reset_queue": reset_queue,
    "vertical_range": vertical_range,
    "stall_reset": stall_reset,
    "lanes5_range": lambda: range_case("lanes5_range", 5),
    "lanes9_range": lambda: range_case("lanes9_range", 9),
    "lanes13_range": lambda: range_case("lanes13_range", 13),
    "film_weave": film_weave,
    "stray_header": stray_header,
    "lanes13_stray_header": lambda: stray_header("lanes13_stray_header", 13),
}


def build(selection, folder=CASES):
    unknown = set(selection) - set(MAKERS)
    if unknown:
        raise CaseError(f"unknown cases {sorted(unknown)}")
    for name, maker in MAKERS.items():
        if selection and name not in selection:
            continue
        case, extra = maker()
        shutil.rmtree(folder / name, ignore_errors=True)
        case.write_files(folder / name)
        summary(case, folder, extra)

    # the lanes cases must carry exactly the traffic of range
    for name in ("lanes5_range", "lanes9_range", "lanes13_range"):
        for file in ("fetch.hex", "events.hex"):
            if (folder / name / file).exists() and (folder / "range" / file).exists():
                require((folder / name / file).read_bytes() == (folder / "range" / file).read_bytes(),
                        f"{name}/{file} differs from range")

    # lanes13_stray_header must carry exactly the traffic of stray_header
    for file in ("fetch.hex", "events.hex"):
        if (folder / "lanes13_stray_header" / file).exists() and (folder / "stray_header" / file).exists():
            require((folder / "lanes13_stray_header" / file).read_bytes()
                    == (folder / "stray_header" / file).read_bytes(),
                    f"lanes13_stray_header/{file} differs from stray_header")


if __name__ == "__main__":
    build(sys.argv[1:])
