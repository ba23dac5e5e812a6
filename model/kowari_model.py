from collections import Counter
from dataclasses import dataclass, field

# SYMBOL POINTS AND FORMATS
PSK_POINTS = (
    (256, 0),
    (181, 181),
    (0, 256),
    (-181, 181),
    (-256, 0),
    (-181, -181),
    (0, -256),
    (181, -181),
)

SAMPLE_TAPS = 24
REPLICA_TAPS = 32
FEEDBACK_TAPS = 16
CURSOR_TAP = 12
COEFFICIENT_UNITY = 16384
REMOTES = 32

COEFFICIENT_BITS = 16
PARTIAL_SUM_BITS = 23
Y_BITS = 10
ERROR_BITS = 11
SCALED_ERROR_BITS = 19

PROLOGUE_PAIRS = 12
PROLOGUE_REFERENCES = 31
LEADING_SAMPLES = 12  # P[-6] holds s[-12]
MAX_BURST_LENGTH = 4096

# RECEIVE RING
RING_PAIRS = 256
POINTER_SPAN = 2 * RING_PAIRS  # ring pointers carry one lap bit
PREFETCH_PAIRS = 4  # taken out of the SRAM by the read side while armed, burst or not

# REGISTER MAP
ID = 0x00
CONTROL = 0x01
ARM = 0x02
INIT = 0x03
STATUS = 0x04
MU_FF = 0x05
MU_REPLICA = 0x06
MU_FEEDBACK = 0x07
BURST_LENGTH = 0x08
PREAMBLE_LENGTH = 0x09
PREAMBLE_SEED = 0x0A
BURST_COUNT = 0x0B
EMPTY_SLOTS = 0x0C

CONFIG_RESET = {
    CONTROL: 0x0000,
    MU_FF: 0x0000,
    MU_REPLICA: 0x0000,
    MU_FEEDBACK: 0x0000,
    BURST_LENGTH: 0x0040,
    PREAMBLE_LENGTH: 0x0000,
    PREAMBLE_SEED: 0x0001,
}

CONFIG_MASK = {
    CONTROL: 0x0001,
    MU_FF: 0x00FF,
    MU_REPLICA: 0x00FF,
    MU_FEEDBACK: 0x00FF,
    BURST_LENGTH: 0x0FFF,
    PREAMBLE_LENGTH: 0x00FF,
    PREAMBLE_SEED: 0x7FFF,
}

HALTED = 1 << 0
OVERFLOW = 1 << 1
CORE_RESET = 1 << 2
SMP_RESET = 1 << 3
INIT_BUSY = 1 << 4
BUSY = 1 << 5
CLIPPED = 1 << 6  # kowari_dfe9 with the CLIPPED change only
STICKY_BITS = OVERFLOW | CORE_RESET | SMP_RESET


# LANE ARRANGEMENTS
FEEDFORWARD = "feedforward"
REPLICA = "replica"
FEEDBACK = "feedback"
B1 = (FEEDBACK, 1)
SYMBOL_TAPS = [(REPLICA, j) for j in range(REPLICA_TAPS)] + [(FEEDBACK, j) for j in range(1, FEEDBACK_TAPS + 1)]


class Arrangement:
    """Lanes of one build: taps spread over the lanes in order, and the depth of the delayed update."""

    def __init__(self, lanes, delay_slots):
        width = (SAMPLE_TAPS + len(SYMBOL_TAPS)) // lanes
        self.lanes = lanes
        self.taps_per_lane = width
        self.delay_slots = delay_slots
        self.drain_slots = delay_slots  # the last drain slot writes back the last live slot's update
        self.id_value = 0xDF00 | lanes
        self.sample_lanes = [list(range(first, first + width)) for first in range(0, SAMPLE_TAPS, width)]
        self.symbol_lanes = [SYMBOL_TAPS[first:first + width] for first in range(0, len(SYMBOL_TAPS), width)]


ARRANGEMENTS = {
    9: Arrangement(9, delay_slots=2),
    6: Arrangement(6, delay_slots=1),
}
LANES = 6
BUILT = ARRANGEMENTS[LANES]


