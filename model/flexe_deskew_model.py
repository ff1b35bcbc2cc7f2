# FlexE deskew reference model

from dataclasses import dataclass

# Modes
@dataclass(frozen=True)
class Mode:
    name: str
    core_units: int
    slot_units: int
    spacing: int
    skew_ns: float
    am_period: int


# Time is counted in units of 1/9 ps, so that the mode A core period
# (8000/9 ps) and every other period below are whole numbers.
UNITS_PER_PS = 9
UNITS_PER_NS = 9000
TOD_UNITS = 3200 * UNITS_PER_PS

MODE_A = Mode("mode_a", 8000, 640 * UNITS_PER_PS, 20461, 500.0, 20 * 16384)
MODE_B = Mode("mode_b", 1600 * UNITS_PER_PS, 1280 * UNITS_PER_PS, 10231, 1100.0, 4 * 16384)
MODES = {"a": MODE_A, "b": MODE_B, MODE_A.name: MODE_A, MODE_B.name: MODE_B}

BLOCK_BITS = 66
BLOCK_MASK = (1 << BLOCK_BITS) - 1
WORD_BITS = 288
WORD_BLOCKS = 4
BUFFER_WORDS = 256
BUFFER_BLOCKS = BUFFER_WORDS * WORD_BLOCKS
DECISION_EDGES = 8

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
OVERHEAD_TYPE = 0x4B
OVERHEAD_OCODE = 0x5
CRC_POLY = 0x1021

# Register reset values
RELEASE_DELAY_RESET = 48
LEAD_RESET = 40
LEAD_MASK = 0x3F

# Release rules
HELD_CYCLES = 3
FIRST_HELD_CYCLES = 5
STAND_IN_TICKS = 4100


# Block helpers
def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def make_block(sync, payload):
    return (sync & 0x3) | ((payload & ((1 << 64) - 1)) << 2)


def block_sync(block):
    return block & 0x3


def block_payload(block):
    return block >> 2


def block_hex(block):
    return format(block & BLOCK_MASK, "017x")


