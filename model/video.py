import numpy as np

TEXTURE_SIZE = 512
REPEAT_32 = (0, 0, 0, 1, 1)


def texture(seed, radius=3, low=0, high=255):
    rng = np.random.default_rng(seed)
    image = rng.random((TEXTURE_SIZE, TEXTURE_SIZE))
    for _ in range(2):
        for axis in (0, 1):
            image = sum(np.roll(image, step, axis=axis) for step in range(-radius, radius + 1))
    image = (image - image.min()) / (image.max() - image.min())
    return np.rint(low + image * (high - low)).astype(np.uint8)


# interlaced video, dx pixels and dy frame lines per field
class Moving:

    def __init__(self, pattern, dx, dy):
        self.pattern, self.dx, self.dy = pattern, dx, dy

    def time(self, n):
        return n

    def render(self, n, lines, pixels):
        t = self.time(n)
        frame_lines = 2 * lines + (n & 1)
        rows = (frame_lines - self.dy * t) % TEXTURE_SIZE
        columns = (pixels - self.dx * t) % TEXTURE_SIZE
        return self.pattern[np.ix_(rows, columns)]

    def field_vector(self, direction):
        sign = 1 if direction else -1
        return sign * 2 * self.dx, sign * self.dy


# film, dx pixels and dy frame lines per frame
class Film(Moving):

    def __init__(self, pattern, dx, dy, cadence, offset=0):
        super().__init__(pattern, dx, dy)
        self.cadence, self.offset = cadence, offset

    def time(self, n):
        if self.cadence == 2:
            return (n + self.offset) // 2
        group, place = divmod(n + self.offset, 5)
        return 2 * group + REPEAT_32[place]

    def frame_vector(self, direction):
        sign = 1 if direction else -1
        return sign * self.dx, sign * self.dy


# static stripes, opposite levels in each frame line pair
class Stripes:

    def __init__(self, seed, levels=(50, 200), period=64):
        rng = np.random.default_rng(seed)
        first = rng.integers(0, 2, period // 2)
        choice = np.stack([first, 1 - first], axis=1).ravel()
        self.levels = np.array(levels, np.uint8)[choice]

    def render(self, n, lines, pixels):
        frame_lines = (2 * lines + (n & 1)) % len(self.levels)
        return np.repeat(self.levels[frame_lines][:, None], len(pixels), axis=1)


class Cut:

    def __init__(self, before, after, first):
        self.before, self.after, self.first = before, after, first

    def render(self, n, lines, pixels):
        return (self.after if n >= self.first else self.before).render(n, lines, pixels)


# areas are given in blocks, later areas on top
class Scene:

    def __init__(self, width, height, background, areas=()):
        self.width, self.height = width, height
        self.background = background
        self.areas = list(areas)
        self.cache = {}

    def add(self, content, columns, rows=None):
        rows = rows or (0, self.height)
        self.areas.append((content, columns, rows))
        return content

    def content_at(self, column, row):
        for content, (c0, c1), (r0, r1) in reversed(self.areas):
            if c0 <= column < c1 and r0 <= row < r1:
                return content
        return self.background

    def __call__(self, n):
        if n not in self.cache:
            lines = np.arange(4 * self.height)
            pixels = np.arange(8 * self.width)
            field = self.background.render(n, lines, pixels).copy()
            for content, (c0, c1), (r0, r1) in self.areas:
                field[4 * r0:4 * r1, 8 * c0:8 * c1] = content.render(
                    n, lines[4 * r0:4 * r1], pixels[8 * c0:8 * c1])
            self.cache[n] = field
        return self.cache[n]