# ARITHMETIC
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def rot(value, k):
    i, q = value
    k %= 8
    if k & 1:
        i, q = ((i - q) * 181) >> 8, ((i + q) * 181) >> 8
    for _ in range(k >> 1):
        i, q = -q, i
    return i, q


def slice_qpsk(x, q):
    if q >= 0:
        return 1 if x >= 0 else 3
    return 7 if x >= 0 else 5


def slice_8psk(x, q):
    tests = (
        256 * q - 106 * x >= 0,
        106 * q - 256 * x >= 0,
        -106 * q - 256 * x >= 0,
        -256 * q - 106 * x >= 0,
    )
    held = sum(tests)
    return held if tests[0] else (8 - held) % 8


def preamble_symbols(seed, count, mod_8psk):
    state = seed & 0x7FFF
    symbols = []
    for _ in range(count):
        symbols.append(state & 7 if mod_8psk else ((state & 3) << 1) | 1)
        for _ in range(3):
            state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
    return symbols


def unpack_pair(word):
    def component(shift):
        value = (word >> shift) & 0xFF
        return value - 256 if value & 0x80 else value

    return (component(0), component(8)), (component(16), component(24))


def pack_pair(first, second):
    word = 0
    for shift, value in zip((0, 8, 16, 24), (*first, *second)):
        word |= (value & 0xFF) << shift
    return word


def pack_output(y):
    return ((y[1] & 0x3FF) << 10) | (y[0] & 0x3FF)


# COEFFICIENT SET
@dataclass
class Taps:
    feedforward: list  # c[0..23]
    replica: list      # a[0..31]
    feedback: list     # b[1..16] at index 0..15

    @classmethod
    def initial(cls):
        feedforward = [(0, 0)] * SAMPLE_TAPS
        feedforward[CURSOR_TAP] = (COEFFICIENT_UNITY, 0)
        return cls(feedforward, [(0, 0)] * REPLICA_TAPS, [(0, 0)] * FEEDBACK_TAPS)

    def copy(self):
        return Taps(list(self.feedforward), list(self.replica), list(self.feedback))


@dataclass(frozen=True)
class BurstConfig:
    mod_8psk: bool
    mu_ff: int
    mu_replica: int
    mu_feedback: int
    length: int
    preamble_length: int
    preamble_seed: int


@dataclass
class SymbolResult:
    y: tuple
    decision: int
    used: int      # dh[n], the preamble symbol or the decision
    error: tuple
    y_saturated: tuple = (False, False)


@dataclass
class BurstResult:
    symbols: list
    taps: Taps            # the set after the drain
    taps_at_drain: Taps   # the set the first drain slot reads
    taps_at_last: Taps    # the set the last drain slot reads
    b1_peak: int
    empty_slots: int
    saturations: Counter = field(default_factory=Counter)  # (class, component, sign) of clipped write-backs

    @property
    def outputs(self):
        return [(pack_output(s.y), s.decision) for s in self.symbols]


