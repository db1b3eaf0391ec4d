"""Checks of the reference model against the specification's formulas and frame sequence."""

import filecmp
import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import tpe_model as tm  # noqa: E402

WIDTHS = range(16, 21)


# arctangent lane

@pytest.mark.parametrize("amplitude, bound", [(800, 10), (2000, 6), (5000, 2), (20000, 2), (32000, 2)])
def test_cordic_phase_and_amplitude(amplitude, bound):
    """Phase error in LSB of 2^-16 turn. Two guard bits leave small vectors with several LSB of truncation."""
    worst = 0
    for step in range(0, 4096):
        angle = 2 * math.pi * (step + 0.37) / 4096
        sine = round(amplitude * math.sin(angle))
        cosine = round(amplitude * math.cos(angle))
        phi, amp = tm.cordic(sine, cosine)
        exact = (math.atan2(sine, cosine) / (2 * math.pi)) % 1.0 * 65536
        worst = max(worst, abs((phi - exact + 32768) % 65536 - 32768))
        assert abs(amp - 1.64676 * 4 / 16 * math.hypot(sine, cosine)) < 1.5
    assert worst < bound, f"phase error {worst:.2f} LSB"


def test_cordic_corners_stay_in_word():
    for sine in (-32768, 32767, 0):
        for cosine in (-32768, 32767, 0):
            phi, amp = tm.cordic(sine, cosine)
            assert 0 <= phi < 65536 and 0 <= amp < (1 << 15)


def test_linearity_interpolation():
    bins = [16 * i for i in range(16)]
    bins[15] = -100
    # halfway between bins 2 and 3 the correction is their mean
    assert tm.correct_phase(2 * 4096 + 2048, bins) == 2 * 4096 + 2048 + 40
    # bin 15 interpolates towards bin 0 and wraps the phase
    phi = 15 * 4096 + 3072
    assert tm.correct_phase(phi, bins) == (phi - 100 + ((0 + 100) * 3072 >> 12)) % 65536
    assert tm.correct_phase(65535, [-10] * 16) == 65525
    assert tm.correct_phase(5, [-10] * 16) == 65531


def test_unwrap_picks_nearest_pitch():
    x_pred = (7 << 16) | 0xF000
    assert tm.unwrap(0x0100, x_pred) == (8 << 16) | 0x0100
    assert tm.unwrap(0xE000, x_pred) == (7 << 16) | 0xE000
    assert tm.unwrap(0x7000, 0x0000_8000 + 0x10) == 0x7000
    assert tm.unwrap(0xFFFF, 0x10) == 0xFFFF_FFFF


# noise unit

def test_noise_variance():
    bins = [(100 * (b + 1), 10 * b - 30) for b in range(8)]
    # o = -1.25 pitch: u = 0.75 pitch, bin 1, g = half of the bin
    o = -(5 << 14)
    assert tm.noise_bin(o) == (1, 128)
    assert tm.noise_variance(o, bins, 18) == (200 << 2) + ((-20 * 128) >> 6)
    assert tm.noise_variance(o, bins, 16) == 200 + ((-20 * 128) >> 8)
    assert tm.noise_variance(0, [(0, -5)] * 8, 20) == 1
    assert tm.noise_variance(0, [(65535, 0)] * 8, 16) == 65535
    assert tm.noise_variance(12800, [(65535, 100)] * 8, 16) == 65535
    assert tm.noise_variance(12800, [(65000, 100)] * 8, 16) == 65000 + 39


@pytest.mark.parametrize("width", WIDTHS)
def test_noise_variance_clamps_at_every_width(width):
    """The maps of sensors 139 and 141 in the clamps run. At a bin's lower edge (g = 0) the sum is the variance
    alone, which reaches 2^C - 1 only at a width of 16, and is zero for the low map."""
    for o in (1 << 7, 12800, -(3 << 15) + 5000):
        assert tm.noise_variance(o, [(0xFFFF, 2000)] * 8, width) == (1 << width) - 1
        assert tm.noise_variance(o, [(0, -2000)] * 8, width) == 1
    assert tm.noise_variance(0, [(0xFFFF, 2000)] * 8, width) == 0xFFFF << (width - 16)
    assert tm.noise_variance(0, [(0, -2000)] * 8, width) == 1


