#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from kano_model import (  # noqa: E402
    COUNTER_NAMES,
    KanoModel,
    header_beat,
    pack_taps,
    visibility_beat,
    walk,
)

CELL = 1 << 12
MASK32 = (1 << 32) - 1

# script steps, as read by tb/kano_grd_tb.sv
END = 0x00
BEAT = 0x01
DRAIN = 0x02
EXPECT = 0x03
EXPECT_ZEROS = 0x04
WAIT_OUT = 0x05
APB_WRITE = 0x06
APB_READ = 0x07
WAIT_IDLE = 0x08
KWRITE = 0x09
KREAD = 0x0A
COUNTERS = 0x0B
READY_MODE = 0x0C
WAIT = 0x0D
FIGURE = 0x0E
MAIN_RESET = 0x0F
WAIT_MAIN_READY = 0x10
APB_MAIN_RESET = 0x11
PRESET_ACCESS = 0x12
APB_ABORT = 0x13
WAIT_TREADY = 0x14
CHECK_PENDING = 0x15
NOTE = 0x16
WATCHDOG = 0x17
WAIT_OUT_LEFT = 0x18
REPEAT = 0x19
WINDOW = 0x1A

# registers
ID = 0x000
CTRL = 0x004
STATUS = 0x008
KADDR = 0x010
KDATA0 = 0x014
KDATA1 = 0x018
KDATA2 = 0x01C
KCMD = 0x020
RECORDS = 0x040
FRAMING = 0x058
ID_VALUE = 0x4B470100

MASK96 = (1 << 96) - 1


