#!/usr/bin/env python3
import argparse
import math
import random
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ctu_model as model

REPO = Path(__file__).resolve().parent.parent
CASE_ROOT = REPO / "tests" / "cases"

RISE_NS = 1.0
DECAY_NS = 15.0
CF_POS = 11
STALL_WORDS = (1000, 2200)
RAMP_WORDS = 200
LEAD_WORDS = 320
DRAIN_WORDS = 400
FULL_SCALE = 4095
STALL_REACH_WORDS = 150

LINEAR_TAPS = (
    (0, 256, 0, 0),
    (0, 192, 64, 0),
    (0, 128, 128, 0),
    (0, 64, 192, 0),
)


# PULSE SHAPE
def peak_value():
    peak_time = math.log(DECAY_NS / RISE_NS) * RISE_NS * DECAY_NS / (DECAY_NS - RISE_NS)
    return math.exp(-peak_time / DECAY_NS) - math.exp(-peak_time / RISE_NS)


PEAK_VALUE = peak_value()


def shape(t):
    if t <= 0.0:
        return 0.0
    return (math.exp(-t / DECAY_NS) - math.exp(-t / RISE_NS)) / PEAK_VALUE


def half_rise_time():
    low, high = 0.0, 5.0
    for _ in range(60):
        middle = (low + high) / 2
        if shape(middle) < 0.5:
            low = middle
        else:
            high = middle
    return high


def template(target, anchor):
    # Point anchor sits an eighth of a sample after the half-height time, so it is the first at or above half.
    t_half = half_rise_time()
    values = [shape(t_half + (k - anchor + 0.5) * 0.25) for k in range(model.REF_POINTS)]
    top = max(values)
    reference = [int(round(target * value / top * (1 << 20))) for value in values]
    assert model.cf_anchor(reference, max(reference)) == anchor
    return reference


# STIMULUS
@dataclass
class Channel:
    pedestal: float = 200.0
    noise: float = 2.5
    seed: int = 0
    pulses: list = field(default_factory=list)


@dataclass
class Case:
    name: str
    words: int
    channels: list
    setup: list
    flags: int
    description: str
    pulse_span: tuple = (LEAD_WORDS, LEAD_WORDS)
    every_event_accepted: bool = False
    syncs: tuple = (0,)
    stalls: tuple = ()           # first and last word of each stretch of hit_ready held low
    held: tuple = ()             # channel and first word of each record held at its FIFO head


def render(channel, words):
    rng = random.Random(channel.seed)
    length = words * model.SAMPLES_PER_WORD
    ramp_samples = RAMP_WORDS * model.SAMPLES_PER_WORD
    level = [channel.pedestal * min(1.0, index / ramp_samples) for index in range(length)]
    reach = int(12 * DECAY_NS)
    for start, height in channel.pulses:
        first = max(0, math.ceil(start))
        for index in range(first, min(length, first + reach)):
            level[index] += height * shape(index - start)
    samples = []
    for value in level:
        if channel.noise:
            value += channel.noise * gaussian(rng)
        samples.append(max(0, min(FULL_SCALE, int(math.floor(value + 0.5)))))
    return samples


def gaussian(rng):
    # Box-Muller on random() keeps the stream the same across Python versions.
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def new_channels(rng, noise=2.5):
    return [Channel(pedestal=rng.uniform(185.0, 225.0), noise=noise, seed=rng.getrandbits(32))
            for _ in range(model.CHANNELS)]


def ns_of_word(word):
    return word * model.SAMPLES_PER_WORD


# SETUP
def setup_writes(settings, references, word=0):
    writes = [
        (word, model.ADDR_FE_CFG, settings.baseline_shift | settings.pre_margin << 16),
        (word, model.ADDR_RISE, settings.rise_threshold),
        (word, model.ADDR_AMP_CUT, settings.amp_min | settings.amp_max << 16),
        (word, model.ADDR_REF_CFG, settings.target | settings.weight_shift << 16 | settings.cf_pos << 24),
    ]
    writes += tap_writes(settings.taps, word)
    for channel in range(model.CHANNELS):
        writes.append((word, model.threshold_address(channel), settings.thresholds[channel]))

    # references go in while every channel is still disabled
    for channel in range(model.CHANNELS):
        for point in range(model.REF_POINTS):
            value = model.to_unsigned(references[channel][point], 32)
            writes.append((word, model.ref_address(channel, point), value))

    writes.append((word, model.ADDR_CTRL, settings.enable | settings.learn << 8))
    writes.append((word, model.ADDR_APPLY, 1))
    return writes