# Kalman lane

@pytest.mark.parametrize("width", WIDTHS)
def test_reciprocal_within_one_unit_for_every_s(width):
    worst = 0
    for s in range(1, 1 << (width + 1)):
        shift, r1 = tm.reciprocal(s, width)
        m = s << shift
        assert 1 << width <= m < 1 << (width + 1)
        worst = max(worst, abs(r1 * m - (1 << (2 * width + 2))))
    # r1 is 2^(C+2) / m to within 2^(C+2) / m * 2^-C
    assert worst < 1 << (width + 2), f"worst error {worst / (1 << (width + 2)):.3f} units"


@pytest.mark.parametrize("width", WIDTHS)
def test_gain_k1_error(width):
    """K1 against 2^C P11 / S at the largest P11 that each S allows, and at two more for every sixteenth S.

    K1 lies within 2 LSB: under one from the reciprocal, and under one from the truncation of the gain
    multiply. At a width of 20 every third S is taken."""
    worst = 0.0
    for s in range(1, 1 << (width + 1), 3 if width == 20 else 1):
        high = min(s - 1, (1 << width) - 1)
        low = max(0, s - ((1 << width) - 1))
        for p11 in (high, (high + low) // 2, low) if s % 16 == 0 else (high,):
            k1, _ = tm.gains(p11, 0, s - p11, width)
            worst = max(worst, abs(k1 - (p11 << width) / s))
    assert worst < 2, f"K1 error {worst:.3f} LSB"


def test_gain_k2_sign_and_clamp():
    k1, k2 = tm.gains(1000, -500, 1000, 18)
    assert k1 == pytest.approx((1 << 17), abs=2)
    assert k2 == pytest.approx(-(1 << 16), abs=2)
    _, k2 = tm.gains(1, (1 << 17) - 1, 1, 18)
    assert k2 == (1 << 19) - 1


def limits(width=18, **values):
    registers = dict(tm.REGISTER_RESET)
    names = {"q11": tm.Q11, "q12": tm.Q12, "q22": tm.Q22, "p11_ceiling": tm.P11_CEILING,
             "p22_ceiling": tm.P22_CEILING, "p12_limit": tm.P12_LIMIT, "valid_ceiling": tm.VALID_CEILING}
    for name, value in values.items():
        registers[names[name]] = value & tm.ALL_ONES
    return tm.Limits.from_registers(registers, width)


def test_limits_convert_host_units():
    lim = limits(18, q11=7, q12=-8, q22=0xFFFFF)
    assert (lim.q11, lim.q12, lim.q22) == (1, -2, (1 << 18) - 1)
    assert lim.p12_bound == (1 << 17) - 1
    assert limits(16, p12_limit=100).p12_bound == 6


@pytest.mark.parametrize("width", WIDTHS)
def test_p12_limit_with_bit_19_set(width):
    """Any limit with bit 19 set is at least 2^(C-1) after conversion, so the signed field's bound decides."""
    for value in (0x80000, 0x8ABCD, 0xFFFFE):
        assert limits(width, p12_limit=value).p12_bound == (1 << (width - 1)) - 1
    assert limits(width, p12_limit=0x7FFFF).p12_bound == (1 << (width - 1)) - 1
    assert limits(width, p12_limit=0x40000).p12_bound == 1 << (width - 2)


def test_predict_moves_and_saturates():
    lim = limits(18, q11=400, q12=-40, q22=80, p11_ceiling=4000, p22_ceiling=2000, p12_limit=1200,
                 valid_ceiling=3600)
    assert (lim.q11, lim.q12, lim.q22, lim.p11_ceiling, lim.p22_ceiling, lim.p12_limit) == (100, -10, 20, 1000, 500, 300)
    state = tm.MoverState(x=10, v=-20, lost=False, p11=200, p12=100, p22=180)
    new = tm.predict(state, lim)
    assert (new.x, new.v) == ((10 - 20) & tm.MASK32, -20)
    assert (new.p11, new.p12, new.p22, new.lost) == (200 + 200 + 180 + 100, 100 + 180 - 10, 180 + 20, False)

    # every ceiling reached, and P11 above the valid ceiling marks the mover lost
    state = tm.MoverState(x=10, v=-20, lost=False, p11=900, p12=100, p22=480)
    new = tm.predict(state, lim)
    assert (new.p11, new.p12, new.p22, new.lost) == (1000, 300, 500, True)

    # negative P12 clamps at minus the limit, and P11 at zero
    state = tm.MoverState(x=0, v=0, lost=False, p11=800, p12=-300, p22=0)
    assert (tm.predict(state, lim).p11, tm.predict(state, lim).p12) == (300, -300)
    state = tm.MoverState(x=0, v=0, lost=False, p11=0, p12=-300, p22=0)
    assert tm.predict(state, lim).p11 == 0


def test_lost_flag_is_set_above_the_valid_ceiling_and_kept():
    lim = limits(18, q11=4, q22=4, p11_ceiling=40000, valid_ceiling=2000)
    state = tm.MoverState(x=0, v=0, lost=False, p11=490, p12=5, p22=0)
    state = tm.predict(state, lim)
    assert state.p11 == 501 and state.lost is True
    state = tm.update(state, 0, 100, lim)
    assert state.lost is True and state.p11 < 500
    assert tm.predict(state, lim).lost is True


@pytest.mark.parametrize("margin, lost", [(0, False), (-1, False), (1, True)])
def test_p11_ceiling_at_or_below_the_valid_ceiling_never_marks_lost(margin, lost):
    """A mover that coasts for many frames saturates P11 at its ceiling, which is lost only above the valid
    ceiling."""
    lim = limits(16, q11=16, q22=64, p11_ceiling=(4096 + margin) << 4, valid_ceiling=4096 << 4)
    state = tm.MoverState(x=0, v=6554, lost=False, p11=4000, p12=500, p22=200)
    for _ in range(50):
        state = tm.predict(state, lim)
    assert state.p11 == 4096 + margin
    assert state.lost is lost


def test_update_formulas_and_clamps():
    lim = limits(18)
    state = tm.MoverState(x=5 << 16, v=0, lost=False, p11=300, p12=200, p22=100)
    z = (5 << 16) + 6554
    new = tm.update(state, z, 300, lim)
    k1, k2 = tm.gains(300, 200, 300, 18)
    assert new.x == (5 << 16) + ((k1 * 6554) >> 18)
    assert new.v == (k2 * 6554) >> 18
    assert new.p11 == 300 - ((k1 * 300) >> 18)
    assert new.p12 == 200 - ((k1 * 200) >> 18)
    assert new.p22 == 100 - ((k2 * 200) >> 18)
    # innovation beyond two pitches is clamped
    far = tm.update(state, (9 << 16), 300, lim)
    assert far.x == (5 << 16) + ((k1 * ((1 << 17) - 1)) >> 18)
    # with P12 near its limit K2 * P12 exceeds P22, which is held at zero
    state = tm.MoverState(x=0, v=0, lost=False, p11=1000, p12=900, p22=100)
    assert tm.update(state, 0, 10, lim).p22 == 0
    # velocity saturates at both ends
    state = tm.MoverState(x=0, v=(1 << 23) - 10, lost=False, p11=1000, p12=1000, p22=5000)
    assert tm.update(state, 1 << 16, 10, lim).v == (1 << 23) - 1
    state = tm.MoverState(x=0, v=10 - (1 << 23), lost=False, p11=1000, p12=1000, p22=5000)
    assert tm.update(state, -(1 << 16) & tm.MASK32, 10, lim).v == -(1 << 23)


@pytest.mark.parametrize("width", WIDTHS)
def test_racing_mover_with_indefinite_covariance(width):
    """Mover 1 of the clamps run: P12 loaded at its most negative value with P11 and P22 near zero."""
    lim = limits(width, q11=16, q12=-32, q22=64, p11_ceiling=1 << 16, valid_ceiling=1 << 16, p12_limit=0x8ABCD)
    shift = 20 - width
    bound = (1 << (width - 1)) - 1
    state = tm.MoverState(x=0, v=2000 - (1 << 23), lost=False, p11=16 >> shift, p12=-(1 << 19) >> shift, p22=0)
    state = tm.predict(state, lim)
    assert (state.p11, state.p12, state.lost) == (0, -bound, False)

    # S = R, so P12 << shift and K2 both clamp, and K2 * P12 is far above P22
    k1, k2 = tm.gains(state.p11, state.p12, 3, width)
    assert (k1, k2) == (0, -(1 << (width + 1)))
    new = tm.update(state, (state.x + 19660) & tm.MASK32, 3, lim)
    assert (new.x, new.v, new.p11, new.p12, new.p22) == (state.x, -(1 << 23), 0, -bound, 0)

    # mover 0: P12 at the positive bound, P11 held at its ceiling, which equals the valid ceiling
    state = tm.MoverState(x=0, v=(1 << 23) - 2000, lost=False, p11=1024 >> shift, p12=0x7FFF0 >> shift,
                          p22=256 >> shift)
    state = tm.predict(state, lim)
    assert (state.p11, state.p12, state.lost) == (lim.p11_ceiling, bound, False)
    new = tm.update(state, (state.x + 19660) & tm.MASK32, 3, lim)
    assert (new.v, new.p22) == ((1 << 23) - 1, 0)


@pytest.mark.parametrize("width", WIDTHS)
def test_update_reaches_no_clamp_of_the_covariance(width):
    """K1 lies between 0 and 1 - 2^-C and K2 has the sign of P12, so an update moves P11 and P12 toward zero
    without crossing it and never raises P22. Every clamp of the covariance in an update therefore comes from
    the predict before it, and the lower clamps of P11 and P12 in an update cannot be reached."""
    rng = random.Random(width)
    bound = (1 << (width - 1)) - 1
    full = (1 << width) - 1
    corners = [(p11, p12, p22, r) for p11 in (0, 1, full) for p12 in (-bound, -1, 0, 1, bound)
               for p22 in (0, full) for r in (1, full)]
    randoms = [(rng.randrange(1 << width), rng.randint(-bound, bound), rng.randrange(1 << width),
                rng.randrange(1, 1 << width)) for _ in range(20000)]
    for p11, p12, p22, r in corners + randoms:
        k1, k2 = tm.gains(p11, p12, r, width)
        assert 0 <= k1 < 1 << width
        assert k2 * p12 >= 0
        assert 0 <= p11 - ((k1 * p11) >> width) <= p11
        assert min(p12, 0) <= p12 - ((k1 * p12) >> width) <= max(p12, 0)
        assert p22 - ((k2 * p12) >> width) <= p22


# whole model: configuration and frame sequence

def header(table, first, count):
    return tm.config_record(tm.header_beat(table, first, count), header=True)


def payload(*values):
    return [tm.config_record(value) for value in values]


def packet(beats, tlast=True, not_before=0):
    return [tm.sample_record(0, tlast=tlast and j == beats - 1, not_before=not_before if j == 0 else 0)
            for j in range(beats)]


def statuses(result):
    return [data for tlast, tuser, data in result.output if tuser & 2]


def field(status, low, width):
    return (status >> low) & ((1 << width) - 1)


def run(records, strobes, ready=(), levels=()):
    result = tm.TpeModel(18).run(records, strobes, tm.ReadySchedule(ready), levels)
    assert result.hazards == []
    return result


CONFIG_ERRORS = {
    "payload without a packet": (payload(5), 1),
    "invalid table and its payload": ([header(6, 0, 2)] + payload(1, 2), 3),
    "register index out of range": ([header(0, 10, 1)] + payload(1), 1),
    "mover count above 128": ([header(0, 0, 1)] + payload(129), 1),
    "sensor above 511": ([header(1, 511, 2)] + payload(*range(8)), 4),
    "mover above 127": ([header(3, 127, 2)] + payload(*range(4)), 2),
    "header while payload is expected": ([header(2, 0, 1)] + payload(1, 2) + [header(0, 9, 1)] + payload(0), 1),
    "payload past the end of a packet": ([header(0, 1, 1)] + payload(1, 1), 1),
    "mover count of 128 is fine": ([header(0, 0, 1)] + payload(128), 0),
}


@pytest.mark.parametrize("case", CONFIG_ERRORS)
def test_configuration_errors_are_counted(case):
    records, errors = CONFIG_ERRORS[case]
    result = run(records + packet(4, not_before=1000), [900])
    assert [field(s, 48, 8) for s in statuses(result)] == [errors]


def test_register_write_during_a_walk_is_dropped_and_counted():
    records = packet(10, not_before=1000)
    records[5:5] = [header(0, 0, 1)] + payload(3) + [header(1, 0, 1)] + payload(1, 2, 3, 4)
    records += packet(4, not_before=3000)
    result = run(records, [900, 2900])
    first, second = statuses(result)
    assert field(first, 48, 8) == 0 and field(second, 48, 8) == 1
    # the mover count stayed zero, so both frames carry the status beat alone
    assert len(result.output) == 2


def test_register_write_after_the_walk_waits_for_the_frame():
    records = [header(0, 0, 1)] + payload(2) + packet(10, not_before=1000) + [header(0, 0, 1)] + payload(3)
    records += packet(4, not_before=3000)
    result = run(records, [900, 2900])
    movers = [field(data, 1, 7) for tlast, tuser, data in result.output if not tuser & 2]
    assert movers == [0, 1, 0, 1, 2]
    write = 2 + 10 + 1
    assert result.accepted[write - 1] < result.frames[0].walk_end.cycle
    assert result.accepted[write] > result.frames[0].end.cycle


def test_reset_clears_loaded_flags_but_not_the_state():
    start = 700 << 16
    load = [header(0, 0, 1)] + payload(1) + [header(3, 0, 1)] + payload(*tm.state_beats(start, 99, 64, 0, 16))
    late = tm.config_record(tm.header_beat(0, 9, 1), header=True, not_before=1600)
    records = load + packet(4, not_before=1000) + [late] + payload(0) + [tm.reset_record(20, 6), header(0, 0, 1)]
    records += payload(1) + packet(4, not_before=2000)
    result = run(records, [900, 1900])
    beats = [data for tlast, tuser, data in result.output]
    assert beats[0] == tm.estimate_beat(0, start + 99, 99, True)
    assert beats[2] == tm.estimate_beat(0, 0, 0, False)
    assert field(beats[3], 0, 8) == 0


def test_payload_after_reset_is_dropped_until_a_header():
    records = [header(0, 0, 3)] + payload(2, 1) + [tm.reset_record(2, 6)] + payload(4, 5)
    records += [header(0, 0, 1)] + payload(1) + packet(4, not_before=1000)
    result = run(records, [900])
    status = statuses(result)[0]
    assert field(status, 48, 8) == 2 and field(status, 0, 8) == 0
    assert len(result.output) == 2


def test_short_long_and_outside_beats():
    records = packet(100, not_before=1000) + packet(258, not_before=2400) + packet(8, not_before=4000)
    records += packet(4, not_before=5000)
    result = run(records, [900, 2300, 4900])
    short, long_, last = statuses(result)
    assert field(short, 36, 4) == 0b0001
    assert field(long_, 36, 4) == 0b0010
    # two beats of the long frame's rest and the eight beats without a strobe
    assert field(last, 40, 8) == 10
    assert [field(s, 0, 8) for s in statuses(result)] == [0, 1, 2]


def test_missing_packet_and_cut_packet_end_by_timeout():
    records = packet(50, tlast=False, not_before=3000) + packet(4, not_before=5000)
    result = run(records, [1000, 2900, 4900])
    empty, cut, last = statuses(result)
    assert field(empty, 36, 4) == 0b0101
    assert field(cut, 36, 4) == 0b0101
    assert field(last, 36, 4) == 0b0001


def test_dropped_strobes_become_coast_passes_and_overrun():
    # one mover far beyond the sensors at 1000/65536 pitch per frame
    start = 600 << 16
    records = [header(0, 0, 1)] + payload(1) + [header(3, 0, 1)] + payload(*tm.state_beats(start, 1000, 64, 0, 16))
    records += packet(4, not_before=1000) + packet(4, not_before=3000) + packet(4, not_before=6000)
    ready = [(1010, 0), (3500, 1)]
    strobes = [900, 904, 908, 2000, 2004, 5900]
    result = run(records, strobes, ready)
    first, second, third = statuses(result)
    assert field(first, 32, 4) == 0 and field(first, 39, 1) == 0
    assert field(second, 32, 4) == 2 and field(second, 39, 1) == 1
    assert field(third, 32, 4) == 1 and field(third, 39, 1) == 0
    positions = [(data >> 32) - start for tlast, tuser, data in result.output if not tuser & 2]
    assert positions == [1000, 4000, 6000]


def test_dropped_strobe_count_saturates_at_fifteen():
    strobes = [900] + [904 + 4 * i for i in range(20)] + [2000]
    records = packet(4, not_before=1100) + packet(4, not_before=2300)
    result = run(records, strobes)
    assert [field(s, 32, 4) for s in statuses(result)] == [0, 15]


def test_unloaded_mover_reads_zero_and_invalid():
    start = 700 << 16
    records = [header(0, 0, 1)] + payload(2) + [header(3, 1, 1)] + payload(*tm.state_beats(start, 99, 64, 0, 16))
    records += packet(4, not_before=1000)
    result = run(records, [900])
    beats = [data for tlast, tuser, data in result.output]
    assert beats[0] == tm.estimate_beat(0, 0, 0, False)
    assert beats[1] == tm.estimate_beat(1, start + 99, 99, True)
    assert field(beats[2], 56, 8) == 1


def test_fault_on_the_last_beat_flags_every_beat():
    records = [header(0, 0, 1)] + payload(3) + packet(256, not_before=1000)
    records[-1] = tm.sample_record(0, faults=2, tlast=True)
    result = run(records, [900])
    assert [tuser & 1 for tlast, tuser, data in result.output] == [1, 1, 1, 1]
    assert field(statuses(result)[0], 8, 8) == 1


def test_fault_and_weak_counts_saturate():
    movers = [header(0, 0, 1)] + payload(128) + [header(3, 0, 128)]
    for mover in range(128):
        movers += payload(*tm.state_beats((4 * mover + 1) << 16, 0, 64, 0, 16))
    faulty = [tm.sample_record(0, faults=3, not_before=1000 if j == 0 else 0) for j in range(256)]
    records = movers + faulty + [header(0, tm.AMP_THRESHOLD, 1)] + payload(0xFFFF) + packet(256, not_before=3600)
    result = run(records, [900, 3500])
    faults, weak = statuses(result)
    assert (field(faults, 8, 8), field(faults, 24, 8)) == (255, 0)
    assert (field(weak, 8, 8), field(weak, 24, 8)) == (0, 255)


def test_position_beat_alone_leaves_a_mover_unloaded():
    start = 700 << 16
    position, covariance = tm.state_beats(start, 99, 64, 0, 16)
    records = [header(0, 0, 1)] + payload(2) + [header(3, 0, 1)] + payload(position)
    records += [header(3, 1, 1)] + payload(position, covariance) + packet(4, not_before=1000)
    records += [header(3, 0, 1)] + payload(position, covariance) + packet(4, not_before=3000)
    result = run(records, [900, 2900])
    beats = [data for tlast, tuser, data in result.output]
    assert beats[0] == tm.estimate_beat(0, 0, 0, False)
    assert beats[1] == tm.estimate_beat(1, start + 99, 99, True)
    # the header that cut mover 0's packet is the frame's one configuration error
    assert (field(beats[2], 48, 8), field(beats[2], 56, 8)) == (1, 1)
    assert beats[3] == tm.estimate_beat(0, start + 99, 99, True)
    assert field(beats[5], 56, 8) == 2


def test_error_and_dropped_beat_counts_saturate():
    records = [header(0, 0, 1)] + payload(1) + payload(*range(300)) + packet(300)
    records += packet(4, not_before=2000) + payload(7) + packet(4, not_before=4000)
    result = run(records, [1900, 3900])
    first, second = statuses(result)
    assert (field(first, 48, 8), field(first, 40, 8)) == (255, 255)
    assert (field(second, 48, 8), field(second, 40, 8)) == (1, 0)


def test_sensor_after_a_gap_closes_two_movers_for_the_third():
    # sensors 0 to 3 at positions 0 to 3, sensors from 4 on at 20 and up
    registers = [header(0, 0, 2)] + payload(3, 2) + [header(0, tm.SEGMENT_BASE + 1, 1)] + payload(4 | 20 << 16)
    maps = []
    for sensor in (4, 5):
        maps += [header(1, sensor, 1)] + payload(0, 0, 0, 0) + [header(2, sensor, 1)] + payload(*[40] * 4)
    movers = [header(3, 0, 3)]
    for position in (10, 14, 20):
        movers += payload(*tm.state_beats(position << 16, 0, 64, 0, 16))
    result = run(registers + maps + movers + packet(4, not_before=1000), [900])
    assert [len(queue) for queue in result.frames[0].queues] == [0, 0, 2]


def test_covariance_beat_alone_takes_the_position_kept_through_reset():
    start = 700 << 16
    load = [header(0, 0, 1)] + payload(1) + [header(3, 0, 1)] + payload(*tm.state_beats(start, 99, 64, 0, 16))
    records = load + packet(4, not_before=1000) + [tm.reset_record(1500, 6), header(0, 0, 1)] + payload(1)
    walk = packet(4, not_before=3000)
    position, covariance = tm.state_beats(start + 5000, 7, 64, 0, 16)
    records += walk[:2] + [header(3, 0, 1)] + payload(position) + walk[2:] + payload(covariance)
    records += packet(4, not_before=5000)
    result = run(records, [900, 2900, 4900])
    beats = [data for tlast, tuser, data in result.output]
    # After reset the parity is 0 again, so frame 1 predicts from the first load into buffer 1, where the
    # covariance beat finds the mover's position; the dropped position beat counts as an error.
    assert beats[2] == tm.estimate_beat(0, 0, 0, False)
    assert beats[4] == tm.estimate_beat(0, start + 2 * 99, 99, True)
    assert field(beats[5], 48, 8) == 1


def test_strobe_does_not_lengthen_dropping_outside_a_frame():
    # the last dropped beat moves at 1019, the strobe 300 cycles later, the packet 610 cycles after that beat
    records = packet(20, tlast=False, not_before=1000) + packet(4, not_before=1629)
    result = run(records, [1319])
    status = statuses(result)[0]
    assert field(status, 36, 4) == 0b0001
    assert field(status, 40, 8) == 20
    assert result.frames[0].start.cycle == 1629


def test_frame_end_does_not_lengthen_dropping():
    """A long frame's rest is dropped up to 1,155 and its status beat held until 1,275, so the drop timeout ends
    the dropping at 1,667 and the packet at 1,765 starts the pending frame, 22 cycles before the start wait
    would start it empty."""
    records = [header(0, 0, 1)] + payload(1) + packet(256, tlast=False, not_before=300)
    records += packet(6, tlast=False, not_before=1150) + packet(4, not_before=1765)
    result = run(records, [200, 500], ready=[(400, 0), (1274, 1)])
    assert result.frames[0].end == tm.Stamp(1275, 0)
    first, second = statuses(result)
    assert field(first, 36, 4) == 0b0010
    assert field(second, 36, 4) == 0b1001
    assert field(second, 40, 8) == 6
    assert result.frames[1].start.cycle == 1765


def test_frame_end_is_uncertain_unless_held_by_the_servo():
    records = [header(0, 0, 1)] + payload(1) + packet(4, not_before=300)
    assert run(records, [200]).frames[0].end.slack == 300
    assert run(records, [200], ready=[(250, 0), (900, 1)]).frames[0].end.slack == 300
    assert run(records, [200], ready=[(0, 0), (900, 1)]).frames[0].end == tm.Stamp(901, 0)


def test_waiting_configuration_beat_with_a_sample_behind_holds_the_drop_timeout():
    """A register payload waits at the head for the end of a long frame, held for 900 cycles. The beats behind
    it keep the rest of the long frame dropping, so they never start the pending frame."""
    records = [header(0, 0, 1)] + payload(1) + packet(256, tlast=False, not_before=300)
    records += [header(0, tm.Q11, 1)] + payload(16) + packet(40) + packet(4, not_before=2000)
    result = run(records, [200, 900], ready=[(400, 0), (1800, 1)])
    first, second = statuses(result)
    assert field(first, 36, 4) == 0b0010
    assert field(second, 36, 4) == 0b1001
    assert field(second, 40, 8) == 40


def test_waiting_configuration_beat_alone_lets_the_drop_time_out():
    records = [header(0, 0, 1)] + payload(1) + packet(256, tlast=False, not_before=300)
    records += [header(0, tm.Q11, 1)] + payload(16) + packet(40, not_before=2000) + packet(4, not_before=2700)
    result = run(records, [200, 900], ready=[(400, 0), (1800, 1)])
    second = statuses(result)[1]
    assert field(second, 36, 4) == 0b1001
    assert (field(second, 40, 8), result.frames[1].walk_beats) == (0, 40)


def test_map_write_behind_the_first_beat_of_a_late_walk():
    """With five coast passes the walk matches its first beat some 660 cycles after the frame starts at 3,020, and
    the beat's sensors wait in the router until then. A map write right behind the beat leaves the walk open
    whether or not the next sample beat follows it closely, and the walk timeout counts from the match."""
    movers = [header(0, 0, 1)] + payload(128)
    strobes = [900] + [905 + 5 * i for i in range(5)] + [3000]
    walk = packet(4, not_before=3020)
    write = payload(1, 2, 3, 4)
    for split in (2, 4):
        records = movers + packet(4, not_before=1100) + walk[:1] + [header(1, 300, 1)] + write[:split]
        records += walk[1:2] + write[split:] + walk[2:]
        result = run(records, strobes)
        assert field(statuses(result)[1], 36, 4) == 0b0001
        assert result.frames[1].walk_beats == 4

    # the rest 800 cycles after the start is walked, 1,400 cycles after it comes past the timeout
    for rest, bits, walked in ((3820, 0b0001, 4), (4420, 0b0101, 1)):
        records = movers + packet(4, not_before=1100) + walk[:1] + [header(1, 300, 1)] + write
        records += packet(3, not_before=rest)
        result = run(records, strobes)
        assert field(statuses(result)[1], 36, 4) == bits
        assert result.frames[1].walk_beats == walked


def test_strobe_held_across_reset_is_no_strobe():
    records = [header(0, 0, 1)] + payload(1) + packet(256, not_before=200) + packet(4, not_before=1300)
    result = run(records, [1000], levels=[(-12, 25)])
    status = statuses(result)[0]
    assert len(result.frames) == 1
    assert field(status, 0, 8) == 0 and field(status, 40, 8) == 255
    # a strobe held high from after the reset is one strobe
    result = run(packet(4, not_before=1300), [], levels=[(1000, 200)])
    assert result.frames[0].strobe == 1000


def test_close_events_are_reported_as_hazards():
    model = tm.TpeModel(18)
    result = model.run(packet(4, not_before=1000), [995])
    assert result.hazards


# case files

CASES = ROOT / "tests" / "cases"


def test_case_files_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in CASES.iterdir() if (path / "meta.hex").exists())
    for name in names:
        for file in ("beats.hex", "strobes.hex", "ready.hex", "expect.hex", "meta.hex"):
            assert filecmp.cmp(tmp_path / name / file, CASES / name / file, shallow=False), f"{name}/{file}"
