import numpy as np

from .vectors import NO_LOCK, LOCK_22, LOCK_32

REGIONS = 32
HISTORY = 8
SUM_MAX = (1 << 23) - 1


def block_differences(current, reference):
    return int(np.abs(current.astype(np.int32) - reference.astype(np.int32)).sum())


def field_differences(current, reference):
    # per-block zero-displacement sums of two whole fields, blocks of 4 lines by 8 pixels
    lines, pixels = current.shape
    difference = np.abs(current.astype(np.int32) - reference.astype(np.int32))
    return difference.reshape(lines // 4, 4, pixels // 8, 8).sum(axis=(1, 3))


def find_lock(entries, fields, repeat_max, motion_min, frame_max):
    if fields < HISTORY:
        return NO_LOCK, 0
    for phase in range(5):
        if all(d2 <= repeat_max if k % 5 == phase else d2 >= motion_min
               for k, (_, d2) in enumerate(entries)):
            return LOCK_32, phase
    for phase in range(2):
        if all(d1 <= frame_max if k % 2 == phase else d1 >= motion_min
               for k, (d1, _) in enumerate(entries)):
            return LOCK_22, phase
    return NO_LOCK, 0


class CadenceDetector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [[[(0, 0)] * HISTORY for _ in range(REGIONS)] for _ in range(2)]
        self.fields = [0, 0]
        self.locks = [[(NO_LOCK, 0)] * REGIONS for _ in range(2)]
        self.sums = [[0, 0] for _ in range(REGIONS)]

    def start_pass(self, stream, repeat_max, motion_min, frame_max):
        self.locks[stream] = [
            find_lock(self.history[stream][region], self.fields[stream],
                      repeat_max, motion_min, frame_max)
            for region in range(REGIONS)]
        self.sums = [[0, 0] for _ in range(REGIONS)]

    def add(self, region, d1, d2):
        sums = self.sums[region]
        sums[0] = min(SUM_MAX, sums[0] + d1)
        sums[1] = min(SUM_MAX, sums[1] + d2)

    def push(self, stream):
        for region in range(REGIONS):
            entry = (self.sums[region][0] >> 7, self.sums[region][1] >> 7)
            self.history[stream][region] = [entry] + self.history[stream][region][:-1]
        self.fields[stream] = min(HISTORY, self.fields[stream] + 1)

    def lock(self, stream, region):
        return self.locks[stream][region]
