# Release controller rules

from flexe_deskew_model import (FIRST_HELD_CYCLES, HELD_CYCLES, LEAD_RESET, MODE_A, STAND_IN_TICKS,
                                ReleaseController)
from group_sim import make_streams, run_group

N = 100
DELAY = 48
EPOCH = 1000


def aligned_controller(lead=LEAD_RESET):
    controller = ReleaseController(N, lead, DELAY)
    controller.align(0, 0, EPOCH)
    return controller


def run_cycles(controller, first, last, written, tod, ready=False, epoch=0):
    return [controller.decide(t, written(t), tod(t), ready, epoch) for t in range(first, last)]


def test_lead_register_is_six_bits():
    assert LEAD_RESET == 40
    assert ReleaseController(N, 63).lead == 63
    assert ReleaseController(N, 64).lead == 0
    assert ReleaseController(N, 40).lead == 40


def test_held_cycles_and_floor():
    controller = aligned_controller()
    decisions = run_cycles(controller, 1, 12, lambda t: 50 + 2 * t, lambda t: 0)
    counts = [d.count for d in decisions]
    print("counts after the first alignment:", counts)
    assert counts[:FIRST_HELD_CYCLES] == [0] * FIRST_HELD_CYCLES
    assert counts[FIRST_HELD_CYCLES] > 0
    assert controller.floor == 52 - LEAD_RESET


def release_next(controller, ready, epoch):
    # Run the position to its end, then step the time of day until the release fires
    written = lambda t: 2 * t + 40
    run_cycles(controller, 1, N, written, lambda t: 0)
    assert controller.r == N
    tod = EPOCH
    for t in range(N, N + 100000):
        tod += 1
        decision = controller.decide(t, written(t), tod, ready, epoch)
        if decision.overhead or decision.kind.startswith("drop"):
            return decision, tod, t
    raise AssertionError("no release")


def test_release_on_epoch():
    controller = aligned_controller()
    epoch = EPOCH + 4092
    decision, tod, _ = release_next(controller, True, epoch)
    assert decision.kind == "epoch" and tod == epoch + DELAY - 2
    assert controller.previous_epoch == epoch


def test_release_on_stand_in():
    controller = aligned_controller()
    decision, tod, t = release_next(controller, False, 0)
    assert decision.kind == "stand_in" and tod == EPOCH + STAND_IN_TICKS + DELAY - 2
    assert controller.previous_epoch == EPOCH + STAND_IN_TICKS

    # Hold three cycles after the release
    counts = [controller.decide(t + 1 + i, 100 + 2 * i, tod, False, 0).count for i in range(HELD_CYCLES + 1)]
    assert counts[:HELD_CYCLES] == [0] * HELD_CYCLES and counts[HELD_CYCLES] > 0


def test_epoch_in_core_waits_past_the_stand_in():
    controller = aligned_controller()
    epoch = EPOCH + STAND_IN_TICKS + 3
    decision, tod, _ = release_next(controller, True, epoch)
    assert decision.kind == "epoch" and tod == epoch + DELAY - 2


def test_late_release_drops():
    controller = aligned_controller()
    run_cycles(controller, 1, 20, lambda t: 2 * t + 40, lambda t: 0)
    assert controller.r < N
    decision = controller.decide(20, 80, EPOCH + 4092 + DELAY, True, EPOCH + 4092)
    assert decision.kind == "drop:late" and not controller.aligned


def test_unit_without_sister_stays_unaligned():
    streams = make_streams(MODE_A, 50, [0, 100, 200, 300, 50, 150, 250, 350], [0] * 8, None)
    result = run_group(MODE_A, streams, 3, lost=[(1, m) for m in range(8)])
    print("releases in unit 0 and 1:", len(result.units[0].releases), len(result.units[1].releases))
    assert result.units[1].releases == []
    assert [r.kind for r in result.units[0].releases] == ["first", "epoch", "epoch", "epoch"]
