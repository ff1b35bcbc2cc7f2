# Release over many overhead positions

import time

import pytest

from flexe_deskew_model import (BUFFER_BLOCKS, BUFFER_WORDS, MODE_A, MODE_B, RELEASE_DELAY_RESET, TOD_UNITS,
                                UNITS_PER_NS)
from group_sim import Timing, least_release_delay, make_streams, run_group
from pcs_source import AM_GAP, PhyStream

POSITIONS = 6

# Skews in ns of PHYs 0 to 3 on the unit and 4 to 7 on its sister
SKEWS = {
    ("a", "local"): [0, 500, 120, 260, 480, 60, 333, 410],
    ("a", "sister"): [0, 100, 200, 300, 350, 420, 500, 450],
    ("b", "local"): [0, 1100, 300, 700, 1000, 150, 500, 900],
    ("b", "sister"): [0, 250, 500, 700, 800, 950, 1100, 1000],
}
MODE = {"a": MODE_A, "b": MODE_B}

# Runs use the least RELEASE_DELAY for the 80 ns link, as the two-unit testbench sets it
DELAY = {mode.name: least_release_delay(mode) for mode in (MODE_A, MODE_B)}
AM_PHASES = [11, 148, 559, 1244, 2203, 3436, 847, 2620]

# Every PHY gets one gap a little more than one overhead period apart, at its own phase. The period is common
# to all PHYs, because a PHY with more gaps than the others would drift away from them without bound.
GAP_DRIFT = 2731

# Release window at the ports, in ticks after tod_count reaches E + RELEASE_DELAY - 2
WINDOW = {"mode_a": (3.5, 4.5), "mode_b": (6.5, 8.0)}
STAND_IN_LATE = 8

GAP_OVERFLOW = ("the specification's limit: at 500 ns of skew and the reset value of RELEASE_DELAY (48) in mode A, a "
                "gap just ahead of the globally latest PHY's overhead block acts as 12.8 ns more skew and the "
                "earliest PHY needs more than its 1,024 blocks")
STAND_IN_OVERFLOW = ("the specification's limit: in mode A at 500 ns of skew and RELEASE_DELAY 48 the earliest PHY "
                     "already holds about 1,010 blocks at an epoch release, and the stand-in's wait of 4 to 8 ticks "
                     "adds 20 to 40 blocks")
SILENT_OVERTAKES = ("the specification's rule: in mode B a gap stretches the epoch's step to 4,101 ticks, so without "
                    "its extra tick of RELEASE_DELAY the silent stand-in at 4,100 ticks fires before the epoch is "
                    "in clk_core")
LATE_EPOCH = ("the specification's rule: two ticks under the least RELEASE_DELAY for the 80 ns link, the epoch "
              "reaches clk_core after its decision, so the release falls back to the stand-in or never aligns")
STAND_IN_LEAD = ("the specification's limit: a stand-in release up to 8 ticks late (40 blocks in mode A) raises F "
                 "past the 40-block LEAD, so the egress has not reached the next overhead block when its epoch "
                 "is due and the alignment drops")


def gap_periods(mode):
    return [mode.spacing + AM_GAP + GAP_DRIFT] * 8


def report(name, result, seconds):
    spread, common = result.unit_spread_units()
    leads = result.leads()
    latencies = result.port_latencies()
    print(f"\n  {name}: largest level {result.largest_level()} blocks ({result.largest_words()} words), "
          f"least level {result.least_level()}, least lead {min(leads) if leads else '-'}, "
          f"drops {len(result.drops())}, stand-in releases {result.no_epoch_releases()}, "
          f"unit spread {'-' if spread is None else f'{spread / UNITS_PER_NS:.2f}'} ns over {common}, "
          f"port latency {min(latencies):.2f} to {max(latencies):.2f} ticks, {seconds:.1f} s")


def check_buffer(result):
    assert result.largest_level() <= BUFFER_BLOCKS
    assert result.largest_words() <= BUFFER_WORDS
    assert result.underruns() == 0 and result.least_level() >= 0
    assert all(unit.lockstep_errors == 0 for unit in result.units)


def check_window(result):
    low, high = WINDOW[result.mode.name]
    assert all(low <= latency <= high for latency in result.port_latencies())