# EQUALIZER
class BurstArithmetic:
    def __init__(self, config, pairs, references, arrangement):
        length = config.length
        if len(pairs) != length + PROLOGUE_PAIRS:
            raise ValueError(f"{len(pairs)} pairs for a burst of {length}")
        if len(references) != length + PROLOGUE_REFERENCES:
            raise ValueError(f"{len(references)} references for a burst of {length}")
        self.config = config
        self.arrangement = arrangement
        self.samples = [sample for word in pairs for sample in unpack_pair(word)]
        self.references = list(references)
        self.used = []
        self.saturations = Counter()
        preamble_count = min(config.preamble_length, length)
        self.preamble = preamble_symbols(config.preamble_seed, preamble_count, config.mod_8psk)

    def sample(self, k):
        return self.samples[k + LEADING_SAMPLES]

    def reference(self, k):
        return self.references[k + PROLOGUE_REFERENCES]

    def decision(self, k):
        return self.used[k] if k >= 0 else None

    def symbol_tap(self, taps, tap_class, j, n):
        # coefficient and symbol code, None for an empty decision entry
        if tap_class == REPLICA:
            return taps.replica[j], self.reference(n - j)
        return taps.feedback[j - 1], self.decision(n - j)

    def partial_sum(self, taps, n):
        total_i = total_q = 0

        # sample lanes
        for lane in self.arrangement.sample_lanes:
            lane_i = lane_q = 0
            for j in lane:
                ci, cq = taps.feedforward[j]
                si, sq = self.sample(2 * n + CURSOR_TAP - j)
                lane_i += ci * si - cq * sq
                lane_q += ci * sq + cq * si
            total_i += lane_i >> 10
            total_q += lane_q >> 10

        # symbol lanes, b1 left out
        for lane in self.arrangement.symbol_lanes:
            lane_i = lane_q = 0
            for tap in lane:
                if tap == B1:
                    continue
                coefficient, code = self.symbol_tap(taps, *tap, n)
                if code is not None:
                    pi, pq = rot(coefficient, code)
                    lane_i += pi
                    lane_q += pq
            total_i -= lane_i >> 4
            total_q -= lane_q >> 4

        return total_i, total_q

    def b1_term(self, taps, n):
        code = self.decision(n - 1)
        if code is None:
            return 0, 0
        bi, bq = rot(taps.feedback[0], code)
        return bi >> 4, bq >> 4

    def known_symbol(self, n):
        return self.preamble[n] if n < len(self.preamble) else None

    def symbol(self, taps, n):
        config = self.config
        si, sq = self.partial_sum(taps, n)
        bi, bq = self.b1_term(taps, n)
        x, q = si - bi, sq - bq
        if not (fits(x, PARTIAL_SUM_BITS) and fits(q, PARTIAL_SUM_BITS)):
            raise OverflowError(f"x + jq = {x} + j{q} leaves {PARTIAL_SUM_BITS} bits")

        y = (saturate(x >> 2, Y_BITS), saturate(q >> 2, Y_BITS))
        y_saturated = (y[0] != x >> 2, y[1] != q >> 2)
        decision = slice_8psk(x, q) if config.mod_8psk else slice_qpsk(x, q)
        known = self.known_symbol(n)
        used = decision if known is None else known
        self.used.append(used)
        pi, pq = PSK_POINTS[used]
        error = (pi - y[0], pq - y[1])
        if not (fits(error[0], ERROR_BITS) and fits(error[1], ERROR_BITS)):
            raise OverflowError(f"error {error} leaves {ERROR_BITS} bits")
        return SymbolResult(y, decision, used, error, y_saturated)

    def scaled_errors(self, error):
        ei, eq = error
        config = self.config
        feedforward = (ei * config.mu_ff, eq * config.mu_ff)
        replica = (-(ei * config.mu_replica), -(eq * config.mu_replica))
        feedback = (-(ei * config.mu_feedback), -(eq * config.mu_feedback))
        for value in (*feedforward, *replica, *feedback):
            if not fits(value, SCALED_ERROR_BITS):
                raise OverflowError(f"scaled error {value} leaves {SCALED_ERROR_BITS} bits")
        return feedforward, replica, feedback

    def apply_update(self, taps, n, error):
        eps_ff, eps_replica, eps_feedback = self.scaled_errors(error)

        # feedforward
        ei, eq = eps_ff
        for j in range(SAMPLE_TAPS):
            si, sq = self.sample(2 * n + CURSOR_TAP - j)
            ui = (ei * si + eq * sq + (1 << 12)) >> 13
            uq = (eq * si - ei * sq + (1 << 12)) >> 13
            taps.feedforward[j] = self.add_counted(FEEDFORWARD, taps.feedforward[j], (ui, uq))

        # replica
        for j in range(REPLICA_TAPS):
            update = symbol_update(eps_replica, self.reference(n - j))
            taps.replica[j] = self.add_counted(REPLICA, taps.replica[j], update)

        # feedback, none for an empty decision entry
        for j in range(1, FEEDBACK_TAPS + 1):
            code = self.decision(n - j)
            if code is not None:
                update = symbol_update(eps_feedback, code)
                taps.feedback[j - 1] = self.add_counted(FEEDBACK, taps.feedback[j - 1], update)

    def add_counted(self, tap_class, coefficient, update):
        result = add_saturated(coefficient, update)
        for component, total, kept in zip("IQ", (coefficient[0] + update[0], coefficient[1] + update[1]), result):
            if total != kept:
                self.saturations[tap_class, component, 1 if total > 0 else -1] += 1
        return result