def tap_writes(taps, word):
    if taps == model.DEFAULT_TAPS:
        return []
    return [
        (word, model.tap_address(phase, tap), model.to_unsigned(taps[phase][tap], 10))
        for phase in range(4)
        for tap in range(4)
    ]


def aligned_references(settings, shifts=None):
    shifts = shifts or [0] * model.CHANNELS
    return [template(settings.target, settings.cf_pos + shifts[channel]) for channel in range(model.CHANNELS)]


# CASES
def base_settings(rng, **changes):
    values = dict(enable=0xFF, learn=0x00, cf_pos=CF_POS,
                  thresholds=tuple(rng.randint(90, 110) for _ in range(model.CHANNELS)))
    values.update(changes)
    return model.Settings(**values)


def poisson(channel, rng, start, stop, mean_ns, heights, dead_ns=0.0):
    time = start + rng.uniform(0.0, mean_ns)
    while time < stop:
        channel.pulses.append((time, rng.uniform(*heights)))
        time += dead_ns + rng.expovariate(1.0 / mean_ns)


def staggered(channels, rng, start_word, pulse_words, spacing_ns, jitter_ns, heights):
    start, stop = ns_of_word(start_word), ns_of_word(start_word + pulse_words)
    time = start + 20.0
    index = 0
    while time < stop:
        channel = channels[index % model.CHANNELS]
        channel.pulses.append((time + rng.uniform(-jitter_ns, jitter_ns), rng.uniform(*heights)))
        time += spacing_ns
        index += 1


def make_case(name, settings, channels, pulse_words, flags, description, references=None, **extra):
    references = references or aligned_references(settings)
    setup = setup_writes(settings, references)
    words = LEAD_WORDS + pulse_words + DRAIN_WORDS
    return Case(name, words, channels, setup, flags, description,
                (LEAD_WORDS, LEAD_WORDS + pulse_words), **extra)


def case_workload(rng):
    settings = base_settings(rng)
    channels = new_channels(rng)
    pulse_words = 5000
    start, stop = ns_of_word(LEAD_WORDS), ns_of_word(LEAD_WORDS + pulse_words)
    for channel in channels:
        poisson(channel, rng, start, stop, 170.0, (250.0, 1700.0))
    return make_case("workload", settings, channels, pulse_words, 0x1,
                     "saturated eight-channel load, learning off")


def case_learn(rng):
    settings = base_settings(rng, learn=0xFF, weight_shift=5)
    channels = new_channels(rng)
    pulse_words = 5000
    staggered(channels, rng, LEAD_WORDS, pulse_words, 43.5, 3.0, (400.0, 1600.0))
    return make_case("learn", settings, channels, pulse_words, 0x4,
                     "eight channels near saturation, learning on, every event accepted",
                     every_event_accepted=True)


def case_flood(rng, flood_channel=5, name="flood"):
    settings = base_settings(rng, enable=1 << flood_channel, learn=1 << flood_channel,
                             target=1500, weight_shift=3)
    channels = new_channels(rng)
    pulse_words = 3000
    stop = ns_of_word(LEAD_WORDS + pulse_words)
    channel = channels[flood_channel]
    time = ns_of_word(LEAD_WORDS) + 10.0
    while time < stop - 700.0:
        for _ in range(4):
            height = rng.uniform(400.0, 900.0)
            channel.pulses.append((time, height))
            # next pulse once this tail is under the pre-crossing margin
            time += DECAY_NS * math.log(height / (settings.pre_margin - 5)) + rng.uniform(4.0, 5.0)
        time += rng.uniform(550.0, 700.0)
    return make_case(name, settings, channels, pulse_words, 0x4,
                     f"channel {flood_channel} alone, bursts of four at the shortest clean spacing, learning on")


