# Overhead lock and peer words

from flexe_deskew_model import (FAIL, MODE_A, MODE_B, OTHER, PASS, OverheadLock, PeerExchange, PeerReceiver,
                                peer_words)

N = 20461


def feed(lock, items):
    events = []
    for seq, kind in items:
        events += lock.observe(seq, kind)
    return {e.seq: e for e in events}


def test_first_passing_block_locks():
    lock = OverheadLock(N)
    events = feed(lock, [(10, PASS)])
    assert lock.locked and events[10].lock_change == "locked"
    assert events[10].anchor and events[10].timestamp
    events = feed(lock, [(10 + N, PASS)])
    assert lock.locked and events[10 + N].anchor and events[10 + N].timestamp


def test_failing_crc_does_not_lock():
    lock = OverheadLock(N)
    events = feed(lock, [(10, FAIL), (10 + N, FAIL)])
    assert not lock.locked and lock.crc_errors == 2
    assert not events[10].anchor and not events[10 + N].anchor


def test_one_crc_failure_keeps_lock():
    lock = OverheadLock(N)
    feed(lock, [(0, PASS)])
    events = feed(lock, [(N, FAIL), (2 * N, PASS)])
    assert lock.locked
    assert events[N].anchor and not events[N].timestamp and events[N].crc_error
    assert events[2 * N].timestamp
    assert lock.crc_errors == 1


def test_two_misses_in_a_row_lose_lock():
    lock = OverheadLock(N)
    feed(lock, [(0, PASS)])
    events = feed(lock, [(N, FAIL), (2 * N, OTHER)])
    assert not lock.locked
    assert events[N].anchor
    assert not events[2 * N].anchor and events[2 * N].lock_change == "lost"


def test_skipped_expected_position_counts_as_miss():
    lock = OverheadLock(N)
    feed(lock, [(0, PASS)])
    events = feed(lock, [(2 * N + 5, OTHER)])
    assert not lock.locked
    assert events[N].anchor and events[2 * N].lock_change == "lost"


def test_overhead_elsewhere_restarts_lock():
    lock = OverheadLock(N)
    feed(lock, [(0, PASS), (N, PASS)])
    events = feed(lock, [(N + 100, PASS)])
    assert lock.locked and events[N + 100].lock_change == "restarted"
    assert events[N + 100].anchor and events[N + 100].timestamp
    events = feed(lock, [(2 * N + 100, PASS)])
    assert lock.locked and events[2 * N + 100].anchor and events[2 * N + 100].lock_change == ""
    assert 2 * N not in events


def test_failing_crc_elsewhere_is_counted_only():
    lock = OverheadLock(N)
    feed(lock, [(0, PASS), (N, PASS), (N + 7, FAIL)])
    assert lock.locked and lock.crc_errors == 1


def test_peer_words_round_trip():
    receiver = PeerReceiver()
    value = 0x1234_5678_9ABC
    out = []
    for word in peer_words(value):
        out += receiver.receive(word)
    assert out == [("timestamp", value, MODE_A)]
    assert receiver.receive(peer_words(None)[0]) == [("none", None, MODE_A)]
    assert receiver.receive(peer_words(value)[1]) == []
    assert receiver.receive(peer_words(value)[0]) == []
    assert receiver.receive(peer_words(None)[0]) == [("none", None, MODE_A)]
    assert receiver.errors == 2


def test_peer_word_mode_bit():
    value = 0x0A5A_0F0F_1234

    # Set bit 29 in every word of mode B, and nothing else above bit 23
    high, low = peer_words(value, MODE_B)
    assert high == 0x6000_0000 | 0x0A5A0F and low == 0xA000_0000 | 0x0F1234
    assert peer_words(None, MODE_B) == [0xE000_0000]
    assert [w >> 24 for w in peer_words(value, MODE_A)] == [0x40, 0x80]

    # Take the mode of a pair from its 2'b01 word alone
    receiver = PeerReceiver()
    assert receiver.receive(high) == []
    assert receiver.receive(low & ~(1 << 29)) == [("timestamp", value, MODE_B)]
    assert receiver.receive(peer_words(None, MODE_B)[0]) == [("none", None, MODE_B)]

    # Drop and count a word with any of bits 28:24 set
    for bit in range(24, 29):
        assert receiver.receive(high | (1 << bit)) == []
    assert receiver.errors == 5

    # Report a lone 2'b01 word as no timestamp, in its own mode
    assert receiver.receive(high) == []
    assert [receiver.idle() for _ in range(4)] == [[], [], [], [("none", None, MODE_B)]]
    assert receiver.receive(peer_words(value, MODE_A)[0]) == []
    assert receiver.receive(0) == [("none", None, MODE_A)]
    assert receiver.errors == 8
    print("peer receiver errors:", receiver.errors)

    # Leave sister words of the other mode unpaired and uncounted, then pair at once after a change
    exchange = PeerExchange(MODE_B)
    assert exchange.local_latest(100, 5000, 1, MODE_B) == []
    assert exchange.sister_word(110, 5006, MODE_A) == []
    assert exchange.sister_word(111, None, MODE_A) == []
    assert exchange.sister_word(120, 5003, MODE_B) == [(1, 5003, 120)]
    assert exchange.local_latest(200, 5100, 2, MODE_B) == []
    assert exchange.set_mode(201, MODE_A) == []
    assert exchange.sister_word(202, 4000, MODE_A) == []
    assert exchange.local_latest(203, 4001, 3, MODE_A) == [(3, 4001, 203)]

    # Drop the own word of the old mode after a change
    assert exchange.local_latest(300, 6000, 0, MODE_B) == []
    assert exchange.local is None


def test_pairing_rules():
    exchange = PeerExchange()
    assert exchange.local_latest(100, 5000, 1) == []
    assert exchange.sister_word(130, 5020) == [(1, 5020, 130)]
    assert exchange.sister_word(4200, 9100) == []
    assert exchange.local_latest(4210, 9090, 2) == [(2, 9100, 4210)]
    assert exchange.local_latest(8300, 13200, 3) == []
    assert exchange.sister_word(8310, 13200 + 2048) == []
    assert exchange.expire(8300 + 1024) == [(3, None, 8300 + 1024)]
    assert exchange.local_latest(12400, 17300, 0) == []
    assert exchange.sister_word(12401, None) == [(0, None, 12401)]