# CRC-16 over a bit sequence, first bit first
def crc16_bits(sequence, crc=0):
    for bit in sequence:
        feedback = ((crc >> 15) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_bytes(data, crc=0):
    for byte in data:
        crc = crc16_bits(((byte >> (7 - i)) & 1 for i in range(8)), crc)
    return crc


def overhead_crc(block):
    return crc16_bits((block >> i) & 1 for i in range(2, 50))


# Overhead blocks
def build_overhead(fields):
    block = SYNC_CONTROL | (OVERHEAD_TYPE << 2) | (OVERHEAD_OCODE << 10)
    block |= (fields & ((1 << 36) - 1)) << 14
    return block | (overhead_crc(block) << 50)


def overhead_fields(block):
    return bits(block, 49, 14)


def is_overhead_pattern(block):
    return (block_sync(block) == SYNC_CONTROL
            and bits(block, 9, 2) == OVERHEAD_TYPE
            and bits(block, 13, 10) == OVERHEAD_OCODE)


def crc_passes(block):
    return bits(block, 65, 50) == overhead_crc(block)


PASS = "pass"
FAIL = "fail"
OTHER = "other"


def classify(block):
    if not is_overhead_pattern(block):
        return OTHER
    return PASS if crc_passes(block) else FAIL


# Stored word layout
PAYLOAD_LSB = [64 * j for j in range(4)]
SYNC_LSB = [256 + 2 * j for j in range(4)]
MARKER_BIT = [264 + j for j in range(4)]
SPARE_BITS = range(268, 278)
CHECK_LSB = 278
PARITY_BIT = 287
DATA_BITS = 278


def pack_word(blocks, markers=(0, 0, 0, 0)):
    word = 0
    for j, block in enumerate(blocks):
        word |= block_payload(block) << PAYLOAD_LSB[j]
        word |= block_sync(block) << SYNC_LSB[j]
        word |= (markers[j] & 1) << MARKER_BIT[j]
    return encode(word)


def unpack_word(word):
    blocks = []
    markers = []
    for j in range(4):
        payload = bits(word, PAYLOAD_LSB[j] + 63, PAYLOAD_LSB[j])
        sync = bits(word, SYNC_LSB[j] + 1, SYNC_LSB[j])
        blocks.append(make_block(sync, payload))
        markers.append(bits(word, MARKER_BIT[j], MARKER_BIT[j]))
    return blocks, markers


# Extended Hamming code positions
def _data_positions():
    positions = []
    candidate = 1
    while len(positions) < DATA_BITS:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


DATA_POSITION = _data_positions()
CHECK_MASKS = [sum(1 << i for i, p in enumerate(DATA_POSITION) if (p >> j) & 1) for j in range(9)]


def hamming_position(stored_bit):
    if stored_bit < DATA_BITS:
        return DATA_POSITION[stored_bit]
    if stored_bit < PARITY_BIT:
        return 1 << (stored_bit - CHECK_LSB)
    return 0


STORED_BIT_AT = {hamming_position(b): b for b in range(WORD_BITS)}


def check_bits(data):
    check = 0
    for j, mask in enumerate(CHECK_MASKS):
        check |= ((data & mask).bit_count() & 1) << j
    return check


def encode(data):
    data &= (1 << DATA_BITS) - 1
    word = data | (check_bits(data) << CHECK_LSB)
    return word | ((word.bit_count() & 1) << PARITY_BIT)


NO_ERROR = 0
CORRECTED = 1
UNCORRECTABLE = 2


@dataclass(frozen=True)
class Decoded:
    outcome: int
    word: int
    syndrome: int
    parity: int
    position: int = -1


def decode(word):
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = bits(word, PARITY_BIT - 1, CHECK_LSB) ^ check_bits(data)
    parity = word.bit_count() & 1
    if parity == 0:
        outcome = NO_ERROR if syndrome == 0 else UNCORRECTABLE
        return Decoded(outcome, word, syndrome, parity)
    if syndrome > WORD_BITS - 1:
        return Decoded(UNCORRECTABLE, word, syndrome, parity)
    stored_bit = STORED_BIT_AT[syndrome]
    return Decoded(CORRECTED, word ^ (1 << stored_bit), syndrome, parity, stored_bit)


def visible_bit(stored_bit):
    """Block j and block bit b that stored bit P reaches at the egress, or None."""
    if stored_bit < 256:
        return stored_bit // 64, stored_bit % 64 + 2
    if stored_bit < 264:
        return (stored_bit - 256) // 2, (stored_bit - 256) % 2
    return None


def injected_positions(position, double):
    if double:
        return [position % WORD_BITS, (position + 1) % WORD_BITS]
    return [position % WORD_BITS]


def egress_flips(position, double):
    """Outcome and the list of (j, b) flips that leave the egress after decoding."""
    flipped = injected_positions(position, double)
    word = encode(0x5A5A_0F0F_3C3C << 100)
    for p in flipped:
        word ^= 1 << p
    result = decode(word)
    if result.outcome == CORRECTED:
        return result.outcome, []
    visible = [visible_bit(p) for p in flipped]
    return result.outcome, [v for v in visible if v is not None]


# Overhead lock
@dataclass
class LockEvent:
    seq: int
    anchor: bool = False
    timestamp: bool = False
    crc_error: bool = False
    locked: bool = False
    lock_change: str = ""


class OverheadLock:
    """Overhead locator of one PHY, stepped by block sequence number.

    Blocks that are not fed are taken as ordinary blocks, so a caller may feed
    only overhead-like blocks and the blocks at the expected positions.
    """

    def __init__(self, spacing):
        self.spacing = spacing
        self.locked = False
        self.expected = None
        self.misses = 0
        self.crc_errors = 0
        self.last_seq = -1

    def _miss(self, event):
        self.misses += 1
        self.expected += self.spacing
        if self.misses >= 2:
            self.locked = False
            self.expected = None
            event.lock_change = "lost"
        else:
            event.anchor = True

    def _start(self, seq, event, change):
        self.locked = True
        self.misses = 0
        self.expected = seq + self.spacing
        event.anchor = True
        event.timestamp = True
        event.lock_change = change

    def observe(self, seq, kind):
        if seq <= self.last_seq:
            raise ValueError("sequence numbers must increase")
        self.last_seq = seq
        events = []

        # Fill in expected positions that were skipped
        while self.locked and self.expected < seq:
            event = LockEvent(self.expected)
            self._miss(event)
            event.locked = self.locked
            events.append(event)

        event = LockEvent(seq)
        if kind == FAIL:
            self.crc_errors += 1
            event.crc_error = True

        # Lock from any passing block, and restart there when it is off position
        if self.locked and seq == self.expected:
            if kind == PASS:
                self._start(seq, event, "")
            else:
                self._miss(event)
        elif kind == PASS:
            self._start(seq, event, "restarted" if self.locked else "locked")

        event.locked = self.locked
        events.append(event)
        return events


# Peer words
WORD_HIGH = 0b01
WORD_LOW = 0b10
WORD_NONE = 0b11
MODE_BIT = 29
MODE_BY_BIT = {0: MODE_A, 1: MODE_B}
IDLE_LIMIT = 4


def mode_bit(mode):
    return 1 if mode is MODE_B else 0


def peer_words(timestamp, mode=MODE_A):
    """Words of one position, with its mode in bit 29 of every word."""
    rate = mode_bit(mode) << MODE_BIT
    if timestamp is None:
        return [(WORD_NONE << 30) | rate]
    return [(WORD_HIGH << 30) | rate | bits(timestamp, 47, 24), (WORD_LOW << 30) | rate | bits(timestamp, 23, 0)]


class PeerReceiver:
    """Turns received peer words into (kind, timestamp or None, mode) results.

    A pair takes its mode from the 2'b01 word. A 2'b01 word that loses its
    2'b10 word to a 2'b00 word, a malformed word or four idle cycles is
    reported as no timestamp, with its own mode.
    """

    def __init__(self):
        self.high = None
        self.high_mode = None
        self.idle_cycles = 0
        self.errors = 0

    def receive(self, word):
        kind = bits(word, 31, 30)
        mode = MODE_BY_BIT[bits(word, MODE_BIT, MODE_BIT)]
        self.idle_cycles = 0

        # Drop a word with a reserved bit set, and a 2'b00 word
        if bits(word, 28, 24) != 0 or kind == 0:
            results = self._report_pending()
            self.errors += 1
            return results
        if kind == WORD_HIGH:
            self._drop_pending()
            self.high = bits(word, 23, 0)
            self.high_mode = mode
            return []
        if kind == WORD_LOW:
            if self.high is None:
                self.errors += 1
                return []
            value = (self.high << 24) | bits(word, 23, 0)
            pair_mode = self.high_mode
            self.high = None
            return [("timestamp", value, pair_mode)]
        self._drop_pending()
        return [("none", None, mode)]

    def idle(self):
        """One clk_tod cycle without a word."""
        self.idle_cycles += 1
        if self.high is not None and self.idle_cycles >= IDLE_LIMIT:
            return self._report_pending()
        return []

    def _report_pending(self):
        if self.high is None:
            return []
        mode = self.high_mode
        self._drop_pending()
        return [("none", None, mode)]

    def _drop_pending(self):
        if self.high is not None:
            self.errors += 1
            self.high = None


PAIR_WINDOW = 2048
PAIR_TIMEOUT = 1024


class PeerExchange:
    """Pairing of the local latest with the sister's timestamp, in clk_tod ticks.

    Each call returns a list of (tag, epoch or None, tick) results. Words of
    another mode than the unit's are dropped without a result or a count, and
    a mode change forgets whatever is not yet paired.
    """

    def __init__(self, mode=MODE_A):
        self.mode = mode
        self.local = None
        self.sister = None

    def set_mode(self, tick, mode):
        results = self.expire(tick)
        if mode is not self.mode:
            self.mode = mode
            self.local = None
            self.sister = None
        return results

    def local_latest(self, tick, value, tag, mode=None):
        results = self.expire(tick)
        if mode is not None and mode is not self.mode:
            return results
        if self.local is not None:
            results.append((self.local[1], None, tick))
            self.local = None
        self.local = (value, tag, tick)
        if value is None:
            results.append((tag, None, tick))
            self.local = None
            self.sister = None
            return results
        return results + self._pair(tick)

    def sister_word(self, tick, value, mode=None):
        results = self.expire(tick)
        if mode is not None and mode is not self.mode:
            return results
        self.sister = (value, tick)
        return results + self._pair(tick)

    def expire(self, tick):
        if self.local is not None and tick - self.local[2] >= PAIR_TIMEOUT:
            _, tag, start = self.local
            self.local = None
            return [(tag, None, start + PAIR_TIMEOUT)]
        return []

    def _pair(self, tick):
        if self.local is None or self.sister is None:
            return []
        value, tag, _ = self.local
        sister_value, sister_tick = self.sister
        if sister_value is None:
            if tick - sister_tick < PAIR_TIMEOUT:
                self.local = None
                self.sister = None
                return [(tag, None, tick)]
            self.sister = None
            return []
        if abs(sister_value - value) < PAIR_WINDOW:
            self.local = None
            self.sister = None
            return [(tag, max(value, sister_value), tick)]
        if sister_value < value:
            self.sister = None
        return []


# Release controller
@dataclass
class Release:
    cycle: int
    count: int
    overhead: bool = False
    kind: str = ""
    lead: int = 0
    waited: int = 0


class ReleaseController:
    """One release decision a cycle for the four lanes of a unit.

    The caller gives, every cycle, A (least written count of the current
    position over the lanes), the core copy of the time of day and the epoch
    state of the next position. Positions are numbered by the caller.
    """

    def __init__(self, spacing, lead=LEAD_RESET, delay=RELEASE_DELAY_RESET):
        self.spacing = spacing
        self.lead = lead & LEAD_MASK
        self.delay = delay
        self.aligned = False
        self.position = None
        self.r = 0
        self.floor = 0
        self.held = 0
        self.set_floor = False
        self.previous_epoch = None
        self.reached_end = None
        self.drops = []

    def threshold(self, epoch):
        return epoch + self.delay - 2

    def stand_in(self):
        return self.previous_epoch + STAND_IN_TICKS

    def align(self, cycle, position, epoch):
        self.aligned = True
        self.position = position
        self.previous_epoch = epoch
        self.r = 1
        self.held = FIRST_HELD_CYCLES
        self.set_floor = True
        self.reached_end = None
        return Release(cycle, 1, True, "first")

    def drop(self, cycle, reason):
        self.aligned = False
        self.position = None
        self.drops.append((cycle, reason))
        return Release(cycle, 0, False, "drop:" + reason)

    def decide(self, cycle, written, tod, epoch_ready, epoch):
        """written: A of the current position; epoch_ready: True when a usable
        epoch for the next position is in clk_core, with value epoch."""
        n = self.spacing

        # Set F in the cycle after the overhead release
        if self.set_floor:
            self.set_floor = False
            self.floor = max(0, written - self.lead)
        if self.held:
            self.held -= 1
            return Release(cycle, 0)

        # Release on the epoch, or on the stand-in when none has come
        due = None
        if epoch_ready:
            if tod >= self.threshold(epoch):
                due = "epoch"
        elif tod >= self.threshold(self.stand_in()):
            due = "stand_in"
            epoch = self.stand_in()

        if due:
            if self.r < n:
                return self.drop(cycle, "late")
            if written < n + 1:
                return self.drop(cycle, "underrun")
            lead = written - self.floor - n
            waited = cycle - self.reached_end
            self.position += 1
            self.previous_epoch = epoch
            self.r = 1
            self.held = HELD_CYCLES
            self.set_floor = True
            self.reached_end = None
            return Release(cycle, 1, True, due, lead, waited)

        count = max(0, min(2, written - self.floor - self.r, n - self.r))
        self.r += count
        if self.r == n and self.reached_end is None:
            self.reached_end = cycle
        return Release(cycle, count)
