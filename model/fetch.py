import numpy as np

from .core import PASS, ROW, BLOCK

LEFT = 96


def from_pixels(pixels):
    return int.from_bytes(np.ascontiguousarray(pixels, np.uint8).tobytes(), "little")


def patch(field, top, left, lines, pixels):
    rows = np.clip(np.arange(top, top + lines), 0, field.shape[0] - 1)
    columns = np.clip(np.arange(left, left + pixels), 0, field.shape[1] - 1)
    return field[np.ix_(rows, columns)]


# fields maps a field index to its uint8 lines of one stream
class FetchEngine:

    def __init__(self, fields, seed=0, filler=True):
        self.fields = fields
        self.rng = np.random.default_rng(seed)
        self.filler = filler

    def ignored(self, bits):
        if not self.filler:
            return 0
        return int.from_bytes(self.rng.bytes((bits + 7) // 8), "little") & ((1 << bits) - 1)

    def field(self, n, width, height):
        pixels = self.fields(n)
        if pixels.shape != (4 * height, 8 * width):
            raise ValueError(f"field {n} is {pixels.shape}, picture is {width} x {height} blocks")
        return pixels

    def pass_packets(self, n, stream, direction, statistics, width, height,
                     temporal, blocks=None):
        # a pass can be cut after a number of block packets
        parity = n & 1
        header = PASS | stream << 4 | direction << 5 | statistics << 6 | parity << 7
        packet = [(header | self.ignored(248) << 8, 1, 0)]
        for beat in range(32):
            tdata = 0
            for k in range(8):
                tdata |= (temporal(8 * beat + k, 0) & 0xFFFF | self.ignored(16) << 16) << 32 * k
            packet.append((tdata, 0, int(beat == 31)))
        yield packet

        sign = 1 if direction else -1
        stored = [self.field(n + sign * d, width, height) for d in (1, 2, 3)]
        current = [self.field(n + step, width, height) for step in (0, -1, 1)]
        sent = 0
        for row in range(height):
            if blocks is not None and sent >= blocks:
                return
            span = 8 * width + LEFT + 160
            windows = [patch(f, 4 * row - 8, -LEFT, 20, span) for f in stored]

            def word(d, line, column):
                return windows[d - 1][line, LEFT + 16 * column:LEFT + 16 * column + 16]

            packet = [(ROW, 1, 0)]
            for pair in range(7):
                for line in range(20):
                    for d in (1, 2, 3):
                        pixels = np.concatenate([word(d, line, 2 * pair - 6),
                                                 word(d, line, 2 * pair - 5)])
                        packet.append((from_pixels(pixels), 0, 0))
            packet[-1] = (packet[-1][0], 0, 1)
            yield packet

            for column in range(width):
                if blocks is not None and sent >= blocks:
                    return
                middle, half = column >> 1, column & 1
                x, y = 8 * column, 4 * row
                packet = [(BLOCK | (temporal(column, row + 1) & 0xFFFF) << 16, 1, 0)]
                for f in current:
                    packet.append((from_pixels(f[y:y + 4, x:x + 8]), 0, 0))
                for i in range(5):
                    for d in (1, 2, 3):
                        upper = (middle + 7, word(d, 10 + 5 * half + i, middle + 7))
                        lower = (middle + 8, word(d, 5 * half + i, middle + 8))
                        even, odd = (upper, lower) if upper[0] % 2 == 0 else (lower, upper)
                        packet.append((from_pixels(np.concatenate([even[1], odd[1]])), 0, 0))
                packet[-1] = (packet[-1][0], 0, 1)
                yield packet
                sent += 1