def case_flood0(rng):
    return case_flood(rng, flood_channel=0, name="flood0")


def case_edges(rng):
    settings = base_settings(rng, learn=0xFF)
    shifts = [8, 9, 10, -5, -6, -7, 5, -3]
    channels = new_channels(rng)
    pulse_words = 2500
    staggered(channels, rng, LEAD_WORDS, pulse_words, 110.0, 20.0, (400.0, 1600.0))
    return make_case("edges", settings, channels, pulse_words, 0x4,
                     "references shifted so that the peak lands on lag 0 or lag 8, learning on",
                     references=aligned_references(settings, shifts))


def case_pileup(rng):
    settings = base_settings(rng, learn=0xFF, thresholds=(100,) * model.CHANNELS)
    channels = new_channels(rng, noise=1.5)
    pulse_words = 3000
    start, stop = ns_of_word(LEAD_WORDS), ns_of_word(LEAD_WORDS + pulse_words)
    for number, channel in enumerate(channels):
        time = start + 60.0 * number
        kind = number
        while time < stop - 400.0:
            first = time + rng.uniform(0.0, 1.0)
            height = rng.uniform(600.0, 1400.0)
            choice = kind % 4
            if choice == 0:
                # small pulse that dips under the threshold, then a large one
                small = settings.thresholds[0] + rng.uniform(8.0, 14.0)
                channel.pulses += [(first, small), (first + rng.uniform(5.5, 6.5), height)]
            elif choice == 1:
                # second pulse after the first maximum, no new crossing
                channel.pulses += [(first, height), (first + rng.uniform(4.0, 6.0), rng.uniform(300.0, 700.0))]
            elif choice == 2:
                # new crossing on the tail of a large pulse
                big = rng.uniform(1400.0, 1800.0)
                tail = DECAY_NS * math.log(big / 75.0)
                channel.pulses += [(first, big), (first + tail + rng.uniform(-3.0, 3.0), height)]
            else:
                channel.pulses.append((first, height))
            kind += 1
            time += rng.uniform(450.0, 550.0)
    return make_case("pileup", settings, channels, pulse_words, 0x4,
                     "second crossings, second rises and tails, learning on")


def case_stall(rng):
    settings = base_settings(rng)
    channels = new_channels(rng)
    pulse_words = 3000
    start = ns_of_word(LEAD_WORDS)
    dense = (start + ns_of_word(STALL_WORDS[0]), start + ns_of_word(STALL_WORDS[1]))
    stop = start + ns_of_word(pulse_words)
    # The middle third is dense enough to fill the hit FIFO while the bench holds hit_ready low.
    for channel in channels:
        poisson(channel, rng, start, dense[0], 360.0, (300.0, 1600.0))
        poisson(channel, rng, dense[0], dense[1], 160.0, (300.0, 1600.0))
        poisson(channel, rng, dense[1], stop, 360.0, (300.0, 1600.0))
    return make_case("stall", settings, channels, pulse_words, 0x1,
                     "eight channels, learning off, hit_ready held low by the bench")


def case_settings(rng):
    settings = base_settings(rng)
    channels = new_channels(rng)
    pulse_words = 3000
    staggered(channels, rng, LEAD_WORDS, pulse_words, 100.0, 10.0, (300.0, 1600.0))
    case = make_case("settings", settings, channels, pulse_words, 0x2,
                     "eight channels, learning off, TAP and AMP_CUT changed mid-run")
    change_word = LEAD_WORDS + pulse_words // 2
    case.setup += tap_writes(LINEAR_TAPS, change_word)
    case.setup.append((change_word, model.ADDR_AMP_CUT, 0x100 | 0x2C0 << 16))
    case.setup.append((change_word, model.ADDR_APPLY, 1))
    return case