class Script:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = KanoModel(lanes=8)
        self.lines = []
        self.loaded = set()
        self.case = 0
        self.traffic = False
        self.kaddr = 0

    # script lines

    def step(self, op, flags=0, a=0, b=0, d=0, e=0):
        for value, width in ((a, 32), (b, 32), (d, 128), (e, 128)):
            assert 0 <= value < 1 << width, (op, value)
        self.lines.append(f"{op:02x}{flags:02x}{a:08x}{b:08x}{d:032x}{e:032x}")

    def note(self, text):
        self.case += 1
        self.lines.append(f"// case {self.case}: {text}")
        self.step(NOTE, a=self.case)

    def watchdog(self, microseconds):
        self.step(WATCHDOG, a=microseconds)

    def wait(self, cycles):
        self.step(WAIT, a=cycles)

    def drain(self):
        self.step(DRAIN)

    def ready(self, percent):
        self.step(READY_MODE, a=percent)

    def end(self):
        self.step(END)

    # apb

    def apb_write(self, address, data, error=False):
        self.step(APB_WRITE, flags=int(error), a=address, b=data & MASK32)

    def apb_read(self, address, value=0, mask=MASK32, error=False):
        self.step(APB_READ, flags=int(error), a=address, b=value & MASK32, d=mask)

    def wait_idle(self):
        self.step(WAIT_IDLE)
        self.traffic = False

    def settle(self):
        # a table access or a counter comparison needs every beat taken and the block idle
        if self.traffic:
            self.drain()
            self.wait_out()
            self.wait_idle()

    def kernel_write(self, address, word, refused=False):
        if not refused:
            self.settle()
        self.step(KWRITE, flags=int(refused), a=address, d=word & MASK96)
        self.kaddr = address
        if not refused:
            self.model.write_kernel(address, word)
            self.loaded.add(address)

    def kernel_read(self, address, refused=False):
        if not refused:
            self.settle()
        self.step(KREAD, flags=int(refused), a=address, d=self.model.read_kernel(address))
        self.kaddr = address

    def kernel_read_either(self, address, one, other):
        self.step(KREAD, flags=4, a=address, d=one & MASK96, e=other & MASK96)

    def kernel_read_after_reset(self, address, written, kept):
        # the word written if the access completed without error, else the word it had
        self.step(KREAD, flags=2, a=address, d=written & MASK96, e=kept & MASK96)

    def counters(self):
        self.settle()
        values = self.model.counters()
        first = 0
        for name in COUNTER_NAMES[:4]:
            first = first << 32 | values[name]
        second = 0
        for name in COUNTER_NAMES[4:]:
            second = second << 32 | values[name]
        self.step(COUNTERS, d=first, e=second << 32)

    # record stream

    def beat(self, tdata, tuser, tlast, gap=0):
        self.traffic = True
        self.step(BEAT, flags=tuser << 1 | tlast, a=gap, d=tdata)
        return self.model.beat(tdata, tuser, tlast)

    def header(self, u, v, du, dv, gap=0):
        # bits [127:96] are ignored, so they carry noise
        data = header_beat(u, v, du, dv) | self.rng.getrandbits(32) << 96
        self.beat(data, 0, 0, gap)

    def visibility(self, values, gap=0):
        if self.model.header is not None:
            for channel in range(4):
                step = walk(self.model.header, channel)
                if step.in_range:
                    for address in (128 | step.phase_v, step.phase_u):
                        assert address in self.loaded, f"{self.name}: kernel word {address:#x} used before it is loaded"
        self.beat(visibility_beat(values), 0, 1, gap)

    def record(self, header, values, gap=0):
        self.header(*header, gap=gap)
        self.visibility(values)

    def invalid(self, gap=0):
        self.beat(self.rng.getrandbits(128), 1, 0, gap)

    def flush(self, gap=0):
        self.expect(self.beat(self.rng.getrandbits(128), 1, 1, gap))

    def expect(self, beats):
        zeros = 0
        for data, last in beats:
            if data == 0:
                zeros += 1
                if last:
                    self.step(EXPECT_ZEROS, flags=1, a=zeros)
                    zeros = 0
                continue
            if zeros:
                self.step(EXPECT_ZEROS, a=zeros)
                zeros = 0
            self.step(EXPECT, flags=last, d=data)
        if zeros:
            self.step(EXPECT_ZEROS, a=zeros)

    def repeat(self, lines, times):
        """Send the beats of the last lines script steps again, times over."""
        steps = [line for line in self.lines if not line.startswith("//")][-lines:]
        for _ in range(times):
            for line in steps:
                if int(line[0:2], 16) == BEAT:
                    flags = int(line[2:4], 16)
                    self.model.beat(int(line[20:52], 16), flags >> 1 & 1, flags & 1)
        self.step(REPEAT, a=lines, b=times)

    def wait_out(self):
        self.step(WAIT_OUT)

    def flush_and_check(self, gap=0):
        self.flush(gap)
        self.wait_out()

    # kernel sets

    def load_phases(self, phases_u, phases_v, kind="random"):
        for axis, phases in ((0, phases_u), (1, phases_v)):
            for phase in sorted(phases):
                address = axis << 7 | phase
                if address not in self.loaded:
                    self.kernel_write(address, pack_taps(self.taps(kind, phase)))

    def load_for(self, records, kind="random"):
        needed_u, needed_v = set(), set()
        for header, _ in records:
            for channel in range(4):
                step = walk(header, channel)
                if step.in_range:
                    needed_u.add(step.phase_u)
                    needed_v.add(step.phase_v)
        self.load_phases(needed_u, needed_v, kind)

    def taps(self, kind, phase):
        if kind == "smooth":
            # a tapered kernel sampled at the phase offset, with a little noise
            offset = phase / 128.0
            taps = []
            for k in range(8):
                distance = k - 3.5 + 0.5 - offset
                value = 2047.0 * math.exp(-distance * distance / 3.0) * math.cos(distance * 0.35)
                taps.append(max(-2048, min(2047, int(round(value)) + self.rng.randint(-8, 8))))
            return taps
        if kind == "nonzero":
            return [self.rng.choice((-1, 1)) * self.rng.randint(64, 2047) for _ in range(8)]
        return [self.rng.randint(-2048, 2047) for _ in range(8)]

    def values(self, scale=32767):
        return [(self.rng.randint(-scale - 1, scale), self.rng.randint(-scale - 1, scale)) for _ in range(4)]

    def write(self, folder):
        text = "// generated by tests/cases/gen_cases.py from model/kano_model.py; do not edit\n"
        text += "\n".join(self.lines) + "\n"
        (folder / f"{self.name}.hex").write_text(text)
        steps = sum(1 for line in self.lines if not line.startswith("//"))
        assert steps < 16384, f"{self.name}: {steps} steps do not fit the bench's script"
        return steps


def lattice(rng, low, high):
    """A coordinate in cells from low to high whose phase is a multiple of 8, with a few low bits set."""
    return rng.randint(low, high - 1) * CELL + rng.randrange(16) * 256 + rng.randrange(8)


def step_lattice(rng, low, high):
    return rng.randint(low, high) * CELL + rng.randrange(16) * 256 + rng.randrange(8)


def inside_record(rng):
    """Every channel fully inside: floor(u_c) and floor(v_c) from 3 to 11, so all 64 cells land."""
    while True:
        u = lattice(rng, 3, 12)
        v = lattice(rng, 3, 12)
        du = step_lattice(rng, -3, 2)
        dv = step_lattice(rng, -3, 2)
        if all(3 * CELL <= u + c * du < 12 * CELL and 3 * CELL <= v + c * dv < 12 * CELL for c in range(4)):
            return u, v, du, dv


