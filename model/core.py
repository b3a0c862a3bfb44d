from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from .cadence import CadenceDetector, block_differences
from .registers import (CONTROL, PICTURE0, PICTURE1, PENALTY0, PENALTY1,
                        REPEAT_MAX, MOTION_MIN, FRAME_MAX)
from .vectors import (FIELD_PAIR, WOVEN, NO_LOCK, LOCK_22, LOCK_32, clamp, convert,
                      lane_shift, pack_vector, pack_word, unpack_vector)

PASS = 1
ROW = 2
BLOCK = 3
PACKET_BEATS = {PASS: 33, ROW: 421, BLOCK: 19}

LINES = 20
COLUMNS = 16
WORDS = 256
UPDATES = ((9, 0), (-9, 0), (0, 1), (0, -1), (9, 1), (-9, -1), (0, 2), (0, -2))

# (A) a frame of two fields, (B) a frame of three
FIRST_A, FIRST_B, SECOND_A, SECOND_B, THIRD = range(5)
PLACES = {LOCK_22: (FIRST_A, SECOND_A),
          LOCK_32: (FIRST_A, SECOND_A, FIRST_B, SECOND_B, THIRD)}

# (partner, reference) for the forward and the backward pass, None for field-pair
MATCHING = {
    FIRST_A: ((1, 0), (1, 1)),
    FIRST_B: ((1, 0), None),
    SECOND_A: ((0, 1), (0, 0)),
    SECOND_B: ((0, 1), (0, 1)),
    THIRD: (None, (0, 0)),
}


class ModelError(Exception):
    pass


def to_pixels(tdata, count=32):
    return np.frombuffer(tdata.to_bytes(32, "little")[:count], np.uint8)


class Configuration:
    def __init__(self, values):
        self.control = values[CONTROL]
        self.pictures = [self.picture(values[PICTURE0]), self.picture(values[PICTURE1])]
        penalties = values[PENALTY0] | values[PENALTY1] << 32
        self.penalties = [penalties >> 8 * index & 0xFF for index in range(8)]
        self.repeat_max = values[REPEAT_MAX]
        self.motion_min = values[MOTION_MIN]
        self.frame_max = values[FRAME_MAX]

    @staticmethod
    def picture(value):
        return tuple(value >> shift & 0xFF for shift in (0, 8, 16, 24))


@dataclass
class Result:
    pass_number: int
    stream: int
    direction: int
    statistics: int
    column: int
    row: int
    region: int
    lock: int
    phase: int
    mode: int
    partner: int
    reference: int
    vx: int
    vy: int
    cost: int
    index: int
    offset: int
    word: int
    last: int
    spans: list = field(default_factory=list)
    zero_sad: int = 0
    differences: tuple = (0, 0)


DESIGN_LANES = 5


