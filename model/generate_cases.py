import shutil
import sys
from collections import Counter
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from .case import Case
from .fetch import FetchEngine
from .registers import (CONTROL, PICTURE0, PICTURE1, PENALTY0, PENALTY1,
                        REPEAT_MAX, MOTION_MIN, FRAME_MAX)
from .vectors import FIELD_PAIR, WOVEN, NO_LOCK, LOCK_22, LOCK_32, pack_vector
from .video import Cut, Film, Moving, Scene, Stripes, texture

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


class Stream:
    """One stream of a case, with the previous pass's winners as its temporal vectors."""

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


def summary(case, extra=""):
    results = case.results
    modes = Counter(MODES[r.mode] for r in results)
    locks = Counter(LOCKS[r.lock] for r in results)
    size = sum(path.stat().st_size for path in (CASES / case.name).iterdir())
    print(f"{case.name:16s} beats {len(case.beats):6d}  vectors {len(case.expected):5d}  "
          f"passes {len(case.passes):2d}  events {len(case.events):3d}  "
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


def backpressure():
    case = Case("backpressure")
    patterns = [texture(40 + seed) for seed in range(8)]
    contents = [Film(patterns[0], 7, 2, 3, 0), Film(patterns[1], -9, 1, 2, 0),
                Moving(patterns[2], 5, 1), Film(patterns[3], 11, -2, 3, 2),
                Film(patterns[4], -6, 2, 2, 1), Moving(patterns[5], -13, -1),
                Film(patterns[6], 4, 3, 3, 4), Film(patterns[7], 10, 0, 2, 0)]
    small, large = (16, 1), (16, 4)
    scenes = {size: region_scene(*size, 2, contents) for size in (small, large)}
    case.write(PICTURE0, picture(*small, 2, 1))
    case.write(REPEAT_MAX, 1)
    case.write(MOTION_MIN, 6)
    case.write(FRAME_MAX, 4)
    stream = Stream(case, 0, scenes, seed=2)
    for n in range(7):
        stream.run(n, 0, 1, small)
    stream.run(7, 0, 1, small, at_row={0: lambda: case.write(PICTURE0, picture(*large, 2, 1))})
    forward = stream.run(8, 0, 1, large)
    backward = stream.run(8, 1, 0, large)
    modes = {r.mode for r in forward + backward}
    require(modes == {FIELD_PAIR, WOVEN}, "backpressure needs both modes")
    require(all(r.lock == NO_LOCK for r in case.results[:16 * 8]), "no lock before eight fields")
    locked = {r.region: r.lock for r in forward if r.row == 0}
    require(locked == {0: LOCK_32, 1: LOCK_22, 2: NO_LOCK, 3: LOCK_32, 4: LOCK_22,
                       5: NO_LOCK, 6: LOCK_32, 7: LOCK_22}, f"locks {locked}")
    return case, ""


def range_traffic(case):
    width, height = 16, 4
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


def range_case(name="range", lanes=9):
    case = Case(name, lanes)
    case.write(PICTURE0, picture(16, 4, 2, 1))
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


def build(selection):
    makers = {
        "workload": workload,
        "backpressure": backpressure,
        "range": range_case,
        "lanes5_range": lambda: range_case("lanes5_range", 5),
        "lanes9_range": lambda: range_case("lanes9_range", 9),
        "lanes13_range": lambda: range_case("lanes13_range", 13),
    }
    for name, maker in makers.items():
        if selection and name not in selection:
            continue
        case, extra = maker()
        shutil.rmtree(CASES / name, ignore_errors=True)
        case.write_files(CASES / name)
        summary(case, extra)


if __name__ == "__main__":
    build(sys.argv[1:])
