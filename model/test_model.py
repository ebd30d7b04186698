import functools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ctu_model as model
import gen_cases as cases

# Window of test_front_end_record: baseline 0, crossing sample 150 at stream index 35.
WINDOW = [0, 0, 0, 10, 150, 400, 500, 450, 400, 350, 300, 260, 230]


# The unit tests below start after the acquisition period of the front end.
front_end = functools.partial(model.front_end, acquire_words=0)


def stream(*words, pad=4):
    samples = []
    for word in words:
        samples += list(word)
    return samples + [0] * (4 * pad)


# BASELINE AND FRONT END
def test_baseline_step():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    # 0 -> 800 -> 1550 in 8 fraction bits for a flat 50, so B reads 3 then 6
    samples = stream([50] * 4, [50] * 4, [50, 50, 50, 200], [300] * 4, [300] * 4, [300] * 4)
    triggers = front_end(samples, 0, settings)
    assert [trigger.baseline for trigger in triggers] == [6]
    assert triggers[0].crossing == 11


def test_baseline_acquired_above_threshold():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    pulse = [[200] * 4] * 8 + [[200, 200, 200, 900], [1200, 1100, 1000, 900], [800, 700, 600, 500]]
    samples = stream(*([[200] * 4] * model.ACQUIRE_WORDS + pulse))
    (trigger,) = model.front_end(samples, 0, settings)
    assert trigger.baseline >= 190
    assert trigger.crossing == 4 * (model.ACQUIRE_WORDS + 8) + 3
    assert not front_end(samples, 0, settings)


def test_front_end_record():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    samples = stream([0] * 4, [0] * 4, [0] * 4, [0] * 4, [0] * 4, [0] * 4, [0] * 4, [0] * 4,
                     [0, 0, 10, 150], [400, 500, 450, 400], [350, 300, 260, 230])
    (trigger,) = front_end(samples, 0, settings)
    assert trigger.crossing == 35
    assert trigger.window == WINDOW
    assert (trigger.coarse_first, trigger.offset, trigger.baseline) == (7, 3, 0)
    assert trigger.post_word == 10
    assert not trigger.pileup
    assert trigger.record() == 0x0003_0007


def test_tail_pileup_flags():
    settings = model.Settings(enable=1, pre_margin=20, thresholds=(50,) * 8)
    samples = stream([0] * 4, [0] * 4, [0] * 4, [0] * 4, [0, 44, 40, 36],
                     [110, 300, 420, 400], [370, 340, 310, 285], [260, 240, 220, 200])
    (trigger,) = front_end(samples, 0, settings)
    # the quiet word 0, 44, 40, 36 lifts b from 0 to 480, so B = 1
    assert trigger.baseline == 1
    assert trigger.window[:5] == [-1, 43, 39, 35, 109]
    assert trigger.pileup_rules == ("tail",)
    assert trigger.record() >> 30 == 1


def test_tail_ignores_x3():
    settings = model.Settings(enable=1, pre_margin=20, thresholds=(50,) * 8)
    samples = stream([0] * 4, [0] * 4, [0] * 4, [0] * 4, [0, 3, 1, 40],
                     [110, 300, 420, 400], [370, 340, 310, 285], [260, 240, 220, 200])
    (trigger,) = front_end(samples, 0, settings)
    assert trigger.window[:5] == [0, 3, 1, 40, 110]
    assert trigger.pileup_rules == ()
    late = stream([0] * 4, [0] * 4, [0] * 4, [0] * 4, [0, 3, 21, 2],
                  [110, 300, 420, 400], [370, 340, 310, 285], [260, 240, 220, 200])
    (trigger,) = front_end(late, 0, settings)
    assert trigger.pileup_rules == ("tail",)


def test_clean_pulse_after_noise():
    settings = model.Settings(enable=1, pre_margin=20, thresholds=(50,) * 8)
    samples = stream([0] * 4, [0] * 4, [0] * 4, [0] * 4, [0, 3, 1, 2],
                     [110, 300, 420, 400], [370, 340, 310, 285], [260, 240, 220, 200])
    (trigger,) = front_end(samples, 0, settings)
    assert trigger.baseline == 0
    assert trigger.window[:5] == [0, 3, 1, 2, 110]
    assert trigger.pileup_rules == ()