class Core:
    def __init__(self, lanes=DESIGN_LANES):
        if lanes % 2 == 0 or not 5 <= lanes <= 13:
            raise ModelError(f"LANES {lanes} is not odd in 5..13")
        self.lanes = lanes
        self.h = (lanes - 1) // 2
        self.cadence = CadenceDetector()
        self.pass_number = 0
        self.reset()

    def reset(self):
        self.cadence.reset()
        self.vectors_sent = 0
        self.pass_open = False
        self.expect = None
        self.packet = []
        self.winners = [[0] * WORDS, [0] * WORDS]
        self.temporal = [0] * WORDS
        self.left = 0
        self.window = np.zeros((3, LINES, 16 * COLUMNS), np.uint8)
        self.tags = np.full((3, LINES, COLUMNS), -1, np.int64)
        self.row_serial = 0

    # malformed fetch traffic leaves the result undefined until the next pass packet, so its beats
    # are dropped as after a core reset, and the pass header starts the pass afresh
    def drop_until_pass(self):
        self.packet = []
        self.expect = None

    def status(self):
        return int(self.pass_open) | self.cadence.fields[0] << 4 | self.cadence.fields[1] << 8

    # packet parsing

    def beat(self, tdata, tuser, tlast, registers):
        if tuser:
            if self.packet:
                raise ModelError("header inside a packet")
            kind = tdata & 0xF
            if kind == PASS and (self.expect is None or self.expect[0] == PASS):
                self.start_pass(tdata, registers)
            elif self.expect is None:
                return []
            elif kind != self.expect[0]:
                raise ModelError(f"packet kind {kind} out of order, expected {self.expect}")
        elif not self.packet:
            if self.expect is None:
                return []
            raise ModelError("beat outside a packet")

        self.packet.append(tdata)
        kind = self.packet[0] & 0xF
        if len(self.packet) < PACKET_BEATS[kind]:
            if tlast:
                raise ModelError("packet too short")
            return []
        if not tlast:
            raise ModelError("packet too long")
        packet, self.packet = self.packet, []
        if kind == PASS:
            self.load_temporal_row(packet)
        elif kind == ROW:
            self.refill(packet)
        else:
            return [self.block(packet)]
        return []

    def start_pass(self, header, registers):
        self.config = Configuration(registers.snapshot())
        self.stream = header >> 4 & 1
        self.direction = header >> 5 & 1
        self.statistics = header >> 6 & 1
        self.parity = header >> 7 & 1
        self.width, self.height, self.region_width, self.region_height = \
            self.config.pictures[self.stream]
        if not 2 <= self.width <= 255 or self.height < 1 \
                or self.region_width < 1 or self.region_height < 1:
            raise ModelError(f"picture {self.config.pictures[self.stream]} out of range")
        if self.statistics:
            self.cadence.start_pass(self.stream, self.config.repeat_max,
                                    self.config.motion_min, self.config.frame_max)
        self.pass_number += 1
        self.pass_open = True
        self.expect = (PASS,)

    def load_temporal_row(self, packet):
        for beat, tdata in enumerate(packet[1:]):
            for k in range(8):
                self.temporal[8 * beat + k] = tdata >> 32 * k & 0xFFFF
        self.winners = [[0] * WORDS, [0] * WORDS]
        self.expect = (ROW, 0)

    # window

    def write_word(self, distance, line, column, pixels):
        slot = column % COLUMNS
        self.window[distance - 1, line, 16 * slot:16 * slot + 16] = pixels
        self.tags[distance - 1, line, slot] = self.row_serial << 16 | column & 0xFFFF

    def refill(self, packet):
        row = self.expect[1]
        self.row_serial += 1
        for beat, tdata in enumerate(packet[1:]):
            pair, rest = divmod(beat, 60)
            line, distance = divmod(rest, 3)
            pixels = to_pixels(tdata)
            self.write_word(distance + 1, line, 2 * pair - 6, pixels[:16])
            self.write_word(distance + 1, line, 2 * pair - 5, pixels[16:])
        self.row = row
        self.expect = (BLOCK, 0, row)

    def write_block_beats(self, column, beats):
        middle, half = column >> 1, column & 1
        for beat, tdata in enumerate(beats):
            cycle, distance = divmod(beat, 3)
            pixels = to_pixels(tdata)
            words = {middle + 7: 10 + 5 * half + cycle, middle + 8: 5 * half + cycle}
            for target, line in words.items():
                low = target % 2 == 0
                self.write_word(distance + 1, line, target, pixels[:16] if low else pixels[16:])

    # a read outside the 13 word columns of the block, or of a word not yet written in this
    # row, raises instead of returning stale pixels
    def read(self, distance, lines, start, count):
        first, last = start >> 4, (start + count - 1) >> 4
        middle = self.column >> 1
        if first < middle - 6 or last > middle + 6:
            raise ModelError(f"block {self.column} reads word columns {first}..{last}")
        for column in range(first, last + 1):
            tags = self.tags[distance - 1, lines, column % COLUMNS]
            if np.any(tags != (self.row_serial << 16 | column & 0xFFFF)):
                raise ModelError(f"block {self.column} reads column {column} before it is written")
        pixels = np.arange(start, start + count) % (16 * COLUMNS)
        return self.window[distance - 1][np.ix_(lines, pixels)].astype(np.int32)

    # block

    def block(self, packet):
        _, column, row = self.expect
        self.column = column
        header = packet[0]
        current = to_pixels(packet[1]).reshape(4, 8).astype(np.int32)
        previous = to_pixels(packet[2]).reshape(4, 8).astype(np.int32)
        following = to_pixels(packet[3]).reshape(4, 8).astype(np.int32)
        self.write_block_beats(column, packet[4:])

        region = (8 * min(3, row // self.region_height)
                  + min(7, column // self.region_width))
        lock, phase = self.cadence.lock(self.stream, region)
        mode, partner, reference = self.decide(lock, phase)
        partner_block = following if partner else previous
        other = 3 if reference else 1

        candidates = self.candidates(column, mode)
        best = None
        spans = []
        zero_sad = None
        for index, (vx, vy, valid) in enumerate(candidates):
            start = 8 * column + vx - self.h
            shift = lane_shift(start, self.lanes)
            spans.append((index, valid, start % 16, shift))
            if not valid:
                continue
            offsets = np.arange(self.lanes) - self.h - shift
            sads = self.match(vx, vy, mode, offsets, start - shift,
                              current, partner_block, other)
            if index == 5:
                zero_sad = int(sads[self.h])
            penalty = self.config.penalties[index]
            for lane, offset in enumerate(offsets.tolist()):
                cost = int(sads[lane]) + penalty
                key = (cost, index, abs(offset), offset > 0)
                if best is None or key < best[0]:
                    best = (key, vx + offset, vy, offset)
        (cost, index, _, _), wx, wy, offset = best

        winner = pack_vector(wx, wy, mode)
        self.left = winner
        self.winners[mode][column] = winner
        self.winners[1 - mode][column] = 0
        self.temporal[column] = header >> 16 & 0xFFFF

        differences = (0, 0)
        if self.statistics:
            lines = np.arange(8, 12)
            x = 8 * column
            differences = tuple(block_differences(current, self.read(d, lines, x, 8))
                                for d in (1, 2))
            self.cadence.add(region, *differences)

        last = int(column == self.width - 1)
        word = pack_word(winner, cost, index, offset, column, row, self.stream,
                         self.direction, partner, reference, lock)
        result = Result(self.pass_number, self.stream, self.direction, self.statistics,
                        column, row, region, lock, phase, mode, partner, reference,
                        wx, wy, cost, index, offset, word, last, spans, zero_sad,
                        differences)
        self.vectors_sent += 1

        if not last:
            self.expect = (BLOCK, column + 1, row)
        elif row < self.height - 1:
            self.expect = (ROW, row + 1)
        else:
            if self.statistics:
                self.cadence.push(self.stream)
            self.pass_open = False
            self.expect = (PASS,)
        return result

    def decide(self, lock, phase):
        if self.config.control & 3 == 1 or lock == NO_LOCK:
            return FIELD_PAIR, 0, 0
        place = PLACES[lock][phase]
        matching = MATCHING[place][self.direction]
        if matching is None:
            return FIELD_PAIR, 0, 0
        return (WOVEN,) + matching

    def candidates(self, column, mode):
        def entry(vector):
            vx, vy, source_mode, valid = unpack_vector(vector)
            return (vx, vy, source_mode) if valid else None

        last = column == self.width - 1
        left = entry(self.left) if column > 0 else None
        above = entry(self.winners[0][column] | self.winners[1][column])
        above_right = None if last else entry(self.winners[0][column + 1]
                                              | self.winners[1][column + 1])
        temporal = entry(self.temporal[column])
        temporal_right = None if last else entry(self.temporal[column + 1])

        vectors = []
        for source in (left, above, above_right, temporal, temporal_right):
            if source is None:
                vectors.append((0, 0, False))
            else:
                vectors.append(convert(*source, mode) + (True,))
        vectors.append((0, 0, True))
        base = vectors[0][:2] if vectors[0][2] else (0, 0)
        for step in (2 * column % 8, (2 * column + 1) % 8):
            dx, dy = UPDATES[step]
            vectors.append((base[0] + dx, base[1] + dy, True))
        return [clamp(vx, vy, mode, self.h) + (valid,) for vx, vy, valid in vectors]

    def match(self, vx, vy, mode, offsets, span, current, partner_block, other):
        rows = np.arange(8, 12)
        count = 7 + self.lanes
        if mode == FIELD_PAIR:
            far = self.read(2, rows + vy, span, count)
            sads = np.abs(sliding_window_view(far, 8, axis=1)
                          - current[:, None, :]).sum(axis=(0, 2))
            half = (vx + offsets) // 2
            near = self.read(1, rows + vy // 2, 8 * self.column + half[0],
                             int(half[-1] - half[0]) + 8)
            index = (half - half[0])[:, None] + np.arange(8)
            sads += np.abs(near[:, index] - current[:, None, :]).sum(axis=(0, 2))
            return sads
        sads = 0
        for block, line in ((current, self.parity + vy), (partner_block, 1 - self.parity + vy)):
            distance = 2 if line % 2 == self.parity else other
            reference = self.read(distance, rows + line // 2, span, count)
            sads = sads + np.abs(sliding_window_view(reference, 8, axis=1)
                                 - block[:, None, :]).sum(axis=(0, 2))
        return sads