def de_bruijn(kinds):
    """A sequence holding every ordered pair of kinds exactly once."""
    count = len(kinds)
    found = []
    word = [0] * (2 * count)

    def extend(t, p):
        if t > 2:
            if 2 % p == 0:
                found.extend(word[1:p + 1])
            return
        word[t] = word[t - p]
        extend(t + 1, p)
        for value in range(word[t - p] + 1, count):
            word[t] = value
            extend(t + 1, t)

    extend(1, 1)
    found.append(found[0])
    return "".join(kinds[index] for index in found)


def start(script, microseconds):
    script.watchdog(microseconds)
    script.ready(100)


# runs


def workload(folder):
    script = Script("workload", 11)
    start(script, 40)
    records = [(inside_record(script.rng), script.values()) for _ in range(240)]
    script.note("kernel table for the workload")
    script.load_for(records, "smooth")
    script.note("sustained full load, a beat offered every cycle")
    for header, values in records:
        script.record(header, values)
    script.drain()
    script.step(FIGURE, flags=1, a=20, b=220, d=4)
    script.flush_and_check()
    script.counters()
    script.end()
    return script


def quarter(folder):
    script = Script("quarter", 12)
    start(script, 40)
    records = [(inside_record(script.rng), script.values()) for _ in range(64)]
    script.note("kernel table for the quarter load")
    script.load_for(records, "smooth")
    script.note("a record in one slot in four, 128 cycles apart")
    for header, values in records:
        script.header(*header, gap=126)
        script.visibility(values)
    script.drain()
    script.step(FIGURE, a=4, b=60, d=4)
    script.flush_and_check()
    script.counters()
    script.end()
    return script


def idle(folder):
    script = Script("idle", 13)
    start(script, 30)
    script.note("clocks running, no records")
    script.apb_read(ID, ID_VALUE)
    script.apb_read(STATUS, 3)
    script.apb_read(CTRL, 0, 1)
    script.step(WINDOW)
    script.wait(4000)
    script.apb_read(STATUS, 3)
    script.wait(4000)
    script.step(WINDOW, flags=1)
    script.apb_read(ID, ID_VALUE)
    script.counters()
    script.end()
    return script


def forward(folder):
    script = Script("forward", 14)
    rng = script.rng
    start(script, 20)
    script.load_phases({0, 64}, {0, 64}, "nonzero")
    far = 64 * CELL

    # channel 0 writes rows y0 .. y0+7 of one column band; channels 1 to 3 fall far outside and take no cycle
    for second, distance in ((8, 1), (7, 2), (6, 3)):
        script.note(f"rows 1 to 8, then rows from {second}: updates {distance} row cycles apart")
        first_header = (7 * CELL, 4 * CELL, far, 0)
        second_header = (7 * CELL, (second + 3) * CELL, far, 0)
        script.record(first_header, script.values())
        script.record(second_header, script.values())
        script.record(first_header, script.values())
        script.record(second_header, script.values())
        script.flush_and_check()

    script.note("single rows left by skipping, repeated on one row")
    for rows in (1, 2, 3, 1, 2, 1, 3, 3, 2, 1):
        y0 = rows - 8
        x = rng.choice((3, 4, 7, 8, 11))
        script.record((x * CELL + 2048 * rng.randrange(2), (y0 + 3) * CELL, far, 0), script.values())
    script.flush_and_check()

    script.note("two channels per record with few rows each, on the same rows as the records around them")
    for _ in range(40):
        headers = []
        rows_first = rng.randint(1, 3)
        rows_second = rng.randint(1, 3)
        y_first = rows_first - 8 if rng.randrange(2) else 16 - rows_first
        y_second = rows_second - 8 if rng.randrange(2) else 16 - rows_second
        x = rng.randint(-4, 12)
        u = (x + 3) * CELL + 2048 * rng.randrange(2)
        v = (y_first + 3) * CELL
        dv = (y_second - y_first) * CELL
        headers.append((u, v, rng.choice((0, 1, -1)) * CELL, dv))
        script.record(headers[0], script.values())
    script.flush_and_check()

    script.note("random records crowded on a few cells, rows skipped at both edges")
    for _ in range(160):
        x0 = rng.randint(-5, 13)
        y0 = rng.choice((-7, -6, -5, -4, 12, 13, 14, 15, rng.randint(-3, 11)))
        u = (x0 + 3) * CELL + 2048 * rng.randrange(2) + rng.randrange(32)
        v = (y0 + 3) * CELL + 2048 * rng.randrange(2) + rng.randrange(32)
        du = rng.choice((0, far, -far, CELL, -CELL))
        dv = rng.choice((0, far, CELL * rng.randint(-2, 2)))
        script.record((u, v, du, dv), script.values())
    script.flush_and_check()
    script.counters()
    script.end()
    return script