def test_second_crossing():
    samples = [0] * 4 + [120, 125, 98, 130, 160, 190, 220, 250, 240]
    assert model.pileup_rules(samples, 4, 0, 100, 20, 40) == ("crossing",)


def test_second_rise():
    samples = [0] * 4 + [200, 400, 500, 450, 420, 480, 600, 550, 500]
    assert model.pileup_rules(samples, 4, 0, 100, 20, 40) == ("rise",)


def test_rise_before_maximum_is_clean():
    rising = [0] * 4 + [150, 400, 800, 1000, 900, 850, 800, 760, 720]
    assert model.pileup_rules(rising, 4, 0, 100, 20, 40) == ()
    still_rising = [0] * 4 + [150, 200, 260, 330, 400, 480, 560, 640, 720]
    assert model.pileup_rules(still_rising, 4, 0, 100, 20, 40) == ()


def test_dead_time():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    pulse = [0] * 16 + [150, 160, 170, 90, 90, 90, 90, 90]
    late = front_end(stream(pulse + [90, 101, 120, 130]), 0, settings)
    early = front_end(stream(pulse + [101, 120, 130, 120]), 0, settings)
    assert [trigger.crossing for trigger in late] == [16, 25]
    assert late[0].pileup_rules == ()
    assert [trigger.crossing for trigger in early] == [16]
    assert early[0].pileup_rules == ("crossing",)


def test_baseline_frozen_in_window():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    # Two updates of a flat 20 after the window give 320 then 620, so B = 2.
    samples = stream([0] * 4, [0] * 4, [150, 50, 40, 30], [20] * 4, [20] * 4, [20] * 4, [20] * 4,
                     [20, 20, 20, 300], [300] * 4, [300] * 4)
    first, second = front_end(samples, 0, settings)
    assert (first.baseline, second.baseline) == (0, 2)
    assert second.window[:4] == [18, 18, 18, 18]


# INTERPOLATOR
def test_interpolator_default_taps():
    points = model.interpolate(WINDOW, model.DEFAULT_TAPS)
    assert points[12] == 75
    assert points[13:24] == [104, 139, 173, 200, 220, 234, 245, 250, 249, 242, 233]
    assert points[24] == 225
    assert model.amplitude(points) == 250
    assert model.cf_anchor(points, 250) == 14


def test_no_anchor_without_positive_amplitude():
    settings = model.Settings(enable=0x01, learn=0x01, amp_min=0)
    reference = delta_reference(14, 1000)
    for level in (0, -7):
        trigger = model.Trigger(0, 35, 0, [level] * 13, ())
        event, updated = model.process_event(trigger, reference, settings)
        assert event.anchor is None and event.amplitude <= 0
        assert not event.checks["amplitude"] and not event.checks["anchor"]
        assert not event.accepted and updated == reference


def test_interpolator_rounding_and_saturation():
    low = model.interpolate([-3] * 13, model.DEFAULT_TAPS)
    assert low[0] == -1
    high = model.interpolate([4095] * 13, model.DEFAULT_TAPS)
    assert set(high) == {2047}
    steep = ((0, 511, 0, 0),) * 4
    assert set(model.interpolate([-4095] * 13, steep)) == {-2048}


# CORRELATOR AND FIT
def delta_reference(point, value):
    reference = [0] * 32
    reference[point] = value << 20
    return reference


def test_correlation_peak_fraction_time():
    points = model.interpolate(WINDOW, model.DEFAULT_TAPS)
    correlation = model.correlate(points, model.ref_top(delta_reference(14, 1000)))
    assert correlation == [139000, 173000, 200000, 220000, 234000, 245000, 250000, 249000, 242000]
    lag = model.peak_lag(correlation)
    assert lag == 6
    # num = 4000, den = 12000, 64 * 4000 / 12000 = 21.3
    assert model.fit_fraction(correlation, lag) == (21, False)
    time = model.time_stamp(7, 3, lag, 21)
    assert time == 7 * 1024 + 768 + 128 + 21 == 8085


def test_first_maximum_wins():
    assert model.peak_lag([5, 9, 9, 3, 0, 0, 0, 0, 0]) == 1