def case_latency(rng):
    settings = base_settings(rng)
    channels = new_channels(rng)
    rounds = 3
    spacing_words = 125
    for round_number in range(rounds):
        for number, channel in enumerate(channels):
            slot = round_number * model.CHANNELS + number
            time = ns_of_word(LEAD_WORDS + slot * spacing_words) + rng.uniform(20.0, 30.0)
            channel.pulses.append((time, rng.uniform(400.0, 1600.0)))
    pulse_words = rounds * model.CHANNELS * spacing_words
    return make_case("latency", settings, channels, pulse_words, 0x0,
                     "isolated pulses, one at a time, learning off")


# Sync words after the first, in words from the start of the pulses. The
# stalled pair is 72 words apart, so a record whose window starts at the
# first of them is still queued, and young enough to pass the age check, when
# the second arrives.
SYNC_OFFSETS = (680, 980, 1236, 1364, 2780, 2852, 3236, 3436, 3500)
STALLED_PAIR = (2780, 2852)
STALL_LEAD_WORDS = 900
STALL_TAIL_WORDS = 12
QUIET_WORDS = (40, 40)
FILL_WORDS = 900
HELD_GAP_WORDS = 160
HELD_CHANNEL = 5
HELD_RELEASE_AGE = 119
HIT_FIFO_RECORDS = 64


def sync_edges(channels, rng, syncs, heights):
    # one window across each sync and one that starts at it
    for number, sync in enumerate(syncs):
        across = channels[(2 * number) % model.CHANNELS]
        at = channels[(2 * number + 1) % model.CHANNELS]
        across.pulses.append((4 * sync - 1.0 + rng.uniform(0.2, 0.8), rng.uniform(*heights)))
        at.pulses.append((4 * sync + 4.0 + rng.uniform(0.2, 1.5), rng.uniform(*heights)))


def case_adc_sync(rng):
    settings = base_settings(rng)
    channels = new_channels(rng)
    syncs = tuple(LEAD_WORDS + offset for offset in SYNC_OFFSETS)
    first, second = (LEAD_WORDS + offset for offset in STALLED_PAIR)
    # hit_ready rises once the new time base has rewritten the ring words of the held windows
    stall = (first - STALL_LEAD_WORDS, second + STALL_TAIL_WORDS)
    pulse_words = SYNC_OFFSETS[-1] + 700
    heights = (300.0, 1600.0)

    # Steady traffic well under the engine's rate, denser while hit_ready is
    # low so that the hit FIFO fills before the first sync of the pair.
    staggered(channels, rng, LEAD_WORDS, stall[0] - LEAD_WORDS, 60.0, 10.0, heights)
    staggered(channels, rng, stall[0], first - QUIET_WORDS[0] - stall[0], 35.0, 5.0, heights)
    restart = second + QUIET_WORDS[1]
    staggered(channels, rng, restart, LEAD_WORDS + pulse_words - restart, 60.0, 10.0, heights)
    sync_edges(channels, rng, [sync for sync in syncs if sync not in (first, second)], heights)

    # one window on every channel that starts at the first sync of the pair
    for channel in channels:
        channel.pulses.append((4 * first + 4.0 + rng.uniform(0.3, 2.5), rng.uniform(700.0, 1600.0)))

    # A second stall fills the hit FIFO with dense traffic. After a quiet gap
    # that ages out every queued record, one window waits alone at its FIFO
    # head until hit_ready rises at an age of HELD_RELEASE_AGE words.
    fill = LEAD_WORDS + pulse_words
    staggered(channels, rng, fill, FILL_WORDS, 35.0, 5.0, heights)
    held = fill + FILL_WORDS + HELD_GAP_WORDS

    # Age 117 falls on a coarse time that is a multiple of 8. A core copy that
    # took the time only in the upper half of each group of eight words would
    # then still show the record eligible for two words after the release.
    while (held - syncs[-1] + model.AGE_LIMIT + 1) % 8:
        held += 1
    channels[HELD_CHANNEL].pulses.append((4 * held + 4.0 + rng.uniform(0.3, 1.5), rng.uniform(700.0, 1600.0)))
    release = held + HELD_RELEASE_AGE

    case = make_case("adc_sync", settings, channels, release - LEAD_WORDS, 0x18,
                     "eight channels, learning off, adc_sync in mid-traffic, hit_ready low across a sync pair, "
                     "one record held until it ages out")
    case.syncs = (0,) + syncs
    case.stalls = (stall, (fill, release))
    case.held = ((HELD_CHANNEL, held),)
    return case