def symbol_update(eps, code):
    ri, rq = rot(eps, -code)
    return (ri + (1 << 6)) >> 7, (rq + (1 << 6)) >> 7


def add_saturated(coefficient, update):
    return (
        saturate(coefficient[0] + update[0], COEFFICIENT_BITS),
        saturate(coefficient[1] + update[1], COEFFICIENT_BITS),
    )


def slot_pattern(length, gaps):
    slots = []
    for n in range(length):
        slots.extend([None] * gaps.get(n, 0))
        slots.append(n)
    return slots


def run_burst(taps, config, pairs, references, gaps=None, arrangement=None, arithmetic_type=BurstArithmetic):
    """One burst at the slot level: gaps maps symbol n to the empty slots just before its slot."""
    arrangement = arrangement or BUILT
    gaps = dict(gaps or {})
    if any(n < 1 or n >= config.length or k < 0 for n, k in gaps.items()):
        raise ValueError(f"bad gap list {gaps}")
    arithmetic = arithmetic_type(config, pairs, references, arrangement)
    current = taps.copy()
    slots = slot_pattern(config.length, gaps) + [None] * arrangement.drain_slots
    first_drain = len(slots) - arrangement.drain_slots

    # delayed LMS: slot m reads the set, and its write-back adds the update of slot m - delay
    delay = arrangement.delay_slots
    pending = []
    symbols = []
    b1_peak = 0
    taps_at_drain = None
    for m, n in enumerate(slots):
        if m == first_drain:
            taps_at_drain = current.copy()
        if m == len(slots) - 1:
            taps_at_last = current.copy()
        b1_peak = max(b1_peak, abs(current.feedback[0][0]), abs(current.feedback[0][1]))
        if n is None:
            pending.append(None)
        else:
            result = arithmetic.symbol(current, n)
            symbols.append(result)
            pending.append((n, result.error))
        if m >= delay and pending[m - delay] is not None:
            arithmetic.apply_update(current, *pending[m - delay])

    return BurstResult(symbols, current, taps_at_drain, taps_at_last, b1_peak, sum(gaps.values()),
                       arithmetic.saturations)


# BLOCK
class UnknownState(Exception):
    pass