def check_alignment(result, stand_ins=0):
    assert result.drops() == []
    assert result.no_epoch_releases() == stand_ins
    assert min(result.leads()) >= 0
    for unit in result.units:
        assert [r.position for r in unit.releases] == list(range(POSITIONS + 1))
    check_window(result)


def check(result):
    check_buffer(result)
    check_alignment(result)
    assert result.unit_spread_units()[0] <= TOD_UNITS


def run(mode_key, placement, ppm, gaps):
    mode = MODE[mode_key]
    start = time.time()
    streams = make_streams(mode, ppm, SKEWS[mode_key, placement], AM_PHASES, gap_periods(mode) if gaps else None)
    result = run_group(mode, streams, POSITIONS, delay=DELAY[mode.name])
    report(f"mode {mode_key}, latest on {placement}, {ppm:+d} ppm{', gaps' if gaps else ''}", result,
           time.time() - start)
    return result


@pytest.mark.parametrize("placement", ["local", "sister"])
@pytest.mark.parametrize("ppm", [100, -100])
@pytest.mark.parametrize("mode_key", ["a", "b"])
def test_full_skew_without_gaps(mode_key, ppm, placement):
    check(run(mode_key, placement, ppm, False))


@pytest.mark.parametrize("placement", ["local", "sister"])
@pytest.mark.parametrize("ppm", [100, -100])
@pytest.mark.parametrize("mode_key", ["a", "b"])
def test_full_skew_with_gaps(mode_key, ppm, placement):
    check(run(mode_key, placement, ppm, True))


def run_one_gap(mode, offset, latest_ns=None, delay=None, ppm=100, link_ns=80.0):
    # Put one gap on PHY 1, the latest of the group, near its fourth overhead block
    skews = SKEWS[mode.name[-1], "local"][:]
    if latest_ns is not None:
        skews[1] = latest_ns
    if delay is None:
        delay = DELAY[mode.name]
    seq = 64 + 3 * mode.spacing
    streams = [PhyStream(mode, ppm, skews[i], seq + offset if i == 1 else 0, mode.am_period if i == 1 else None,
                         seed=i + 1) for i in range(8)]
    start = time.time()
    result = run_group(mode, streams, POSITIONS, delay=delay, timing=Timing(link_ns=link_ns))
    report(f"{mode.name}, latest at {skews[1]} ns, {ppm:+d} ppm, link {link_ns:.0f} ns, RELEASE_DELAY {delay}, "
           f"one gap at {offset:+d} blocks from its overhead block", result, time.time() - start)
    return result


def test_least_release_delay():
    # Figures of the specification's table, and the link that the reset value covers
    assert [least_release_delay(MODE_A, Timing(link_ns=link)) for link in (20, 40, 60, 80, 100)] == [23, 29, 36, 42, 48]
    assert [least_release_delay(MODE_B, Timing(link_ns=link)) for link in (20, 40, 60, 80, 100)] == [26, 32, 38, 45, 51]
    assert least_release_delay(MODE_A, Timing(link_ns=101.1)) == RELEASE_DELAY_RESET
    assert least_release_delay(MODE_A, Timing(link_ns=101.2)) == RELEASE_DELAY_RESET + 1
    assert least_release_delay(MODE_B, Timing(link_ns=92.3)) == RELEASE_DELAY_RESET
    assert least_release_delay(MODE_B, Timing(link_ns=92.4)) == RELEASE_DELAY_RESET + 1


def test_gap_ahead_of_latest_overhead_at_least_delay():
    check(run_one_gap(MODE_A, -25))


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=GAP_OVERFLOW)
def test_gap_ahead_of_latest_overhead_at_reset_delay():
    check_buffer(run_one_gap(MODE_A, -25, delay=RELEASE_DELAY_RESET))


def test_gap_ahead_of_latest_overhead_at_reset_delay_within_buffer():
    check(run_one_gap(MODE_A, -25, 480, delay=RELEASE_DELAY_RESET))


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=LATE_EPOCH)
def test_release_delay_under_least_misses_epoch():
    check_alignment(run_one_gap(MODE_A, -25, delay=DELAY[MODE_A.name] - 2))