CASES = {
    "workload": case_workload,
    "learn": case_learn,
    "flood": case_flood,
    "flood0": case_flood0,
    "edges": case_edges,
    "pileup": case_pileup,
    "stall": case_stall,
    "settings": case_settings,
    "latency": case_latency,
    "adc_sync": case_adc_sync,
}


# MODEL RUN
@dataclass
class Expected:
    samples: list
    results: list
    alternate: list


def replay_setup(setup):
    registers = model.RegisterFile()
    for word, address, data in setup:
        if word == 0:
            registers.write(address, data)
    first = registers.applied
    seeds = [list(points) for points in registers.reference]
    for word, address, data in setup:
        if word != 0:
            registers.write(address, data)
    return first, registers.applied, seeds


def evaluate(case, rng):
    first, second, seeds = replay_setup(case.setup)
    samples = [render(channel, case.words) for channel in case.channels]
    results = model.run_unit(samples, first, first, seeds, case.syncs)

    # Move the pulse behind each event that misses a cut until none does.
    for _ in range(200):
        if not case.every_event_accepted:
            break
        missed = [(number, event) for number, result in enumerate(results)
                  for event in result.events if not event.accepted]
        if not missed:
            break
        for number in sorted({number for number, _ in missed}):
            channel = case.channels[number]
            crossings = [event.trigger.crossing for index, event in missed if index == number]
            for crossing in crossings:
                earlier = [index for index, pulse in enumerate(channel.pulses) if pulse[0] <= crossing]
                index = earlier[-1] if earlier else 0
                start, height = channel.pulses[index]
                channel.pulses[index] = (start + rng.uniform(-0.5, 0.5), height * rng.uniform(0.9, 1.1))
            samples[number] = render(channel, case.words)
        results = model.run_unit(samples, first, first, seeds, case.syncs)
    else:
        raise RuntimeError(f"{case.name}: events still miss a cut")

    alternate = []
    if case.flags & 0x2:
        alternate = model.run_unit(samples, first, second, seeds, case.syncs)
    mark_held(case, results)
    return Expected(samples, results, alternate)


def stall_end(case, word):
    for first, last in case.stalls:
        if first <= word <= last:
            return last
    return None


# A held record must be dropped when the model ages it out one word before
# hit_ready rises.
def mark_held(case, results):
    for result in results:
        for trigger in result.triggers:
            if (trigger.channel, trigger.first_word) in case.held:
                release = stall_end(case, trigger.post_word)
                trigger.must_drop = release is not None and model.aged_out(trigger, release - 1)


def check(case, expected):
    events = [event for result in expected.results for event in result.events]
    assert events, f"{case.name}: no events"
    lags = {event.lag for event in events}
    rules = {rule for event in events for rule in event.trigger.pileup_rules}

    if case.every_event_accepted:
        assert all(event.folded for event in events), f"{case.name}: an event misses a cut"
    if case.name == "edges":
        assert 0 in lags and 8 in lags, f"edges: lags seen {sorted(lags)}"
        assert not any(event.accepted and event.edge for event in events)
    if case.name == "pileup":
        for rule in ("crossing", "rise", "tail"):
            assert rule in rules, f"pileup: rule {rule} never fires"
        assert not any(event.accepted and event.trigger.pileup for event in events)
    for result in expected.results:
        for event in result.events:
            assert -2048 < min(event.points) and max(event.points) < 2047, f"{case.name}: point at the rail"
    if expected.alternate:
        changed = sum(first.accepted != second.accepted for first, second in paired_events(expected))
        assert changed, f"{case.name}: the accepted bit is the same under both settings"
    if case.name == "adc_sync":
        check_syncs(case, expected)
    if case.held:
        check_held(case, expected)