def test_fit_normalization():
    # den = 155158 needs sh = 2: floor(64 * 4242 / 38789) = 6, one below the unshifted 7
    correlation = [209908, 240212, 192937]
    assert model.fit_fraction(correlation, 1) == (-6, False)
    # den = 2^23 needs sh = 8: floor(64 * 8192 / 32768) = 16
    assert model.fit_fraction([1 << 20, 1 << 22, 3 << 20], 1) == (16, False)


def test_review_peak_at_lag_8_4():
    correlation = [1_000_000 - 10_000 * (lag - 8.4) ** 2 for lag in range(9)]
    correlation = [int(value) for value in correlation]
    lag = model.peak_lag(correlation)
    assert lag == 8
    assert model.fit_fraction(correlation, lag) == (0, True)
    assert model.time_stamp(100, 1, lag, 0) == 100 * 1024 + 256 + 256


def test_time_stamp_carry():
    assert model.time_stamp(5, 3, 7, 30) == 5 * 1024 + 990
    assert model.time_stamp(5, 3, 8, 0) == 6 * 1024
    assert model.time_stamp(5, 0, 0, 0) == 4 * 1024 + 768
    assert model.time_stamp(0, 0, 0, 0) == 0x3FF_FF00


# GAIN AND UPDATE
def test_gain():
    assert model.gain(1024, 250) == 16777
    assert model.gain(1024, 512) == 8192
    assert model.gain(2047, 1) == 0xFFFF


def test_update_rounding_and_saturation():
    points = [0] * 40
    points[0], points[1], points[2] = -3, 2047, -2048
    reference = [100, 0, 0] + [0] * 29
    updated = model.update_reference(reference, points, 0, 8192, 6)
    # n = -6291456 and (n - 100) >>> 6 = -98306
    assert updated[0] == -98206
    assert updated[1] == (1 << 31) - 1 >> 6
    assert updated[2] == -(1 << 31) >> 6
    assert model.update_reference(reference, points, 0, 0xFFFF, 0)[1:3] == [(1 << 31) - 1, -(1 << 31)]


def test_event_folds():
    settings = model.Settings(enable=0x08, learn=0x08)
    trigger = model.Trigger(3, 35, 0, list(WINDOW), ())
    reference = delta_reference(14, 1000)
    event, updated = model.process_event(trigger, reference, settings)
    assert (event.amplitude, event.anchor, event.lag, event.fraction) == (250, 14, 6, 21)
    assert event.accepted and event.folded and event.gain == 16777
    # u[k] = p[k + 4]: p[18] = 234 lands on point 14 and p[14] = 139 on point 10
    assert updated[14] == 1048576000 + ((234 * 16777 << 8) - 1048576000 >> 6) == 1047895272
    assert updated[10] == 139 * 16777 * 4 == 9328012
    assert updated[0] == 0
    assert event.hit == 0x2D80_0783_E800_1F95


def test_edge_events_never_fold():
    settings = model.Settings(enable=0x01, learn=0x01)
    trigger = model.Trigger(0, 35, 0, list(WINDOW), ())
    late, unchanged = model.process_event(trigger, delta_reference(2, 1000), settings)
    assert (late.lag, late.fraction, late.edge, late.accepted) == (8, 0, True, False)
    assert unchanged == delta_reference(2, 1000)
    early, _ = model.process_event(trigger, delta_reference(20, 1000), settings)
    assert (early.lag, early.fraction, early.edge, early.accepted) == (0, 0, True, False)
    assert model.unpack_hit(early.hit)["time"] == 7 * 1024 + 768 - 256


def test_cuts():
    trigger = model.Trigger(3, 35, 0, list(WINDOW), ())
    reference = delta_reference(14, 1000)
    for settings in (
        model.Settings(enable=0x08, learn=0x08, amp_min=251),
        model.Settings(enable=0x08, learn=0x08, amp_max=249),
        model.Settings(enable=0x08, learn=0x08, cf_pos=15),
        model.Settings(enable=0x08, learn=0x08, cf_pos=5),
    ):
        event, updated = model.process_event(trigger, reference, settings)
        assert not event.accepted and not event.folded and updated == reference
        assert model.unpack_hit(event.hit)["accepted"] == 0
    for settings in (
        model.Settings(enable=0x08, learn=0x08, amp_min=250, amp_max=250),
        model.Settings(enable=0x08, learn=0x08, cf_pos=14),
        model.Settings(enable=0x08, learn=0x08, cf_pos=6),
    ):
        event, _ = model.process_event(trigger, reference, settings)
        assert event.accepted and event.folded
    piled = model.Trigger(3, 35, 0, list(WINDOW), ("tail",))
    event, _ = model.process_event(piled, reference, model.Settings(enable=0x08, learn=0x08))
    assert not event.accepted and model.unpack_hit(event.hit)["pileup"] == 1


