ID = 0x000
CONTROL = 0x004
STATUS = 0x008
VECTOR_COUNT = 0x00C
PICTURE0 = 0x010
PICTURE1 = 0x014
PENALTY0 = 0x018
PENALTY1 = 0x01C
REPEAT_MAX = 0x020
MOTION_MIN = 0x024
FRAME_MAX = 0x028

ID_VALUE = 0x4D450100

# address: (name, reset value, writable bits)
WRITABLE = {
    CONTROL: ("CONTROL", 0x00000000, 0x00000003),
    PICTURE0: ("PICTURE0", 0x221E87F0, 0xFFFFFFFF),
    PICTURE1: ("PICTURE1", 0x221E87F0, 0xFFFFFFFF),
    PENALTY0: ("PENALTY0", 0x08000000, 0xFFFFFFFF),
    PENALTY1: ("PENALTY1", 0x10100408, 0xFFFFFFFF),
    REPEAT_MAX: ("REPEAT_MAX", 0x0020, 0x0000FFFF),
    MOTION_MIN: ("MOTION_MIN", 0x0100, 0x0000FFFF),
    FRAME_MAX: ("FRAME_MAX", 0x0040, 0x0000FFFF),
}

NAMES = {ID: "ID", STATUS: "STATUS", VECTOR_COUNT: "VECTOR_COUNT"}
NAMES.update({address: entry[0] for address, entry in WRITABLE.items()})


def strobe_mask(strobe):
    return sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: entry[1] for address, entry in WRITABLE.items()}

    def write(self, address, data, strobe=0xF):
        if address not in WRITABLE:
            return
        mask = WRITABLE[address][2] & strobe_mask(strobe)
        self.values[address] = self.values[address] & ~mask | data & mask

    def read(self, address, core):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return core.status()
        if address == VECTOR_COUNT:
            return core.vectors_sent & 0xFFFFFFFF
        return self.values.get(address, 0)

    def snapshot(self):
        return dict(self.values)