def edges(folder):
    script = Script("edges", 15)
    rng = script.rng
    start(script, 30)
    far = 100 * CELL
    records = []

    def add(u, v, du=far, dv=0, values=None):
        records.append(((u, v, du, dv), values or script.values()))

    # x0 and y0 over and beyond every edge, other channels far outside
    for x0 in range(-9, 18):
        add((x0 + 3) * CELL + 0x400, 7 * CELL)
    for y0 in range(-9, 18):
        add(7 * CELL + 0x800, (y0 + 3) * CELL, 0, far)
    # corners
    for x0 in (-7, -1, 0, 8, 9, 15):
        for y0 in (-7, -1, 0, 8, 9, 15):
            add((x0 + 3) * CELL + 0xC00, (y0 + 3) * CELL + 0x400)
    # every channel wholly outside
    for x0, y0 in ((-8, 4), (16, 4), (4, -8), (4, 16), (-20, -20), (40, 40)):
        add((x0 + 3) * CELL, (y0 + 3) * CELL, 0, 0)
    # extremes of the 24-bit inputs and the 26-bit sums
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    for u, du in ((top, top), (bottom, bottom), (bottom, top), (top, bottom), (top, -top), (bottom + 7 * CELL, top)):
        add(u, 5 * CELL, du, 0)
        add(5 * CELL, u, 0, du)
    add(bottom + 0x0FFF, 6 * CELL, top, 0)
    add(top, top, top, top)
    add(bottom, bottom, bottom, bottom)
    # negative coordinates with nonzero fraction bits and origins crossing multiples of 8
    for _ in range(40):
        u = rng.randint(-4 * CELL, 2 * CELL)
        v = rng.randint(-4 * CELL, 2 * CELL)
        u -= u % 256
        v -= v % 256
        add(u + rng.randrange(8), v + rng.randrange(8), 5 * CELL, 6 * CELL)
    for x0 in (4, 5, 6, 7, 8, 9, 10, -1, -2, -8, -9):
        add((x0 + 3) * CELL + 0x100, 6 * CELL + 0x300, 8 * CELL, 1 * CELL)
    # random placements around the subgrid
    for _ in range(120):
        u = rng.randint(-12, 20) * CELL + rng.randrange(16) * 256 + rng.randrange(8)
        v = rng.randint(-12, 20) * CELL + rng.randrange(16) * 256 + rng.randrange(8)
        du = rng.randint(-6, 6) * CELL + rng.randrange(16) * 256
        dv = rng.randint(-6, 6) * CELL + rng.randrange(16) * 256
        add(u, v, du, dv)

    script.note("kernel table for the phases used")
    script.load_for(records)
    groups = [records[:54], records[54:96], records[96:150], records[150:]]
    for index, group in enumerate(groups):
        script.note(f"edge group {index + 1}")
        for header, values in group:
            script.record(header, values)
        script.flush_and_check()
    script.counters()
    script.end()
    return script


def rounding(folder):
    script = Script("rounding", 16)
    rng = script.rng
    start(script, 130)
    # row taps: halves and quarters for ties, the extremes for saturation
    v_words = {
        0: [1024, -1024, 512, -512, -2048, 2047, 1, -1],
        8: [-2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048],
        16: [2047, 1024, -1024, -2048, 1536, -1536, 3, -3],
        24: [-1, 1, -1024, 1024, -512, 512, 2047, -2048],
    }
    u_words = {
        0: [128, -128, 384, -384, -2048, 2047, 64, -64],
        8: [-2048, 2047, -2048, 2047, -2048, 2047, -2048, 2047],
        16: [1, -1, 128, -128, 640, -640, 256, -256],
        24: [2047, -2048, 1, -1, 128, -128, 1920, -1920],
    }
    script.note("kernel words with tie and saturation taps")
    for phase, taps in v_words.items():
        script.kernel_write(128 | phase, pack_taps(taps))
    for phase, taps in u_words.items():
        script.kernel_write(phase, pack_taps(taps))

    specials = [1, -1, 3, -3, 5, -5, 2, -2, 6, -6, 32767, -32768, -32767, 32766, 129, -129, 255, -255, 0]

    script.note("exact cases: -32768 x -2048 saturates, ties of both signs")
    fixed = [
        [(-32768, -32768), (-32768, 32767), (1, -1), (3, -3)],
        [(-32768, -32767), (32767, -32768), (-1, 1), (-3, 3)],
        [(5, -5), (-32768, -32768), (32767, 32767), (-32768, 1)],
    ]
    for values in fixed:
        for phase_u in u_words:
            for phase_v in v_words:
                u = 5 * CELL + phase_u * 32
                v = 4 * CELL + phase_v * 32
                script.record((u, v, CELL, 2 * CELL), values)
        script.flush_and_check()

    script.note("accumulators pass 2^31 and wrap: 8200 records of the largest product")
    script.kernel_write(128 | 40, pack_taps([2047] * 8))
    script.kernel_write(40, pack_taps([-2048] * 8))
    # channel 0 alone, on row 0 only, so a record takes one row cycle
    script.record((4 * CELL + 40 * 32, -4 * CELL + 40 * 32, 100 * CELL, 0), [(-32768, 32767)] + [(0, 0)] * 3)
    script.repeat(2, 8199)
    script.flush_and_check()

    script.note("special visibilities against the special taps")
    for _ in range(96):
        values = [(rng.choice(specials), rng.choice(specials)) for _ in range(4)]
        u = rng.randint(3, 9) * CELL + rng.choice(list(u_words)) * 32 + rng.randrange(32 - 4)
        v = rng.randint(3, 9) * CELL + rng.choice(list(v_words)) * 32 + rng.randrange(32 - 4)
        du = rng.randint(0, 1) * CELL + (rng.choice(list(u_words)) - 0) * 32
        dv = rng.randint(0, 1) * CELL
        # keep every channel on a loaded phase
        du -= du % 256
        if all(((u + c * du) >> 5) & 0x7F in u_words for c in range(4)):
            script.record((u, v, du, dv), values)
    script.flush_and_check()
    script.counters()
    script.end()
    return script


