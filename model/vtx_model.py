"""Bit-exact reference model of the Guadalope-VTX displaced-vertex finder."""

from dataclasses import dataclass, field, replace

RADIAL_BINS = 12
TRANSVERSE_BINS = 8
BINS = RADIAL_BINS * TRANSVERSE_BINS
ROWS = 4
COLUMNS = 4
SEGMENTS_PER_EVENT = 32
STUBS_PER_EVENT = 8
SATURATION = 31
KEPT_PEAKS = 4
MASK32 = 0xFFFF_FFFF

INNER = 0
OUTER = 1
STUB = 2
LINKS = (INNER, OUTER, STUB)
LINK_LIMIT = (SEGMENTS_PER_EVENT, SEGMENTS_PER_EVENT, STUBS_PER_EVENT)

# link words taken from the k-th edge after rst_n rises
FIRST_HANDLED_EDGE = 4
WINDOW_CYCLES = 32

# Write FIFO of each link, and the parity of the frame cycles in which its SRAM takes the head word. The
# receiver handles the word of the k-th edge after rst_n rises in frame cycle k - 1.
WRITE_FIFO_DEPTH = (34, 34, 16)
WRITE_FIFO_POP_PARITY = (1, 1, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# word formats

def segment_word(r, c, s, q):
    return (unsigned(r, 12) << 22) | (unsigned(c, 10) << 12) | (unsigned(s, 10) << 2) | unsigned(q, 2)


def segment_fields(word):
    return signed(word >> 22, 12), signed(word >> 12, 10), signed(word >> 2, 10), word & 3


def stub_word(x, y, q):
    return (unsigned(x, 12) << 16) | (unsigned(y, 12) << 4) | unsigned(q, 4)


def stub_fields(word):
    return signed(word >> 16, 12), signed(word >> 4, 12), word & 15


# registers

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_CUT_X = 0x10
REG_CUT_Y = 0x14
REG_WINDOW = 0x18
REG_BINMAP = 0x1C
REG_TILE_MASK = 0x20
REG_PEAK = 0x24
REG_EVENTS_ACCEPTED = 0x40
REG_EVENTS_DROPPED = 0x44
REG_WORDS_DROPPED_INNER = 0x48
REG_WORDS_DROPPED_OUTER = 0x4C
REG_WORDS_DROPPED_STUB = 0x50
REG_CANDIDATES_SENT = 0x54
REG_SATURATED_VOTES = 0x58
REG_PEAKS_DROPPED = 0x5C  # release 1.1

ID_VALUE = 0x56545831
STAGED = (REG_CUT_X, REG_CUT_Y, REG_WINDOW, REG_BINMAP, REG_TILE_MASK, REG_PEAK)
STAGED_MASK = {
    REG_CUT_X: 0x0FFF_0FFF,
    REG_CUT_Y: 0x0FFF_0FFF,
    REG_WINDOW: 0x00F3_FFFF,
    REG_BINMAP: 0xFFFF_FFFF,
    REG_TILE_MASK: 0x0000_FFFF,
    REG_PEAK: 0x0000_01FF,
}
STAGED_RESET = {
    REG_CUT_X: 0x07FF_0800,
    REG_CUT_Y: 0x07FF_0800,
    REG_WINDOW: 0x0000_FFFF,
    REG_BINMAP: 0x6F00_6000,
    REG_TILE_MASK: 0,
    REG_PEAK: 1,
}
COUNTERS = (REG_EVENTS_ACCEPTED, REG_EVENTS_DROPPED, REG_WORDS_DROPPED_INNER, REG_WORDS_DROPPED_OUTER,
            REG_WORDS_DROPPED_STUB, REG_CANDIDATES_SENT, REG_SATURATED_VOTES, REG_PEAKS_DROPPED)


def write_register(value, data, strb):
    """Byte-lane merge of a write into a register value."""
    for lane in range(4):
        if strb >> lane & 1:
            value = (value & ~(0xFF << 8 * lane)) | (data & (0xFF << 8 * lane))
    return value & MASK32


@dataclass(frozen=True)
class Config:
    x_min: int = -2048
    x_max: int = 2047
    y_min: int = -2048
    y_max: int = 2047
    win_x: int = 255
    win_y: int = 255
    seg_qmin: int = 0
    stub_qmin: int = 0
    x_origin: int = 0
    r_shift: int = 6
    y_origin: int = -256
    t_shift: int = 6
    tile_mask: int = 0
    threshold: int = 1

    @classmethod
    def from_registers(cls, regs):
        cut_x = regs[REG_CUT_X]
        cut_y = regs[REG_CUT_Y]
        window = regs[REG_WINDOW]
        binmap = regs[REG_BINMAP]
        return cls(
            x_min=signed(cut_x, 12), x_max=signed(cut_x >> 16, 12),
            y_min=signed(cut_y, 12), y_max=signed(cut_y >> 16, 12),
            win_x=window & 0xFF, win_y=window >> 8 & 0xFF,
            seg_qmin=window >> 16 & 3, stub_qmin=window >> 20 & 15,
            x_origin=signed(binmap, 12), r_shift=binmap >> 12 & 15,
            y_origin=signed(binmap >> 16, 12), t_shift=binmap >> 28 & 15,
            tile_mask=regs[REG_TILE_MASK] & 0xFFFF, threshold=regs[REG_PEAK] & 0x1FF)

    def registers(self):
        return {
            REG_CUT_X: unsigned(self.x_min, 12) | unsigned(self.x_max, 12) << 16,
            REG_CUT_Y: unsigned(self.y_min, 12) | unsigned(self.y_max, 12) << 16,
            REG_WINDOW: self.win_x | self.win_y << 8 | self.seg_qmin << 16 | self.stub_qmin << 20,
            REG_BINMAP: unsigned(self.x_origin, 12) | self.r_shift << 12 | unsigned(self.y_origin, 12) << 16
            | self.t_shift << 28,
            REG_TILE_MASK: self.tile_mask,
            REG_PEAK: self.threshold,
        }

    def configuration_words(self):
        """The four lane B configuration words of a frame."""
        return [
            unsigned(self.x_min, 12) << 22 | unsigned(self.x_max, 12) << 10 | self.win_x << 2 | self.seg_qmin,
            unsigned(self.y_min, 12) << 22 | unsigned(self.y_max, 12) << 10 | self.win_y << 2,
            unsigned(self.x_origin, 12) << 22 | unsigned(self.y_origin, 12) << 10 | self.r_shift << 6
            | self.t_shift << 2,
            self.tile_mask << 18 | self.stub_qmin << 14,
        ]


RESET_CONFIG = Config()
assert Config.from_registers(STAGED_RESET) == RESET_CONFIG


# intersection

def reciprocal(mantissa):
    return ((1 << 23) - 1) // mantissa


def intersect(inner, outer):
    """Crossing (x, y) of two segments given as (r, c, s), or None when det is 0."""
    r1, c1, s1 = inner
    r2, c2, s2 = outer
    det = c1 * s2 - s1 * c2
    nx = r1 * s2 - r2 * s1
    ny = c1 * r2 - c2 * r1
    if det == 0:
        return None
    if det < 0:
        det, nx, ny = -det, -nx, -ny
    lead = det.bit_length() - 1
    if lead >= 11:
        mantissa = det >> (lead - 11)
    else:
        mantissa = det << (11 - lead)
    recip = reciprocal(mantissa)
    return (nx * recip) >> (lead + 4), (ny * recip) >> (lead + 4)


def select_bin(crossing, inner_q, outer_q, stubs, cfg):
    """Histogram bin of a valid pair's crossing, or None when it is not kept or not binned."""
    if crossing is None:
        return None
    x, y = crossing
    if inner_q < cfg.seg_qmin or outer_q < cfg.seg_qmin:
        return None
    if not (-2048 <= x <= 2047 and -2048 <= y <= 2047):
        return None
    if not (cfg.x_min <= x <= cfg.x_max and cfg.y_min <= y <= cfg.y_max):
        return None
    matched = False
    for sx, sy, sq in stubs:
        if sq >= cfg.stub_qmin and abs(x - sx) <= cfg.win_x and abs(y - sy) <= cfg.win_y:
            matched = True
            break
    if not matched:
        return None
    rad = (x - cfg.x_origin) >> cfg.r_shift
    trans = (y - cfg.y_origin) >> cfg.t_shift
    if 0 <= rad < RADIAL_BINS and 0 <= trans < TRANSVERSE_BINS:
        return TRANSVERSE_BINS * rad + trans
    return None


@dataclass
class EventResult:
    histogram: list
    saturated: int
    tile_saturated: list
    tile_votes: list
    peaks: list
    words: list
    peaks_dropped: int = 0


def histogram(inner_words, outer_words, stub_words, cfg):
    """Summed histogram, total lost votes and per-tile figures of one event."""
    inner = [segment_fields(w) for w in inner_words[:SEGMENTS_PER_EVENT]]
    outer = [segment_fields(w) for w in outer_words[:SEGMENTS_PER_EVENT]]
    stubs = [stub_fields(w) for w in stub_words[:STUBS_PER_EVENT]]
    total = [0] * BINS
    saturated = 0
    tile_saturated = [0] * (ROWS * COLUMNS)
    tile_votes = [0] * (ROWS * COLUMNS)
    for row in range(ROWS):
        for column in range(COLUMNS):
            tile = 4 * row + column
            if cfg.tile_mask >> tile & 1:
                continue
            counts = [0] * BINS
            for pair in range(64):
                i = 8 * row + pair // 8
                o = 8 * column + pair % 8
                if i >= len(inner) or o >= len(outer):
                    continue
                r1, c1, s1, q1 = inner[i]
                r2, c2, s2, q2 = outer[o]
                index = select_bin(intersect((r1, c1, s1), (r2, c2, s2)), q1, q2, stubs, cfg)
                if index is None:
                    continue
                tile_votes[tile] += 1
                if counts[index] == SATURATION:
                    tile_saturated[tile] += 1
                else:
                    counts[index] += 1
            saturated += tile_saturated[tile]
            for b in range(BINS):
                total[b] += counts[b]
    return total, saturated, tile_saturated, tile_votes


def all_peaks(hist, threshold):
    """Every peak as (bin, H), largest H first and equal H by bin index."""
    peaks = []
    for rad in range(RADIAL_BINS):
        for trans in range(TRANSVERSE_BINS):
            index = TRANSVERSE_BINS * rad + trans
            value = hist[index]
            if value == 0 or value < threshold:
                continue
            local_max = True
            for dr in (-1, 0, 1):
                for dt in (-1, 0, 1):
                    if dr == 0 and dt == 0:
                        continue
                    nr, nt = rad + dr, trans + dt
                    if not (0 <= nr < RADIAL_BINS and 0 <= nt < TRANSVERSE_BINS):
                        continue
                    neighbour = TRANSVERSE_BINS * nr + nt
                    if neighbour < index and not value > hist[neighbour]:
                        local_max = False
                    if neighbour > index and not value >= hist[neighbour]:
                        local_max = False
            if local_max:
                peaks.append((index, value))
    peaks.sort(key=lambda p: (-p[1], p[0]))
    return peaks


def find_peaks(hist, threshold):
    """Kept peaks as (bin, H): the four largest of all_peaks."""
    return all_peaks(hist, threshold)[:KEPT_PEAKS]


def peaks_dropped(hist, threshold):
    """Peaks of an event that are not sent because four were kept: P - 4 for P > 4 peaks, else 0."""
    return max(0, len(all_peaks(hist, threshold)) - KEPT_PEAKS)


def candidate_words(event_number, peaks):
    """Output words as (valid, last, data) of one distributed event."""
    if not peaks:
        return [(0, 1, (event_number & 0xFF) << 16)]
    words = []
    for n, (index, value) in enumerate(peaks):
        rad, trans = divmod(index, TRANSVERSE_BINS)
        data = (event_number & 0xFF) << 16 | rad << 12 | trans << 9 | value
        words.append((1, int(n == len(peaks) - 1), data))
    return words


def process_event(event_number, inner_words, outer_words, stub_words, cfg):
    hist, saturated, tile_saturated, tile_votes = histogram(inner_words, outer_words, stub_words, cfg)
    every = all_peaks(hist, cfg.threshold)
    peaks = every[:KEPT_PEAKS]
    return EventResult(hist, saturated, tile_saturated, tile_votes, peaks, candidate_words(event_number, peaks),
                       len(every) - len(peaks))


# event assembler

@dataclass
class ClosedEvent:
    number: int
    epoch: int
    cycle: int
    accepted: bool
    poisoned: bool
    words: tuple
    index: int = 0


@dataclass
class Counters:
    values: dict = field(default_factory=lambda: {reg: 0 for reg in COUNTERS})

    def add(self, reg, amount=1):
        self.values[reg] = (self.values[reg] + amount) & MASK32

    def clear(self):
        for reg in COUNTERS:
            self.values[reg] = 0


class Assembler:
    """Cycle model of the link reception rules, in cycles of link samples at the pins."""

    def __init__(self):
        self.cycle = -1
        self.epoch = 0
        self.events = []
        self.counters = Counters()
        self.envelope_violations = []
        self.ambiguous = []
        self.fifo_drops = []
        self.reset_state(in_reset=True)
        self.edges_since_release = 0

    def reset_state(self, in_reset):
        self.in_reset = in_reset
        self.next_number = 0
        self.discard = [True, True, True]
        self.ended = [False, False, False]
        self.open_words = [[], [], []]
        self.next_words = [[], [], []]
        self.open_poisoned = True
        self.t0 = None
        self.fifo = [0, 0, 0]
        self.counters.clear()

    def step(self, rst_n, links):
        """Advance one clk edge. links holds (valid, end, data) for inner, outer and stub."""
        self.cycle += 1
        if not rst_n:
            if not self.in_reset:
                self.epoch += 1
            self.reset_state(in_reset=True)
            self.edges_since_release = 0
            return
        self.edges_since_release += 1
        if self.edges_since_release < FIRST_HANDLED_EDGE:
            return
        self.in_reset = False
        now = self.cycle
        occupied = [count > 0 for count in self.fifo]

        # the window closes before this cycle's words and markers are taken
        if self.t0 is not None and now == self.t0 + WINDOW_CYCLES:
            for link in LINKS:
                valid, end, _ = links[link]
                if not self.ended[link] and (valid or end):
                    self.ambiguous.append((now, link, "word or marker at the window close"))
            self.close(now, dropped=True)

        for link in LINKS:
            valid, end, data = links[link]
            if valid:
                self.take_word(link, data)
            if end:
                self.take_end(link, now)

        if self.t0 is not None and all(self.ended):
            self.close(now, dropped=False)

        # SRAM writes from the FIFOs, which never take a word pushed in the same cycle
        frame_cycle = (self.edges_since_release - 1) % 64
        for link in LINKS:
            if occupied[link] and frame_cycle % 2 == WRITE_FIFO_POP_PARITY[link]:
                self.fifo[link] -= 1

    def take_word(self, link, data):
        if self.discard[link]:
            self.counters.add(REG_WORDS_DROPPED_INNER + 4 * link)
            return
        words = self.next_words[link] if self.ended[link] else self.open_words[link]
        if len(words) >= LINK_LIMIT[link]:
            self.counters.add(REG_WORDS_DROPPED_INNER + 4 * link)
            return
        # A word that finds its write FIFO full is thrown away and counted like one beyond the limit.
        if self.fifo[link] == WRITE_FIFO_DEPTH[link]:
            self.counters.add(REG_WORDS_DROPPED_INNER + 4 * link)
            self.fifo_drops.append((self.cycle, link, self.ended[link]))
            return
        words.append(data)
        self.fifo[link] += 1

    def take_end(self, link, now):
        if self.discard[link]:
            self.discard[link] = False
            self.open_poisoned = True
        elif self.ended[link]:
            self.envelope_violations.append((now, link, "second end marker while ahead"))
            return
        self.ended[link] = True
        if self.t0 is None:
            self.t0 = now

    def close(self, now, dropped):
        accepted = not dropped and not self.open_poisoned
        event = ClosedEvent(self.next_number, self.epoch, now, accepted, self.open_poisoned,
                            tuple(tuple(w) for w in self.open_words), len(self.events))
        self.events.append(event)
        self.counters.add(REG_EVENTS_ACCEPTED if accepted else REG_EVENTS_DROPPED)
        self.next_number = (self.next_number + 1) & 0xFF
        for link in LINKS:
            if not self.ended[link]:
                self.discard[link] = True
        self.open_words = self.next_words
        self.next_words = [[], [], []]
        self.ended = [False, False, False]
        self.open_poisoned = False
        self.t0 = None


def _self_test():
    assert intersect((100, 256, 0), (50, 0, 256)) == (99, 49)
    assert segment_fields(segment_word(-5, -256, 255, 3)) == (-5, -256, 255, 3)
    assert stub_fields(stub_word(-2048, 2047, 9)) == (-2048, 2047, 9)
    hist = [0] * BINS
    hist[0] = 3
    hist[1] = 3
    hist[9] = 3
    hist[BINS - 1] = 2
    assert find_peaks(hist, 1) == [(0, 3), (BINS - 1, 2)]
    assert find_peaks(hist, 3) == [(0, 3)]
    assert candidate_words(5, []) == [(0, 1, 5 << 16)]
    # six peaks apart from each other: four are kept and two dropped, and none drop at a higher threshold
    hist = [0] * BINS
    for n, (rad, trans) in enumerate(((0, 0), (0, 7), (4, 2), (6, 6), (9, 0), (11, 7))):
        hist[TRANSVERSE_BINS * rad + trans] = 2 + n
    assert len(all_peaks(hist, 1)) == 6 and peaks_dropped(hist, 1) == 2
    assert find_peaks(hist, 1) == all_peaks(hist, 1)[:4]
    assert peaks_dropped(hist, 4) == 0 and len(find_peaks(hist, 4)) == 4
    assert peaks_dropped([0] * BINS, 0) == 0
    cfg = replace(RESET_CONFIG, tile_mask=1)
    assert Config.from_registers(cfg.registers()) == cfg


if __name__ == "__main__":
    _self_test()
    print("model self-test passed")
