# Two-unit release simulation

import math
from dataclasses import dataclass, field

from flexe_deskew_model import (BUFFER_BLOCKS, BUFFER_WORDS, DECISION_EDGES, LEAD_RESET, PASS,
                                RELEASE_DELAY_RESET, STAND_IN_TICKS, TOD_UNITS, UNITS_PER_NS, OverheadLock,
                                PeerExchange, PeerReceiver, ReleaseController, peer_words)
from pcs_source import AM_GAP, PhyStream


@dataclass(frozen=True)
class Timing:
    """Latencies that the specification leaves to the implementation.

    Each one is taken at its worst case where the specification names it.
    """
    write_lag: int = 5

    # The two-flop synchronizer and two decode stages alone give 11 to 12 core cycles from the clk_tod edge to
    # the egress, below the port window in both modes. Six edges to the decision plus the eight of the decision
    # pipeline give 14 to 15 cycles, which sits inside the window in both modes with a cycle to spare each side.
    tod_lag: int = 6
    timestamp_stage: int = 2

    # Exchange stages of the RTL, each at its worst phase. The request leaves one core cycle after the close, the
    # low peer word three ticks after the first clk_tod edge that sees it, and the receiver captures it one tick
    # after the link, writes the FIFO, synchronizes and registers the word in four more ticks.
    request_cycles: int = 1
    ptx_ticks: int = 3
    link_ns: float = 80.0
    receive_ticks: int = 5
    compare_ticks: int = 1

    # Three core edges from the first one after the result request to armed, and one more because the compare
    # must see the target a cycle ahead.
    to_core_cycles: int = 4

    # The timestamp is a cycle older than the close, and two units' core copies can be a cycle apart, which the
    # one lumped tod_lag hides. On silicon each of the three crossings inside a chip may add its 0.9 ns
    # max-delay bound, and clk_tod skew between the chips and clock insertion add up to 1 ns more.
    allowance_cycles: int = 2
    allowance_ns: float = 3.7


def least_release_delay(mode, timing=Timing()):
    """Least RELEASE_DELAY in ticks at which every epoch is in clk_core before its decision."""
    tick = TOD_UNITS / UNITS_PER_NS
    core = mode.core_units / UNITS_PER_NS

    # Sum the exchange from the start of the timestamp's tick to the cycle before the decision
    exchange_ns = (tick
                   + timing.request_cycles * core
                   + (1 + timing.ptx_ticks) * tick
                   + timing.link_ns
                   + (timing.receive_ticks + timing.compare_ticks) * tick
                   + (1 + timing.to_core_cycles + timing.allowance_cycles) * core
                   + timing.allowance_ns)

    # Take a tick more where a marker gap can stretch the epoch's step past the silent stand-in. In mode B the
    # step reaches 4,092.4 ticks at -100 ppm plus 8 ticks of gap, so the stand-in at 4,100 ticks can come a tick
    # ahead of such an epoch.
    period_ticks = mode.spacing * mode.slot_units * (1 + 100e-6) / TOD_UNITS
    stretch = max(0, math.ceil(period_ticks + AM_GAP * mode.slot_units / TOD_UNITS) - STAND_IN_TICKS)

    # Add the two ticks by which the decision leads E + RELEASE_DELAY
    return math.ceil(exchange_ns / tick - 1e-9) + stretch + 2


@dataclass
class Epoch:
    position: int
    value: object
    cycle: int
    usable: bool


@dataclass
class PositionRecord:
    position: int
    cycle: int
    kind: str
    lead: int
    waited: int
    egress_units: int
    threshold: object = None


@dataclass
class LaneStats:
    largest_level: int = 0
    largest_words: int = 0
    least_level: int = 1 << 30
    underruns: int = 0


@dataclass
class UnitResult:
    releases: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    lanes: list = field(default_factory=list)
    epochs: dict = field(default_factory=dict)
    lockstep_errors: int = 0
    peer_errors: int = 0