def test_accepted_without_learning():
    trigger = model.Trigger(3, 35, 0, list(WINDOW), ())
    reference = delta_reference(14, 1000)
    event, updated = model.process_event(trigger, reference, model.Settings(enable=0x08, learn=0xF7))
    assert event.accepted and not event.folded and event.gain == 0
    assert updated == reference
    assert model.unpack_hit(event.hit)["accepted"] == 1
    assert event.hit == 0x2D80_0783_E800_1F95
    result = model.run_channel(cases.render(cases.Channel(pulses=[(1500.0, 900.0)]), 800), 3,
                               model.Settings(enable=0x08, cf_pos=cases.CF_POS),
                               model.Settings(enable=0x08, cf_pos=cases.CF_POS),
                               cases.template(1024, cases.CF_POS))
    assert [event.accepted for event in result.events] == [True] and result.folds == 0


# REFERENCE DRIFT
DRIFT_EVENTS = 4000
DRIFT_LIMIT = 0.25


def cf_position(reference):
    top = model.ref_top(reference)
    half = max(top) / 2
    for k in range(1, len(top)):
        if top[k] >= half:
            return k - 1 + (half - top[k - 1]) / (top[k] - top[k - 1])


@functools.lru_cache(maxsize=None)
def drift_stimulus():
    rng = random.Random(64)
    channel = cases.Channel(pedestal=200.0, noise=2.5, seed=rng.getrandbits(32))
    start = cases.ns_of_word(cases.LEAD_WORDS)
    spacing_ns = 200.0
    for number in range(DRIFT_EVENTS):
        channel.pulses.append((start + number * spacing_ns + rng.uniform(0.0, 1.0),
                               rng.uniform(400.0, 1600.0)))
    words = cases.LEAD_WORDS + int(DRIFT_EVENTS * spacing_ns) // model.SAMPLES_PER_WORD + 100
    samples = cases.render(channel, words)
    return model.Settings(enable=1, learn=1, cf_pos=cases.CF_POS), samples


def anchor_update(trigger, reference, settings):
    return model.process_event(trigger, reference, settings)


def peak_lag_update(trigger, reference, settings):
    # Take the update points at L* instead of at the anchor, so the reference follows its own peak.
    event, _ = model.process_event(trigger, reference, settings)
    if not event.folded:
        return event, reference
    return event, model.update_reference(reference, event.points, event.lag, event.gain,
                                         settings.weight_shift)


def drift_run(update):
    settings, samples = drift_stimulus()
    reference = cases.template(settings.target, settings.cf_pos)

    # The anchor is the first point at or above half height, so a pulse's half
    # crossing lies half a point before cf_pos on average.
    nominal = settings.cf_pos - 0.5
    deviations = [cf_position(reference) - nominal]
    folds = 0
    for trigger in front_end(samples, 0, settings):
        event, reference = update(trigger, reference, settings)
        folds += event.folded
        deviations.append(cf_position(reference) - nominal)

    beyond = next((number for number, value in enumerate(deviations) if abs(value) > DRIFT_LIMIT), None)
    print(f"     {update.__name__}: {len(deviations) - 1} events, {folds} folds, "
          f"position {min(deviations):+.3f} to {max(deviations):+.3f} points "
          f"({250 * min(deviations):+.0f} to {250 * max(deviations):+.0f} ps), "
          f"final {deviations[-1]:+.3f}, first beyond {DRIFT_LIMIT} at event {beyond}")
    return deviations, folds


def test_reference_holds_its_position():
    deviations, folds = drift_run(anchor_update)
    assert folds > 0.95 * DRIFT_EVENTS
    assert max(abs(value) for value in deviations) <= DRIFT_LIMIT


def test_peak_lag_update_drifts():
    deviations, _ = drift_run(peak_lag_update)
    assert max(abs(value) for value in deviations) > DRIFT_LIMIT