def test_gap_ahead_of_latest_overhead_mode_b():
    check(run_one_gap(MODE_B, -25))


# The gap stretches the epoch's step to 4,101 ticks here, and at the 40 ns link the least delay leaves the epoch
# less than a tick ahead of its decision
def test_gap_stretched_epoch_mode_b_at_least_delay():
    link = 40.0
    check(run_one_gap(MODE_B, -25, 1060, least_release_delay(MODE_B, Timing(link_ns=link)), -100, link))


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=SILENT_OVERTAKES)
def test_gap_stretched_epoch_mode_b_without_the_stretch_tick():
    link = 40.0
    check_alignment(run_one_gap(MODE_B, -25, 1060, least_release_delay(MODE_B, Timing(link_ns=link)) - 1, -100, link))


def test_gap_after_latest_overhead_mode_a():
    check(run_one_gap(MODE_A, 40))


def test_gap_after_latest_overhead_mode_b():
    check(run_one_gap(MODE_B, 40))


STAND_IN_POSITION = 3


def run_stand_in(mode_key, gaps, latest_ns=None, failed=(), lost=(), delay=None):
    mode = MODE[mode_key]
    skews = SKEWS[mode_key, "local"][:]
    if latest_ns is not None:
        skews[1] = latest_ns
    if delay is None:
        delay = DELAY[mode.name]
    start = time.time()
    streams = make_streams(mode, 100, skews, AM_PHASES, gap_periods(mode) if gaps else None)
    result = run_group(mode, streams, POSITIONS, delay=delay, failed=failed, lost=lost)
    what = f"PHY {failed[0][0]} without a timestamp" if failed else f"unit {lost[0][0]} without the sister's word"
    report(f"mode {mode_key}, latest at {skews[1]} ns, RELEASE_DELAY {delay}, {'gaps' if gaps else 'no gaps'}, "
           f"{what} at position {STAND_IN_POSITION}", result, time.time() - start)
    if all(STAND_IN_POSITION in result.released(u) for u in (0, 1)):
        print(f"  at that position: thresholds {result.threshold_spread(STAND_IN_POSITION)} ticks apart, "
              f"egress {result.spread_at(STAND_IN_POSITION) / TOD_UNITS:.2f} ticks apart")
    return result


STAND_IN_CASES = [
    pytest.param("a", False, None, marks=pytest.mark.xfail(strict=True, raises=AssertionError, reason=STAND_IN_LEAD)),
    ("a", True, None),
    ("b", False, None),
    ("b", True, None),
]


@pytest.mark.parametrize("mode_key, gaps, latest_ns", STAND_IN_CASES)
def test_stand_in_in_both_units(mode_key, gaps, latest_ns):
    # A failed CRC on one PHY sends 2'b11, so neither unit gets an epoch
    result = run_stand_in(mode_key, gaps, latest_ns, failed=[(1, STAND_IN_POSITION)])
    check_buffer(result)
    check_alignment(result, stand_ins=2)
    assert result.threshold_spread(STAND_IN_POSITION) == 0
    assert result.unit_spread_units()[0] <= TOD_UNITS


@pytest.mark.parametrize("mode_key, gaps, latest_ns", STAND_IN_CASES)
def test_stand_in_in_one_unit(mode_key, gaps, latest_ns):
    # Unit 1 loses the sister's words of one position, unit 0 pairs them as usual
    result = run_stand_in(mode_key, gaps, latest_ns, lost=[(1, STAND_IN_POSITION)])
    check_buffer(result)
    check_alignment(result, stand_ins=1)
    assert result.threshold_spread(STAND_IN_POSITION) <= STAND_IN_LATE
    assert result.spread_at(STAND_IN_POSITION) <= (STAND_IN_LATE + 1) * TOD_UNITS
    assert max(result.spread_at(m) for m in range(POSITIONS + 1) if m != STAND_IN_POSITION) <= TOD_UNITS


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=STAND_IN_OVERFLOW)
def test_stand_in_at_reset_delay_fills_buffer():
    check_buffer(run_stand_in("a", True, failed=[(1, STAND_IN_POSITION)], delay=RELEASE_DELAY_RESET))