def check_syncs(case, expected):
    spacings = [later - earlier for earlier, later in zip(case.syncs, case.syncs[1:])]
    assert min(spacings) >= 64, f"adc_sync: syncs {spacings} words apart"
    assert any(spacing % 128 == 0 for spacing in spacings)
    assert any(200 <= spacing < 512 and spacing % 128 for spacing in spacings)
    triggers = [trigger for result in expected.results for trigger in result.triggers]
    flags = [drop_flags(case, trigger) for trigger in triggers]
    assert 0 in flags and 1 in flags and 2 in flags and 3 in flags, f"adc_sync: drop flags {set(flags)}"

    # every channel queues a window that starts at the first sync of the stalled pair
    first, second = (LEAD_WORDS + offset for offset in STALLED_PAIR)
    held = {trigger.channel for trigger in triggers
            if trigger.first_word == first and trigger.post_word < second and trigger.sync_may_drop}
    assert held == set(range(model.CHANNELS)), f"adc_sync: windows at word {first} on channels {sorted(held)}"
    assert case.stalls[0][0] < first and second < case.stalls[0][1]

    across = [trigger for trigger in triggers
              if trigger.first_word < model.time_base(trigger.trigger_word, case.syncs)]
    assert across and all(trigger.sync_may_drop for trigger in across)
    assert any(trigger.coarse_first == 0 and not trigger.sync_may_drop for trigger in triggers)


def check_held(case, expected):
    for result in expected.results:
        triggers = result.triggers
        for number, trigger in enumerate(triggers):
            if (trigger.channel, trigger.first_word) not in case.held:
                continue
            release = stall_end(case, trigger.post_word)
            name = f"{case.name}: held record of channel {trigger.channel} at word {trigger.first_word}"
            assert trigger.must_drop, f"{name} has not aged out a word before the release"
            assert release - trigger.first_word <= model.AGE_LIMIT + 3, f"{name} is released too late"
            assert (trigger.coarse_first + model.AGE_LIMIT + 1) % 8 == 0, f"{name}: misplaced in its group of 8"
            assert number == 0 or model.aged_out(triggers[number - 1], trigger.first_word), \
                f"{name} queues behind another record"
            first = next(first for first, last in case.stalls if last == release)
            filling = [queued for channel in expected.results for queued in channel.triggers
                       if first <= queued.post_word < trigger.first_word]
            assert len(filling) > HIT_FIFO_RECORDS + 1, f"{name}: only {len(filling)} records to fill the hit FIFO"
    marked = [trigger for result in expected.results for trigger in result.triggers if trigger.must_drop]
    assert len(marked) == len(case.held), f"{case.name}: {len(marked)} records must be dropped"


def paired_events(expected):
    for first, second in zip(expected.results, expected.alternate):
        yield from zip(first.events, second.events)


# FILES
def header(name):
    return f"// generated by: python3 model/gen_cases.py --case {name} (do not edit)\n"


def write_lines(path, name, lines):
    with open(path, "w") as handle:
        handle.write(header(name))
        for line in lines:
            handle.write(line + "\n")


def adc_lines(samples, words, syncs):
    for word in range(words):
        value = int(word in syncs) << 384
        for channel in range(model.CHANNELS):
            for position in range(model.SAMPLES_PER_WORD):
                sample = samples[channel][model.SAMPLES_PER_WORD * word + position]
                value |= sample << (48 * channel + 12 * position)
        yield f"{value:097x}"


def hit_lines(results):
    return [f"{event.hit:016x}" for result in results for event in result.events]


# Bit 0: the record may be lost to a sync. Bit 1: it may age out behind a
# stall. A record held until it ages out carries 4 alone: it must be dropped.
def drop_flags(case, trigger):
    if trigger.must_drop:
        return 4
    flags = int(trigger.sync_may_drop)
    if any(first <= trigger.post_word <= last + STALL_REACH_WORDS for first, last in case.stalls):
        flags |= 2
    return flags


