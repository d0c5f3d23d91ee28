from dataclasses import dataclass, field

CHANNELS = 4
GRID = 16
TAPS = 8
BANKS = 8
BANK_WORDS = 128
TABLE_WORDS = 256
FLUSH_BEATS = 512

MASK32 = (1 << 32) - 1
MASK96 = (1 << 96) - 1
MASK128 = (1 << 128) - 1

COUNTER_NAMES = (
    "records",
    "channels",
    "kernel_reads",
    "kernel_reuses",
    "dropped",
    "flushes",
    "framing",
)

COUNTER_ADDRESSES = {
    0x040: "records",
    0x044: "channels",
    0x048: "kernel_reads",
    0x04C: "kernel_reuses",
    0x050: "dropped",
    0x054: "flushes",
    0x058: "framing",
}

AXIS_U = 0
AXIS_V = 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def round_shift(product, shift):
    # to nearest, ties away from zero
    half = 1 << (shift - 1)
    if product >= 0:
        return (product + half) >> shift
    return -((-product + half) >> shift)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def row_value(visibility, tap):
    return saturate(round_shift(visibility * tap, 11), 16)


def lane_value(row, tap):
    return saturate(round_shift(row * tap, 8), 20)


def unpack_taps(word):
    return [signed(word >> (12 * k), 12) for k in range(TAPS)]


def pack_taps(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= (tap & 0xFFF) << (12 * k)
    return word


def header_beat(u, v, du, dv):
    return (
        (u & 0xFFFFFF)
        | (v & 0xFFFFFF) << 24
        | (du & 0xFFFFFF) << 48
        | (dv & 0xFFFFFF) << 72
    )


def visibility_beat(values):
    data = 0
    for c, (re, im) in enumerate(values):
        data |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * c)
    return data


def bank_of(x):
    return x % BANKS


def word_of(channel, y, x):
    return channel << 5 | y << 1 | x >> 3


@dataclass
class Walk:
    channel: int
    u: int
    v: int
    x0: int
    y0: int
    phase_u: int
    phase_v: int
    rows: list
    columns: list

    @property
    def in_range(self):
        return len(self.rows) * len(self.columns)

    @property
    def dropped(self):
        return TAPS * TAPS - self.in_range


@dataclass
class RowIssue:
    channel: int
    row: int
    half: int
    rotation: int
    lane_valid: int
    lane_high: int
    product_re: list = field(default_factory=list)
    product_im: list = field(default_factory=list)
    columns: list = field(default_factory=list)

    def bank_updates(self):
        updates = []
        for lane, x in enumerate(self.columns):
            if not (self.lane_valid >> lane) & 1:
                continue
            updates.append(
                (
                    bank_of(x),
                    word_of(self.channel, self.row, x),
                    self.product_re[lane],
                    self.product_im[lane],
                )
            )
        return updates


def walk(header, channel):
    u, v, du, dv = header

    # 26-bit sums never wrap
    u_channel = u + channel * du
    v_channel = v + channel * dv

    x0 = (u_channel >> 12) - 3
    y0 = (v_channel >> 12) - 3
    phase_u = (u_channel >> 5) & 0x7F
    phase_v = (v_channel >> 5) & 0x7F
    rows = [r for r in range(TAPS) if 0 <= y0 + r < GRID]
    columns = [k for k in range(TAPS) if 0 <= x0 + k < GRID]
    return Walk(channel, u_channel, v_channel, x0, y0, phase_u, phase_v, rows, columns)


