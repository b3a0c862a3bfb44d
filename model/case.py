from pathlib import Path

from .core import DESIGN_LANES, Core
from .registers import Registers

WRITE = 0x01
READ = 0x02
CORE_RESET = 0x03
CFG_RESET = 0x04
UNDEFINED = 0x05
END = 0xFF


class Case:

    def __init__(self, name, lanes=DESIGN_LANES):
        self.name = name
        self.registers = Registers()
        self.core = Core(lanes)
        self.beats = []
        self.events = []
        self.expected = []
        self.results = []
        self.passes = []
        self.stretch = None

    def event(self, kind, address=0, data=0, expect_index=0):
        self.events.append((kind, len(self.beats), expect_index, address, data))

    def write(self, address, data):
        self.event(WRITE, address, data)
        self.registers.write(address, data)

    def read(self, address):
        beat = len(self.beats)
        if beat and any(event[0] == WRITE and event[1] == beat for event in self.events):
            raise ValueError("a read after a write of the same beat would see the old value")
        value = self.registers.read(address, self.core)
        self.event(READ, address, value)
        return value

    def write_and_read(self, address, data, read_address):
        # a read on the edge of the write returns the old value
        value = self.registers.read(read_address, self.core)
        self.write(address, data)
        self.event(READ, read_address, value)
        return value

    def core_reset(self):
        self.event(CORE_RESET, expect_index=len(self.expected))
        self.core.reset()

    def cfg_reset(self, address):
        self.registers.reset()
        self.event(CFG_RESET, address, self.registers.read(address, self.core))

    # the beats of an undefined stretch never reach the model, up to the first pass header after
    # its first beat; a pass header that cuts a pass short opens the stretch itself
    def undefined(self):
        self.event(UNDEFINED, expect_index=len(self.expected))
        self.core.drop_until_pass()
        self.stretch = len(self.beats)

    def send(self, packet, hooks=None):
        # hooks[k] runs before beat k of the packet
        for position, (tdata, tuser, tlast) in enumerate(packet):
            if hooks and position in hooks:
                hooks[position]()
            if tuser and tdata & 0xF == 1:
                self.passes.append(len(self.beats))
                if self.stretch is not None and len(self.beats) > self.stretch:
                    self.stretch = None
            self.beats.append((tdata, tuser, tlast))
            if self.stretch is not None:
                continue
            for result in self.core.beat(tdata, tuser, tlast, self.registers):
                self.results.append(result)
                self.expected.append((result.word, result.last))

    def write_files(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{tuser << 257 | tlast << 256 | tdata:065x}" for tdata, tuser, tlast in self.beats]
        lines.append(f"{1 << 259:065x}")
        (folder / "fetch.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{last << 64 | word:018x}" for word, last in self.expected]
        lines.append(f"{1 << 71:018x}")
        (folder / "expect.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{kind << 88 | beat << 64 | expect << 44 | address << 32 | data:024x}"
                 for kind, beat, expect, address, data in self.events]
        lines.append(f"{END << 88:024x}")
        (folder / "events.hex").write_text("\n".join(lines) + "\n")