# SYNC
PULSE_WORDS = ([0, 0, 10, 150], [400, 500, 450, 400], [350, 300, 260, 230])


# The crossing is the last sample of word w, so the window starts in word w - 1.
def pulses_at(words, length):
    samples = [0] * (4 * length)
    for word in words:
        for offset, values in enumerate(PULSE_WORDS):
            samples[4 * (word + offset):4 * (word + offset + 1)] = values
    return samples


def test_sync_time_base():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    syncs = (0, 200, 1000)
    triggers = front_end(pulses_at([150, 201, 300, 1100], 1200), 0, settings, syncs=syncs)
    assert [trigger.time_base for trigger in triggers] == [0, 200, 200, 1000]
    assert [trigger.coarse_first for trigger in triggers] == [149, 0, 99, 99]
    assert [trigger.record() & 0xFFFF for trigger in triggers] == [149, 0, 99, 99]

    # a window has the same hit whichever sync its coarse time counts from
    (alone,) = front_end(pulses_at([1], 10), 0, settings)
    hits = [model.process_event(trigger, [0] * model.REF_POINTS, settings)[0].hit
            for trigger in [alone] + triggers]
    assert hits[0] == hits[2]
    assert hits[3] == hits[4]
    assert hits[1] != hits[3]


def test_sync_drop_flags():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    syncs = (0, 100, 700)
    triggers = front_end(pulses_at([50, 100, 187, 400], 800), 0, settings, syncs=syncs)
    assert [trigger.trigger_word for trigger in triggers] == [50, 100, 187, 400]
    # 50 precedes the sync at 100, the window of 100 starts before it, 400 is
    # within 512 words of the sync at 700, and 187 is 513 words before it
    assert [trigger.sync_may_drop for trigger in triggers] == [True, True, False, True]
    assert [trigger.coarse_first for trigger in triggers] == [49, 99, 86, 299]

    (late,) = front_end(pulses_at([188], 800), 0, settings, syncs=syncs)
    assert late.sync_may_drop
    for word in (101, 701):
        (start,) = front_end(pulses_at([word], 800), 0, settings, syncs=syncs)
        assert (start.coarse_first, start.sync_may_drop) == (0, False)
    assert not any(trigger.sync_may_drop for trigger in front_end(pulses_at([50, 400], 800), 0, settings))


def test_held_record_ages_out():
    settings = model.Settings(enable=1, thresholds=(100,) * 8)
    (trigger,) = front_end(pulses_at([300], 800), 0, settings)
    first = trigger.first_word
    assert not model.aged_out(trigger, first + model.AGE_LIMIT + 1)
    assert model.aged_out(trigger, first + model.AGE_LIMIT + 2)
    assert not trigger.must_drop


# HIT RECORD AND REGISTERS
def test_hit_packing():
    hit = model.pack_hit(0x1F95, 250, 250000, 6, 3, True, False, False)
    assert hit == 0x2D80_0783_E800_1F95
    negative = model.pack_hit(0, -5, -1, 0, 7, False, True, True)
    assert negative == 0xDC3F_FFFF_EC00_0000
    assert model.unpack_hit(model.pack_hit(0, 0, (1 << 31) - 1, 8, 0, 0, 0, 0))["peak"] == 0x7FFF


def test_register_defaults_and_apply():
    registers = model.RegisterFile()
    assert registers.applied == model.Settings()
    registers.write(model.ADDR_REF_CFG, 0x0B03_05DC)
    registers.write(model.tap_address(2, 1), 0x3F0)
    assert registers.applied == model.Settings()
    registers.write(model.ADDR_APPLY, 1)
    applied = registers.applied
    assert (applied.target, applied.weight_shift, applied.cf_pos) == (1500, 3, 11)
    assert applied.taps[2][1] == -16
    registers.write(model.ref_address(2, 5), 0xFFFF_FFFE)
    assert registers.reference[2][5] == -2
    registers.write(model.ADDR_CTRL, 0x0404)
    registers.write(model.ADDR_APPLY, 1)
    try:
        registers.write(model.ref_address(2, 5), 0)
    except ValueError:
        pass
    else:
        raise AssertionError("reference write to an enabled channel was taken")


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