class KanoModel:
    def __init__(self, lanes=8):
        if lanes not in (4, 8):
            raise ValueError("lanes must be 4 or 8")
        self.lanes = lanes
        self.table = [0] * TABLE_WORDS
        self.issues = []
        self.reset()

    def reset(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.count = dict.fromkeys(COUNTER_NAMES, 0)
        self.tag = [0, 0]
        self.tag_valid = [False, False]
        self.header = None

    # kernel table

    def write_kernel(self, address, word):
        self.table[address & 0xFF] = word & MASK96
        self.tag_valid = [False, False]

    def read_kernel(self, address):
        return self.table[address & 0xFF]

    # counters

    def counters(self):
        return dict(self.count)

    def counter(self, name):
        return self.count[name]

    def read_counter_address(self, address):
        return self.count[COUNTER_ADDRESSES[address]]

    def _add(self, name, amount=1):
        self.count[name] = (self.count[name] + amount) & MASK32

    # grid

    def bank_word(self, bank, word):
        return self.banks[bank][word]

    def cell(self, channel, y, x):
        data = self.banks[bank_of(x)][word_of(channel, y, x)]
        return data & MASK32, data >> 32

    def _accumulate(self, bank, word, re, im):
        data = self.banks[bank][word]
        re_sum = ((data & MASK32) + re) & MASK32
        im_sum = ((data >> 32) + im) & MASK32
        self.banks[bank][word] = im_sum << 32 | re_sum

    # stream input

    def beat(self, tdata, tuser, tlast):
        tdata &= MASK128
        tuser &= 1
        tlast &= 1

        if tuser == 0 and tlast == 0:
            if self.header is not None:
                self._add("framing")
            self.header = (
                signed(tdata, 24),
                signed(tdata >> 24, 24),
                signed(tdata >> 48, 24),
                signed(tdata >> 72, 24),
            )
            return []

        if tuser == 0 and tlast == 1:
            if self.header is None:
                self._add("framing")
                return []
            header = self.header
            self.header = None
            self._add("records")
            self._record(header, tdata)
            return []

        if tuser == 1 and tlast == 1:
            if self.header is not None:
                self._add("framing")
                self.header = None
            return self._flush()

        self._add("framing")
        return []

    # record

    def _fetch(self, axis, phase):
        if self.tag_valid[axis] and self.tag[axis] == phase:
            self._add("kernel_reuses")
        else:
            self._add("kernel_reads")
            self.tag[axis] = phase
            self.tag_valid[axis] = True
        return unpack_taps(self.table[axis << 7 | phase])

    def _record(self, header, tdata):
        for channel in range(CHANNELS):
            sample = tdata >> (32 * channel)
            visibility_re = signed(sample, 16)
            visibility_im = signed(sample >> 16, 16)
            step = walk(header, channel)
            self._add("dropped", step.dropped)
            if step.in_range == 0:
                continue

            self._add("channels")
            taps_v = self._fetch(AXIS_V, step.phase_v)
            taps_u = self._fetch(AXIS_U, step.phase_u)

            for r in step.rows:
                y = step.y0 + r
                row_re = row_value(visibility_re, taps_v[r])
                row_im = row_value(visibility_im, taps_v[r])
                for half in range(TAPS // self.lanes):
                    self._issue(step, y, half, row_re, row_im, taps_u)

    def _issue(self, step, y, half, row_re, row_im, taps_u):
        first = half * self.lanes
        columns = [step.x0 + first + lane for lane in range(self.lanes)]
        issue = RowIssue(
            channel=step.channel,
            row=y,
            half=half,
            rotation=(step.x0 + first) % BANKS,
            lane_valid=0,
            lane_high=0,
            columns=columns,
        )

        for lane, x in enumerate(columns):
            k = first + lane
            issue.product_re.append(lane_value(row_re, taps_u[k]))
            issue.product_im.append(lane_value(row_im, taps_u[k]))
            if 0 <= x < GRID:
                issue.lane_valid |= 1 << lane
                issue.lane_high |= (x >> 3) << lane

        self.issues.append(issue)
        for bank, word, re, im in issue.bank_updates():
            self._accumulate(bank, word, re, im)

    # flush

    def _flush(self):
        beats = []
        for index in range(FLUSH_BEATS):
            channel = index >> 7
            y = (index >> 3) & 0xF
            x = 2 * (index & 0x7)
            word = word_of(channel, y, x)
            low = self.banks[bank_of(x)][word]
            high = self.banks[bank_of(x + 1)][word]
            beats.append((high << 64 | low, int(index == FLUSH_BEATS - 1)))
            self.banks[bank_of(x)][word] = 0
            self.banks[bank_of(x + 1)][word] = 0
        self._add("flushes")
        return beats