class KowariDfe:
    """Register-level state of the block between bursts, with one coefficient set per remote."""

    def __init__(self, arrangement=None, clipped_status=False):
        self.arrangement = arrangement or BUILT
        self.clipped_status = clipped_status
        self.sticky_bits = STICKY_BITS | (CLIPPED if clipped_status else 0)

        # banks hold random data at power-up, so every set starts unknown
        self.banks = [None] * REMOTES
        self.behind_header = []  # writes that land on the edge that takes the next header
        self.core_reset()

    # resets and halts
    def core_reset(self):
        self.config = dict(CONFIG_RESET)
        self.sticky = CORE_RESET
        self.halted = True
        self.marked = set()
        self.burst_count = 0
        self.empty_slots = 0
        self.clear_ring()

    def smp_reset(self):
        self.halted = True
        self.sticky = (self.sticky & ~CLIPPED) | SMP_RESET
        self.clear_ring()

    def ring_overflow(self):
        self.halted = True
        self.sticky |= OVERFLOW
        self.ring_held = 0

    # receive ring
    def clear_ring(self):
        self.ring_written = 0  # write pointer
        self.ring_held = 0     # pairs written and not yet taken by a burst, prefetched ones included

    def ring_read_pointer(self):
        return (self.ring_written - self.ring_held + min(self.ring_held, PREFETCH_PAIRS)) % POINTER_SPAN

    def ring_room(self):
        return RING_PAIRS + PREFETCH_PAIRS - self.ring_held

    def blast(self, count):
        """Pairs sent with no burst to take them. A pair beyond the ring's room overflows it."""
        if self.halted:
            return
        written = min(count, self.ring_room())
        self.ring_written = (self.ring_written + written) % POINTER_SPAN
        self.ring_held += written
        if written < count:
            self.ring_overflow()

    def pass_pairs(self, count):
        # a burst's pairs go through the ring, which must hold none of another burst
        if self.ring_held:
            raise UnknownState(f"the ring holds {self.ring_held} pairs that no burst takes")
        self.ring_written = (self.ring_written + count) % POINTER_SPAN

    # register port
    def write(self, address, data):
        data &= 0xFFFF
        if address in CONFIG_MASK:
            self.config[address] = data & CONFIG_MASK[address]
        elif address == ARM and data & 1:
            self.halted = False
            self.run_initialization()
        elif address == INIT:
            self.marked.add(data & 0x1F)
            self.run_initialization()
        elif address == STATUS:
            self.sticky &= ~(data & self.sticky_bits)
        elif address == EMPTY_SLOTS:
            self.empty_slots = 0

    def write_on_header_edge(self, address, data):
        """A write that acts on the edge that takes the next header. The header wins: the burst copies
        the settings and reads the set as they were, and the write lands behind it, an INIT after the drain."""
        self.behind_header.append((address, data))

    def read(self, address):
        if address == ID:
            return self.arrangement.id_value
        if address in CONFIG_MASK:
            return self.config[address]
        if address == STATUS:
            return (HALTED if self.halted else 0) | self.sticky | (INIT_BUSY if self.marked else 0)
        if address == BURST_COUNT:
            return self.burst_count
        if address == EMPTY_SLOTS:
            if self.empty_slots is None:
                raise UnknownState("EMPTY_SLOTS depends on the slot pattern")
            return self.empty_slots
        return 0

    def run_initialization(self):
        # Marked sets are written only while armed, and the next header waits for them.
        if self.halted:
            return
        for remote in sorted(self.marked):
            self.banks[remote] = Taps.initial()
        self.marked.clear()

    # bursts
    def captured_config(self):
        length = self.config[BURST_LENGTH] or MAX_BURST_LENGTH
        return BurstConfig(
            mod_8psk=bool(self.config[CONTROL] & 1),
            mu_ff=self.config[MU_FF],
            mu_replica=self.config[MU_REPLICA],
            mu_feedback=self.config[MU_FEEDBACK],
            length=length,
            preamble_length=self.config[PREAMBLE_LENGTH],
            preamble_seed=self.config[PREAMBLE_SEED],
        )

    def taps_of(self, remote):
        if self.banks[remote] is None:
            raise UnknownState(f"remote {remote} has no known coefficient set")
        return self.banks[remote]

    def burst(self, remote, pairs, references, gaps=None, cut_after=None):
        """Run a burst; with cut_after, a halt ends it after that many outputs."""
        if self.halted:
            raise UnknownState("header sent to a halted block")
        result = run_burst(self.taps_of(remote), self.captured_config(), pairs, references, gaps, self.arrangement)
        self.pass_pairs(len(pairs))
        if cut_after is None:
            self.banks[remote] = result.taps
            self.note_outputs(result.symbols)
            self.count_burst(result.empty_slots)
            self.land_behind_header()
            return result

        # a halt drops the pending write-backs, so part of the updates landed
        if gaps:
            raise ValueError("a cut burst must have no empty slots")
        if self.behind_header:
            raise ValueError("a cut burst must have no write behind its header")
        self.banks[remote] = None
        result.symbols = result.symbols[:cut_after]
        self.note_outputs(result.symbols)
        return result

    def note_outputs(self, symbols):
        # only the outputs given with out_valid count, so a cut burst passes its first ones alone
        if self.clipped_status and any(any(symbol.y_saturated) for symbol in symbols):
            self.sticky |= CLIPPED

    def land_behind_header(self):
        writes, self.behind_header = self.behind_header, []
        for address, data in writes:
            self.write(address, data)

    def count_burst(self, empty_slots):
        self.burst_count = (self.burst_count + 1) & 0xFFFF
        if self.empty_slots is not None and empty_slots is not None:
            self.empty_slots = min(0xFFFF, self.empty_slots + empty_slots)
        else:
            self.empty_slots = None