def kernel(folder):
    script = Script("kernel", 17)
    rng = script.rng
    start(script, 40)

    script.note("register reads and read-back of the read-write registers")
    script.apb_read(ID, ID_VALUE)
    script.apb_read(STATUS, 3)
    # bits not listed read as zero
    for address, written, value in ((KADDR, 0xFFFFFFA5, 0xA5), (KDATA0, 0xDEADBEEF, 0xDEADBEEF),
                                    (KDATA1, 0x01234567, 0x01234567), (KDATA2, 0x89ABCDEF, 0x89ABCDEF),
                                    (CTRL, 0xFFFFFFFE, 0), (KADDR, 0x5A, 0x5A)):
        script.apb_write(address, written)
        script.apb_read(address, value)

    # a write reaches its own register only, in either order
    for order in ((KDATA0, KDATA1, KDATA2, KADDR, CTRL), (CTRL, KADDR, KDATA2, KDATA1, KDATA0)):
        values = {address: rng.getrandbits(32) for address in order}
        values[KADDR] &= 0xFF
        values[CTRL] = 0
        for address in order:
            script.apb_write(address, values[address])
        for address in order:
            script.apb_read(address, values[address])

    script.note("table words written and read back")
    patterns = [MASK96, 0, 0x555555555555555555555555, 0xAAAAAAAAAAAAAAAAAAAAAAAA]
    addresses = [0, 127, 128, 255, 1, 64, 200]
    for index, address in enumerate(addresses):
        word = patterns[index] if index < len(patterns) else rng.getrandbits(96)
        script.kernel_write(address, word)
    for address in addresses:
        script.kernel_read(address)

    script.note("unmapped addresses and writes to read-only registers")
    for address in (0x00C, 0x024, 0x028, 0x03C, 0x05C, 0x060, 0x100, 0x800, 0xFFC, 0x001, 0x006, 0x012, 0x043):
        script.apb_read(address, mask=0, error=True)
        script.apb_write(address, 0x12345678, error=True)
    for address in (ID, STATUS, 0x040, 0x044, 0x048, 0x04C, 0x050, 0x054, 0x058):
        script.apb_write(address, 0xFFFFFFFF, error=True)
    script.apb_read(KCMD, mask=0, error=True)
    script.apb_read(ID, ID_VALUE)
    script.apb_read(KADDR, script.kaddr)
    script.counters()

    script.note("reuse: all four channels on one phase pair, across records and a flush")
    script.load_phases({8, 40, 72}, {16, 48, 80}, "nonzero")
    same = (5 * CELL + 8 * 32, 6 * CELL + 16 * 32, CELL, CELL)
    other = (5 * CELL + 40 * 32, 6 * CELL + 48 * 32, CELL, 0)
    for header in (same, same, other, same):
        script.record(header, script.values())
    script.flush_and_check()
    script.record(same, script.values())
    script.counters()

    script.note("a table write clears the tags, even to a word no record uses")
    script.kernel_write(250, rng.getrandbits(96))
    script.record(same, script.values())
    script.kernel_read(128 | 16)
    script.record(same, script.values())
    script.counters()

    script.note("channels alternating between two phases, and channels outside between them")
    script.record((5 * CELL + 8 * 32, 6 * CELL + 16 * 32, CELL // 2, CELL // 2), script.values())
    script.record((5 * CELL + 72 * 32, 6 * CELL + 80 * 32, 40 * CELL, 0), script.values())
    script.record((5 * CELL + 72 * 32, 6 * CELL + 80 * 32, 40 * CELL, 40 * CELL), script.values())
    script.flush_and_check()
    script.counters()

    script.note("KCMD refused while records are in flight")
    busy = [(inside_record(rng), script.values()) for _ in range(20)]
    script.load_for(busy)
    kept = 0x33
    script.kernel_write(kept, rng.getrandbits(96))
    for header, values in busy:
        script.record(header, values)
    script.kernel_write(kept, rng.getrandbits(96), refused=True)
    script.drain()
    script.kernel_read(kept)

    script.note("KCMD write and read refused while a flush is stalled, tags kept")
    script.record(same, script.values())
    script.ready(0)
    script.flush()
    script.wait(100)
    script.kernel_write(kept, rng.getrandbits(96), refused=True)
    script.kernel_read(kept, refused=True)
    script.ready(100)
    script.wait_out()
    script.record(same, script.values())
    script.counters()
    script.kernel_read(kept)
    script.counters()
    script.end()
    return script


def flush(folder):
    script = Script("flush", 18)
    rng = script.rng
    start(script, 50)
    records = [(inside_record(rng), script.values()) for _ in range(80)]
    script.load_for(records)

    for percent in (50, 20, 85):
        script.note(f"flush with m_axis_tready high {percent}% of cycles")
        script.ready(percent)
        for header, values in records[:12]:
            script.record(header, values)
        script.flush_and_check()
        records = records[12:]
    script.ready(60)

    script.note("flush command right behind a visibility beat, records queued behind the flush")
    for header, values in records[:6]:
        script.record(header, values)
    script.flush()
    for header, values in records[6:12]:
        script.record(header, values)
    script.flush()
    script.wait_out()
    records = records[12:]

    script.note("flush of an empty grid, twice back to back")
    script.flush()
    script.flush()
    script.wait_out()

    script.note("flush stalled by m_axis_tready low for 1000 cycles, records waiting behind it")
    script.ready(0)
    for header, values in records[:4]:
        script.record(header, values)
    script.flush()
    for header, values in records[4:8]:
        script.record(header, values)
    script.wait(1000)
    script.ready(40)
    script.flush()
    script.wait_out()
    script.ready(100)
    script.counters()
    script.end()
    return script


def framing(folder):
    script = Script("framing", 19)
    rng = script.rng
    start(script, 35)
    pool = [(inside_record(rng), script.values()) for _ in range(60)]
    script.load_for(pool)
    headers = iter(pool)

    def send(kind, gap):
        if kind == "H":
            script.header(*next(headers)[0], gap=gap)
        elif kind == "V":
            script.visibility(script.values(), gap=gap)
        elif kind == "F":
            script.flush(gap=gap)
        else:
            script.invalid(gap=gap)

    sequence = de_bruijn("HVFI")
    assert len({sequence[index:index + 2] for index in range(len(sequence) - 1)}) == 16
    for gap in (0, 4):
        script.note(f"every pair of beat kinds, {gap} cycles apart: {sequence}")
        for kind in sequence:
            send(kind, gap)
        script.flush()
        script.wait_out()
        script.counters()

    script.note("header, header, visibility: the second header is used")
    script.header(*pool[40][0])
    script.header(*pool[41][0])
    script.visibility(script.values())
    script.note("header, flush: the header is dropped and the flush runs")
    script.header(*pool[42][0])
    script.flush()
    script.note("visibility with no header")
    script.visibility(script.values())
    script.note("invalid beat between header and visibility")
    script.header(*pool[43][0])
    script.invalid()
    script.visibility(script.values())
    script.flush()
    script.wait_out()
    script.counters()
    script.end()
    return script


def main_reset(folder):
    script = Script("main_reset", 20)
    rng = script.rng
    start(script, 70)
    pool = [(inside_record(rng), script.values()) for _ in range(60)]
    script.load_for(pool)
    script.load_phases({0}, {0})
    probe_record = ((5 * CELL, 5 * CELL, 0, 0), [(1000, -1000), (2000, -2000), (3000, -3000), (4000, -4000)])

    def after(record):
        # offered during reset, so it is taken in the first cycle that s_axis_tready is high
        script.record(*record)
        script.step(WAIT_MAIN_READY)
        script.flush_and_check()
        script.counters()

    script.note("rst_n in mid-traffic, then a record offered from the end of reset")
    for header, values in pool[:30]:
        script.record(header, values)
    script.wait(300)
    script.step(MAIN_RESET, a=5)
    script.model.reset()
    after(pool[30])

    script.note("rst_n in mid-flush with m_axis_tready high")
    for header, values in pool[31:36]:
        script.record(header, values)
    script.flush()
    script.step(WAIT_OUT_LEFT, a=300)
    script.step(MAIN_RESET, a=3)
    script.model.reset()
    after(pool[36])

    script.note("rst_n while a flush beat waits on m_axis_tready low")
    script.record(*pool[37])
    script.ready(0)
    script.flush()
    script.wait(200)
    script.step(MAIN_RESET, a=1)
    script.model.reset()
    script.ready(100)
    after(pool[38])

    script.note("apb during reset and clear: local registers work, main-domain accesses fail")
    kept = 128
    script.step(MAIN_RESET, a=150)
    script.model.reset()
    script.wait(30)
    script.apb_read(ID, ID_VALUE)
    script.apb_read(STATUS, 0, 2)
    refused = rng.getrandbits(96)
    script.kernel_write(kept, refused, refused=True)
    script.apb_read(RECORDS, 0, error=True)
    script.apb_read(KDATA0, refused & MASK32)
    script.step(WAIT_MAIN_READY)
    script.kernel_read(kept)
    script.counters()

    script.note("a hold set before rst_n still holds after the clear")
    script.apb_write(CTRL, 1)
    script.step(MAIN_RESET, a=4)
    script.model.reset()
    script.step(WAIT_MAIN_READY)
    script.wait(100)
    script.step(WAIT_TREADY, flags=0, a=0)
    script.apb_read(STATUS, 3)
    script.apb_read(CTRL, 1)
    script.record(*pool[39])
    script.wait(50)
    script.step(CHECK_PENDING, a=2)
    script.apb_write(CTRL, 0)
    script.flush_and_check()
    script.counters()

    script.note("rst_n at each phase of a KCMD write handshake")
    address = 0x55
    script.kernel_write(address, rng.getrandbits(96))
    for delay in range(0, 60, 4):
        old = script.model.read_kernel(address)
        new = rng.getrandbits(96)
        script.apb_write(KADDR, address)
        script.apb_write(KDATA0, new & MASK32)
        script.apb_write(KDATA1, new >> 32 & MASK32)
        script.apb_write(KDATA2, new >> 64)
        script.step(APB_MAIN_RESET, flags=1, a=KCMD, b=1, d=2 << 32 | delay)
        script.model.reset()
        script.step(WAIT_MAIN_READY)
        script.kernel_read_after_reset(address, new, old)
        script.kernel_write(address, rng.getrandbits(96))

    script.note("rst_n at each phase of a counter read handshake")
    for delay in range(0, 60, 5):
        script.record(*probe_record)
        script.wait_idle()
        records = script.model.counter("records")
        script.step(APB_MAIN_RESET, flags=0, a=RECORDS, d=2 << 32 | delay, e=records)
        script.model.reset()
        script.step(WAIT_MAIN_READY)
        script.apb_read(RECORDS, 0)

    script.note("rst_n in mid-traffic with every counter above zero, counters read before the next record")
    script.record(*probe_record)
    script.invalid()
    script.record((13 * CELL, 6 * CELL, 0, 0), script.values())
    script.flush_and_check()
    script.counters()
    assert all(script.model.counters().values()), "a counter is still zero before the reset"
    for header, values in pool[41:59]:
        script.record(header, values)
    script.wait(200)
    script.step(MAIN_RESET, a=5)
    script.model.reset()
    script.step(WAIT_MAIN_READY)
    script.counters()
    script.record(*pool[59])
    script.record(*probe_record)
    script.counters()
    script.flush_and_check()
    script.counters()

    script.note("the block works after the resets")
    script.record(*pool[40])
    script.record(*probe_record)
    script.flush_and_check()
    script.counters()
    script.end()
    return script


def apb_reset(folder):
    script = Script("apb_reset", 21)
    rng = script.rng
    start(script, 50)
    pool = [(inside_record(rng), script.values()) for _ in range(160)]
    script.load_for(pool)
    traffic = iter(pool)

    script.note("apb_presetn in mid-traffic, then an access in the first cycle after it")
    for _ in range(40):
        script.record(*next(traffic))
    script.wait(100)
    script.step(PRESET_ACCESS, a=2, b=STATUS, d=2 << 32 | 2)
    script.step(PRESET_ACCESS, a=1, b=ID, d=MASK32 << 32 | ID_VALUE)
    script.step(PRESET_ACCESS, a=3, b=RECORDS, d=0)
    script.step(PRESET_ACCESS, a=2, b=KADDR, d=0xFF << 32 | 0)
    script.apb_write(KDATA1, 0x12345678)
    script.step(PRESET_ACCESS, a=1, b=KDATA1, d=MASK32 << 32 | 0)

    script.note("apb_presetn releases the hold bit")
    for _ in range(30):
        script.record(*next(traffic))
    script.apb_write(CTRL, 1)
    script.step(WAIT_TREADY, flags=0, a=400)
    script.wait(100)
    script.step(PRESET_ACCESS, a=2, b=CTRL, d=1 << 32 | 0)
    script.drain()

    script.note("records flow while apb_presetn is held low with the hold bit set")
    for _ in range(8):
        script.record(*next(traffic))
    script.apb_write(CTRL, 1)
    script.step(WAIT_TREADY, flags=0, a=400)
    script.wait(40)
    script.step(PRESET_ACCESS, a=130, b=CTRL, d=1 << 32 | 0)
    script.step(CHECK_PENDING, a=0)

    script.note("one-cycle apb_presetn at each phase of a KCMD write, block idle")
    address = 0x66
    script.kernel_write(address, rng.getrandbits(96))
    for delay in range(1, 14):
        old = script.model.read_kernel(address)
        new = rng.getrandbits(96)
        script.apb_write(KADDR, address)
        script.apb_write(KDATA0, new & MASK32)
        script.apb_write(KDATA1, new >> 32 & MASK32)
        script.apb_write(KDATA2, new >> 64)
        script.step(APB_ABORT, flags=1, a=KCMD, b=1, d=1 << 32 | delay)
        script.kernel_read_either(address, new, old)
        script.kernel_write(address, rng.getrandbits(96))

    script.note("one-cycle apb_presetn at each phase of a counter read, records flowing")
    for header, values in pool[70:130]:
        script.record(header, values)
    for delay in range(1, 12):
        script.step(APB_ABORT, flags=0, a=RECORDS + 4 * (delay % 7), d=1 << 32 | delay)
        script.apb_read(RECORDS + 4 * (delay % 7), 0, 0)
    script.drain()
    script.counters()

    script.note("the main domain was not disturbed")
    script.flush_and_check()
    script.counters()
    script.end()
    return script


def hold(folder):
    script = Script("hold", 22)
    rng = script.rng
    start(script, 20)
    script.load_phases({8, 72}, {16, 80}, "nonzero")
    header = (6 * CELL + 8 * 32, 5 * CELL + 16 * 32, 2 * CELL, CELL)
    script.note("a record on the old kernel sets the tags")
    script.record(header, script.values())
    script.counters()

    script.note("hold set after a header, before its visibility beat")
    script.header(*header)
    script.drain()
    script.apb_write(CTRL, 1)
    script.step(WAIT_TREADY, flags=0, a=200)
    values = script.values()
    script.step(BEAT, flags=1, d=visibility_beat(values))
    script.wait(80)
    script.step(CHECK_PENDING, a=1)
    script.wait_idle()
    script.note("kernel load while held")
    for address in (8, 128 | 16):
        script.kernel_write(address, pack_taps(script.taps("nonzero", 0)))
    script.kernel_read(8)
    script.step(CHECK_PENDING, a=1)
    script.apb_read(CTRL, 1, 1)
    script.note("release: the visibility beat completes the record with the new kernel")
    script.apb_write(CTRL, 0)
    # the visibility beat went out above, so it is applied to the model only now
    script.model.beat(visibility_beat(values), 0, 1)
    script.drain()
    script.flush_and_check()
    script.counters()

    script.note("hold applies to a flush command")
    script.record(header, script.values())
    script.drain()
    script.apb_write(CTRL, 1)
    script.step(WAIT_TREADY, flags=0, a=200)
    beats = script.model.beat(0, 1, 1)
    script.step(BEAT, flags=3, d=0)
    script.wait(100)
    script.step(CHECK_PENDING, a=1)
    script.apb_write(CTRL, 0)
    script.expect(beats)
    script.wait_out()

    script.note("hold set in mid-traffic, block reaches idle, a table write succeeds")
    # channels alternate between two phases on each axis, so no fetch is a reuse and the table write
    # changes no counter, wherever it falls among the records
    pool = [((6 * CELL + 8 * 32 + rng.randint(-2, 2) * CELL, 5 * CELL + 16 * 32, CELL // 2, CELL // 2), script.values())
            for _ in range(20)]
    for record in pool:
        script.record(*record)
    script.wait(100)
    script.apb_write(CTRL, 1)
    script.step(WAIT_TREADY, flags=0, a=400)
    script.wait(60)
    script.wait_idle()
    script.kernel_write(200, rng.getrandbits(96))
    script.apb_write(CTRL, 0)
    script.drain()
    script.flush_and_check()
    script.counters()
    script.end()
    return script


RUNS = [workload, quarter, idle, forward, edges, rounding, kernel, flush, framing, main_reset, apb_reset, hold]


def main():
    parser = argparse.ArgumentParser(description="Write the bench's scripts and expected results from the reference model.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, help="folder to write to (default: beside this script)")
    arguments = parser.parse_args()
    folder = arguments.out or Path(__file__).resolve().parent
    folder.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        if arguments.names and run.__name__ not in arguments.names:
            continue
        script = run(folder)
        steps = script.write(folder)
        print(f"{script.name}: {steps} steps")


if __name__ == "__main__":
    main()