class Lane:
    def __init__(self, stream, count, core_units, core_phase, timing, failed_positions=()):
        self.stream = stream
        self.arrivals = stream.arrival_cycles(count, core_units, core_phase)
        self.word_visible = []
        for w in range(count // 4):
            edge = self.arrivals[4 * w + 3] + timing.write_lag
            edge += edge & 1
            self.word_visible.append(edge + 1)
        self.anchor = {}
        self.timestamp_cycle = {}
        lock = OverheadLock(stream.mode.spacing)
        position = 0
        while stream.overhead_seq(position) < count:
            seq = stream.overhead_seq(position)
            for event in lock.observe(seq, PASS):
                if event.anchor:
                    self.anchor[position] = event.seq
                if event.timestamp and position not in failed_positions:
                    self.timestamp_cycle[position] = self.arrivals[event.seq] + timing.timestamp_stage
            position += 1


class Unit:
    def __init__(self, streams, count, core_phase_ns, timing, failed=()):
        self.mode = streams[0].mode
        self.core_units = self.mode.core_units
        self.core_phase = round(core_phase_ns * UNITS_PER_NS)
        self.timing = timing
        self.lanes = [Lane(s, count, self.core_units, self.core_phase, timing,
                           {m for phy, m in failed if phy == i}) for i, s in enumerate(streams)]

    def edge_units(self, cycle):
        return cycle * self.core_units + self.core_phase

    def tod(self, cycle):
        return (self.edge_units(cycle - self.timing.tod_lag)) // TOD_UNITS

    def cycle_at(self, units):
        return math.ceil((units - self.core_phase) / self.core_units)

    def cycle_after(self, units):
        return (units - self.core_phase) // self.core_units + 1

    def positions(self):
        common = set(self.lanes[0].anchor)
        for lane in self.lanes[1:]:
            common &= set(lane.anchor)
        return sorted(common)

    def local_latest(self, position):
        """Local latest timestamp (None without a full set) and its transmit tick."""
        cycles = [lane.timestamp_cycle.get(position) for lane in self.lanes]
        anchors = [lane.arrivals[lane.anchor[position]] + self.timing.timestamp_stage for lane in self.lanes]
        last = self.edge_units(max(anchors))
        request = last + self.timing.request_cycles * self.core_units
        tick = request // TOD_UNITS + 1 + self.timing.ptx_ticks
        if None in cycles:
            return None, tick
        return max(self.tod(c) for c in cycles), tick


def exchange(units, timing, delay, lost=()):
    """Epoch of every position as each unit's clk_core sees it.

    lost holds (unit, position) pairs whose sister words that unit never receives.
    """
    sent = []
    for unit in units:
        sent.append({m: unit.local_latest(m) for m in unit.positions()})

    results = []
    for u, unit in enumerate(units):
        other = sent[1 - u]
        events = []
        for m, (value, tick) in sent[u].items():
            events.append((tick, 1, m, value))
        for m, (value, tick) in other.items():
            if (u, m) in lost:
                continue
            words = peer_words(value, units[1 - u].mode)
            arrival = (tick + timing.receive_ticks) * TOD_UNITS + round(timing.link_ns * UNITS_PER_NS)
            arrival_tick = -(-arrival // TOD_UNITS)
            for i, word in enumerate(words):
                events.append((arrival_tick - len(words) + 1 + i, 0, m, word))
        events.sort(key=lambda e: (e[0], e[1]))

        pairing = PeerExchange(unit.mode)
        receiver = PeerReceiver()
        epochs = {}
        for tick, is_local, m, payload in events:
            if is_local:
                outcomes = pairing.local_latest(tick, payload, m, unit.mode)
            else:
                outcomes = []
                for kind, value, mode in receiver.receive(payload):
                    outcomes += pairing.sister_word(tick, value, mode)
            for tag, value, done_tick in outcomes:
                ready = (done_tick + timing.compare_ticks) * TOD_UNITS + round(timing.allowance_ns * UNITS_PER_NS)
                cycle = unit.cycle_after(ready) + timing.to_core_cycles + timing.allowance_cycles
                usable = value is not None and unit.tod(cycle - 1) < value + delay - 2
                epochs[tag] = Epoch(tag, value, cycle, usable)
        results.append((epochs, receiver.errors))
    return results


def run_unit(unit, epochs, lead, delay, end_cycle):
    result = UnitResult(epochs=epochs)
    lanes = unit.lanes
    n = unit.mode.spacing
    controller = ReleaseController(n, lead, delay)
    visible = [lane.word_visible for lane in lanes]
    pointers = [0] * len(lanes)
    stats = [LaneStats() for _ in lanes]
    positions = unit.positions()
    search = 0
    previous_tod = unit.tod(-1)

    for t in range(end_cycle):
        # Count words written on every lane
        written = []
        for i, words in enumerate(visible):
            p = pointers[i]
            while p < len(words) and words[p] <= t:
                p += 1
            pointers[i] = p
            written.append(4 * p)
        tod = unit.tod(t)

        # Find the first alignment
        if not controller.aligned:
            while search < len(positions):
                m = positions[search]
                epoch = epochs.get(m)
                if epoch is None or epoch.cycle > t:
                    break
                threshold = None if epoch.value is None else epoch.value + delay - 2
                if not epoch.usable or tod < threshold:
                    if not epoch.usable:
                        search += 1
                        continue
                    break
                search += 1
                if previous_tod >= threshold:
                    continue
                least = min(w - lane.anchor[m] for w, lane in zip(written, lanes))
                if least < 1:
                    result.drops.append((t, "underrun", m))
                    continue
                controller.align(t, m, epoch.value)
                result.releases.append(PositionRecord(m, t, "first", 0, 0, unit.edge_units(t + DECISION_EDGES),
                                                      threshold))
                break
            previous_tod = tod
            continue

        # Decide this cycle's release
        m = controller.position
        least = min(w - lane.anchor[m] for w, lane in zip(written, lanes))
        epoch = epochs.get(m + 1)
        ready = epoch is not None and epoch.cycle <= t and epoch.usable
        decision = controller.decide(t, least, tod, ready, epoch.value if ready else 0)
        if decision.kind.startswith("drop"):
            result.drops.append((t, decision.kind[5:], m + 1))
            search = positions.index(m + 2) if (m + 2) in positions else len(positions)
        elif decision.overhead:
            if not all(lane.stream.is_overhead(lane.anchor[m + 1]) for lane in lanes):
                result.lockstep_errors += 1
            threshold = controller.threshold(controller.previous_epoch)
            result.releases.append(PositionRecord(m + 1, t, decision.kind, decision.lead, decision.waited,
                                                  unit.edge_units(t + DECISION_EDGES), threshold))

        # Track fill levels
        if controller.aligned:
            m = controller.position
            for i, lane in enumerate(lanes):
                front = lane.anchor[m] + controller.r
                level = written[i] - front
                words = written[i] // 4 - front // 4
                s = stats[i]
                if level > s.largest_level:
                    s.largest_level = level
                if words > s.largest_words:
                    s.largest_words = words
                if level < s.least_level:
                    s.least_level = level
                if level < 0:
                    s.underruns += 1
        previous_tod = tod

    result.lanes = stats
    return result


@dataclass
class GroupResult:
    mode: object
    units: list
    skew_ns: float

    def largest_level(self):
        return max(s.largest_level for u in self.units for s in u.lanes)

    def largest_words(self):
        return max(s.largest_words for u in self.units for s in u.lanes)

    def least_level(self):
        return min(s.least_level for u in self.units for s in u.lanes)

    def underruns(self):
        return sum(s.underruns for u in self.units for s in u.lanes)

    def drops(self):
        return [d for u in self.units for d in u.drops]

    def leads(self):
        return [r.lead for u in self.units for r in u.releases if r.kind == "epoch"]

    def released(self, u):
        return {r.position: r for r in self.units[u].releases}

    def unit_spread_units(self):
        """Largest difference between the units' egress times of one position."""
        first = self.released(0)
        second = self.released(1)
        common = [m for m in first if m in second]
        if not common:
            return None, 0
        return max(abs(first[m].egress_units - second[m].egress_units) for m in common), len(common)

    def no_epoch_releases(self):
        return sum(1 for u in self.units for r in u.releases if r.kind == "stand_in")

    def spread_at(self, position):
        return abs(self.released(0)[position].egress_units - self.released(1)[position].egress_units)

    def threshold_spread(self, position):
        return abs(self.released(0)[position].threshold - self.released(1)[position].threshold)

    def port_latencies(self):
        """Ticks from the clk_tod edge at which tod_count equals the threshold to the egress edge."""
        return [(r.egress_units - r.threshold * TOD_UNITS) / TOD_UNITS
                for u in self.units for r in u.releases]


def make_streams(mode, ppm, skews_ns, am_phases, am_periods, seed=1):
    if am_periods is None or isinstance(am_periods, int):
        am_periods = [am_periods] * len(skews_ns)
    return [PhyStream(mode, ppm=ppm, skew_ns=skew, am_phase=phase, am_period=period, seed=seed + i)
            for i, (skew, phase, period) in enumerate(zip(skews_ns, am_phases, am_periods))]


def run_group(mode, streams, positions, lead=LEAD_RESET, delay=RELEASE_DELAY_RESET, timing=Timing(),
              core_phases_ns=(0.0, 0.37), failed=(), lost=()):
    """failed holds (PHY, position) pairs whose overhead CRC fails, with PHYs 4 to 7 on the sister."""
    count = streams[0].first_overhead + (positions + 1) * mode.spacing + 64
    count -= count % 4
    units = [Unit(streams[:4], count, core_phases_ns[0], timing, [(p, m) for p, m in failed if p < 4]),
             Unit(streams[4:], count, core_phases_ns[1], timing, [(p - 4, m) for p, m in failed if p >= 4])]
    end_cycle = min(min(lane.word_visible[-1] for lane in unit.lanes) for unit in units)
    results = []
    for unit, (epochs, peer_errors) in zip(units, exchange(units, timing, delay, lost)):
        result = run_unit(unit, epochs, lead, delay, end_cycle)
        result.peer_errors = peer_errors
        results.append(result)
    skews = [s.skew_units / UNITS_PER_NS for s in streams]
    return GroupResult(mode, results, max(skews) - min(skews))


__all__ = ["Timing", "least_release_delay", "run_group", "make_streams", "GroupResult", "BUFFER_BLOCKS", "BUFFER_WORDS"]