def write_case(case, expected, folder):
    folder.mkdir(parents=True, exist_ok=True)
    name = case.name
    results = expected.results

    write_lines(folder / "adc.hex", name, adc_lines(expected.samples, case.words, set(case.syncs)))
    write_lines(folder / "setup.hex", name,
                [f"{word:08x}{address:08x}{data:08x}" for word, address, data in case.setup])
    write_lines(folder / "hits.hex", name, hit_lines(results))
    alt_path = folder / "hits_alt.hex"
    if expected.alternate:
        write_lines(alt_path, name, hit_lines(expected.alternate))
    elif alt_path.exists():
        alt_path.unlink()
    write_lines(folder / "ref.hex", name,
                [f"{model.to_unsigned(point, 32):08x}" for result in results for point in result.reference])
    write_lines(folder / "triggers.hex", name,
                [f"{trigger.post_word:08x}{trigger.record():08x}"
                 for result in results for trigger in result.triggers])
    if case.flags & 0x8:
        write_lines(folder / "drops.hex", name,
                    [f"{drop_flags(case, trigger):x}" for result in results for trigger in result.triggers])
    if case.flags & 0x10:
        write_lines(folder / "stall.hex", name, [f"{word:08x}" for stall in case.stalls for word in stall])

    counts = [case.words, len(case.setup), sum(len(result.events) for result in results)]
    counts += [len(result.triggers) for result in results]
    counts += [result.folds for result in results]
    counts.append(case.flags)
    write_lines(folder / "counts.hex", name, [f"{value:08x}" for value in counts])


def summary(case, expected, folder):
    results = expected.results
    triggers = [len(result.triggers) for result in results]
    folds = [result.folds for result in results]
    span_us = (case.pulse_span[1] - case.pulse_span[0]) * model.SAMPLES_PER_WORD / 1000.0
    rate = sum(triggers) / span_us if span_us else 0.0
    size = sum(path.stat().st_size for path in folder.iterdir())
    events = [event for result in results for event in result.events]
    lags = [0] * model.LAGS
    for event in events:
        lags[event.lag] += 1
    rules = {}
    for event in events:
        for rule in event.trigger.pileup_rules:
            rules[rule] = rules.get(rule, 0) + 1
    alone = {}
    for event in events:
        missed = [name for name, passed in event.checks.items() if not passed]
        if len(missed) == 1:
            alone[missed[0]] = alone.get(missed[0], 0) + 1
    lines = [
        f"{case.name}: {case.description}",
        f"  adc words {case.words}, setup writes {len(case.setup)}, hits {sum(triggers)}, "
        f"flags {case.flags}, size {size / 1024:.0f} KiB",
        f"  triggers per channel {triggers}",
        f"  folds per channel {folds}",
        f"  offered {rate:.1f} events/us over {span_us:.1f} us",
        f"  peak lags {lags}, pile-up rules {rules}, edge {sum(event.edge for event in events)}",
        f"  accepted per channel {[sum(event.accepted for event in result.events) for result in results]}",
        f"  not accepted for one reason only {alone}",
    ]
    if case.syncs != (0,):
        flags = [drop_flags(case, trigger) for result in results for trigger in result.triggers]
        lines.append(f"  syncs at words {list(case.syncs)}, hit_ready low over words {[list(stall) for stall in case.stalls]}")
        lines.append(f"  records by drop flag {[flags.count(value) for value in range(5)]}")
    if expected.alternate:
        pairs = list(paired_events(expected))
        same = sum(first.hit == second.hit for first, second in pairs)
        changed = sum(first.accepted != second.accepted for first, second in pairs)
        lines.append(f"  hits equal under both settings {same}, accepted bit differs in {changed}")
    return "\n".join(lines)


def generate(name, root):
    rng = random.Random(zlib.crc32(name.encode()))
    case = CASES[name](rng)
    expected = evaluate(case, rng)
    check(case, expected)
    folder = root / name
    write_case(case, expected, folder)
    print(summary(case, expected, folder))


def main():
    parser = argparse.ArgumentParser(description="Write the Parkes-CTU test cases.")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--out", type=Path, default=CASE_ROOT)
    arguments = parser.parse_args()
    for name in arguments.case or list(CASES):
        generate(name, arguments.out)


if __name__ == "__main__":
    main()
