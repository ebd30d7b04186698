from dataclasses import dataclass, field

CHANNELS = 8
SAMPLES_PER_WORD = 4
WINDOW_SAMPLES = 13
POINTS = 40
REF_POINTS = 32
LAGS = 9
CENTRE_LAG = 4
ACQUIRE_WORDS = 64
SYNC_REACH_WORDS = 512
AGE_LIMIT = 116

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_APPLY = 0x008
ADDR_STATUS = 0x00C
ADDR_FE_CFG = 0x010
ADDR_RISE = 0x014
ADDR_AMP_CUT = 0x018
ADDR_REF_CFG = 0x01C
ADDR_HITS = 0x020
ADDR_TAP = 0x080
ADDR_CHANNEL = 0x100
ADDR_REF = 0x400

DEFAULT_TAPS = (
    (0, 256, 0, 0),
    (-18, 222, 58, -6),
    (-16, 144, 144, -16),
    (-6, 58, 222, -18),
)

RESET_VALUES = {
    ADDR_CTRL: 0x0000_0000,
    ADDR_FE_CFG: 0x0014_0004,
    ADDR_RISE: 0x0000_0028,
    ADDR_AMP_CUT: 0x07FF_0040,
    ADDR_REF_CFG: 0x0A06_0400,
}


# BIT HELPERS
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def tap_address(phase, tap):
    return ADDR_TAP + 4 * (4 * phase + tap)


def threshold_address(channel):
    return ADDR_CHANNEL + 16 * channel


def ref_address(channel, point):
    return ADDR_REF + 4 * (REF_POINTS * channel + point)


# SETTINGS
@dataclass(frozen=True)
class Settings:
    enable: int = 0
    learn: int = 0
    baseline_shift: int = 4
    pre_margin: int = 20
    rise_threshold: int = 40
    amp_min: int = 64
    amp_max: int = 2047
    target: int = 1024
    weight_shift: int = 6
    cf_pos: int = 10
    taps: tuple = DEFAULT_TAPS
    thresholds: tuple = (100,) * CHANNELS

    def learning(self, channel):
        return bool((self.learn >> channel) & 1)

    def enabled(self, channel):
        return bool((self.enable >> channel) & 1)


def default_register_values():
    values = dict(RESET_VALUES)
    for phase in range(4):
        for tap in range(4):
            values[tap_address(phase, tap)] = to_unsigned(DEFAULT_TAPS[phase][tap], 10)
    for channel in range(CHANNELS):
        values[threshold_address(channel)] = 0x064
    return values


def decode_settings(values):
    ctrl = values[ADDR_CTRL]
    fe_cfg = values[ADDR_FE_CFG]
    amp_cut = values[ADDR_AMP_CUT]
    ref_cfg = values[ADDR_REF_CFG]
    taps = tuple(
        tuple(to_signed(field_of(values[tap_address(phase, tap)], 9, 0), 10) for tap in range(4))
        for phase in range(4)
    )
    thresholds = tuple(field_of(values[threshold_address(channel)], 11, 0) for channel in range(CHANNELS))
    return Settings(
        enable=field_of(ctrl, 7, 0),
        learn=field_of(ctrl, 15, 8),
        baseline_shift=field_of(fe_cfg, 3, 0),
        pre_margin=field_of(fe_cfg, 27, 16),
        rise_threshold=field_of(values[ADDR_RISE], 11, 0),
        amp_min=field_of(amp_cut, 11, 0),
        amp_max=field_of(amp_cut, 27, 16),
        target=field_of(ref_cfg, 10, 0),
        weight_shift=field_of(ref_cfg, 19, 16),
        cf_pos=field_of(ref_cfg, 29, 24),
        taps=taps,
        thresholds=thresholds,
    )


class RegisterFile:
    def __init__(self):
        self.staged = default_register_values()
        self.applied = decode_settings(self.staged)
        self.reference = [[0] * REF_POINTS for _ in range(CHANNELS)]

    def write(self, address, data):
        data = to_unsigned(data, 32)
        if ADDR_REF <= address < ADDR_REF + 4 * REF_POINTS * CHANNELS:
            index = (address - ADDR_REF) // 4
            channel, point = divmod(index, REF_POINTS)
            if self.applied.enabled(channel):
                raise ValueError(f"reference write to enabled channel {channel}")
            self.reference[channel][point] = to_signed(data, 32)
        elif address == ADDR_APPLY:
            if data & 1:
                self.applied = decode_settings(self.staged)
        elif address in self.staged:
            self.staged[address] = data
        else:
            raise ValueError(f"write to unmapped or read-only address 0x{address:03x}")


# FRONT END
@dataclass
class Trigger:
    channel: int
    crossing: int
    baseline: int
    window: list
    pileup_rules: tuple
    time_base: int = 0           # sync word from which the window's first word is counted
    sync_may_drop: bool = False
    must_drop: bool = False      # held at its FIFO head until it ages out

    @property
    def first_sample(self):
        return self.crossing - 4

    @property
    def first_word(self):
        return self.first_sample // SAMPLES_PER_WORD

    @property
    def trigger_word(self):
        return self.crossing // SAMPLES_PER_WORD

    @property
    def coarse_first(self):
        return (self.first_word - self.time_base) & 0xFFFF

    @property
    def offset(self):
        return self.first_sample % SAMPLES_PER_WORD

    @property
    def pileup(self):
        return bool(self.pileup_rules)

    @property
    def post_word(self):
        return (self.crossing + 8) // SAMPLES_PER_WORD

    def record(self):
        return (
            self.coarse_first
            | self.offset << 16
            | self.baseline << 18
            | int(self.pileup) << 30
        )


def pileup_rules(samples, crossing, baseline, threshold, pre_margin, rise_threshold):
    rules = []
    last = crossing + 8

    # second crossing
    for index in range(crossing + 1, last + 1):
        if samples[index - 1] - baseline <= threshold < samples[index] - baseline:
            rules.append("crossing")
            break

    # second rise after the first local maximum
    peak = None
    for index in range(crossing, last):
        if samples[index + 1] <= samples[index]:
            peak = index
            break
    if peak is not None:
        for index in range(peak + 1, last + 1):
            if samples[index] - samples[index - 1] > rise_threshold:
                rules.append("rise")
                break

    # tail of an earlier pulse, x[0] to x[2]
    if any(samples[index] - baseline > pre_margin for index in range(crossing - 4, crossing - 1)):
        rules.append("tail")

    return tuple(rules)


# SYNC
def time_base(word, syncs):
    earlier = [sync for sync in syncs if sync <= word]
    return max(earlier) if earlier else 0


# A record may be lost to a sync when its window starts before the latest
# sync, or when a later sync comes at most SYNC_REACH_WORDS after its
# trigger word. Such a record is delivered in the time base of its first word.
def sync_may_drop(first_word, trigger_word, syncs):
    return any(first_word < sync <= trigger_word + SYNC_REACH_WORDS for sync in syncs)


# AGING
# The core copy of the coarse time lags the ADC side by the two-flop
# synchronizer and the agreement stage, under one word. A record held at its
# FIFO head is therefore popped by the word in which its true age reaches
# AGE_LIMIT + 2, and is never granted from that word on.
def aged_out(trigger, word):
    return word - trigger.first_word >= AGE_LIMIT + 2


def front_end(samples, channel, settings, acquire_words=ACQUIRE_WORDS, syncs=(0,)):
    threshold = settings.thresholds[channel]
    shift = settings.baseline_shift
    words = len(samples) // SAMPLES_PER_WORD
    state = 0
    next_allowed = 0
    window_end = -1
    triggers = []

    for word in range(words):
        start = SAMPLES_PER_WORD * word
        baseline = state >> 8
        acquiring = word < acquire_words

        for index in range(start, start + SAMPLES_PER_WORD):
            if acquiring or index < next_allowed:
                continue
            previous = samples[index - 1] if index > 0 else 0
            if samples[index] - baseline > threshold and previous - baseline <= threshold:
                next_allowed = index + 9
                window_end = index + 8
                if index >= 4 and window_end < len(samples):
                    window = [samples[index - 4 + j] - baseline for j in range(WINDOW_SAMPLES)]
                    rules = pileup_rules(samples, index, baseline, threshold,
                                         settings.pre_margin, settings.rise_threshold)
                    trigger = Trigger(channel, index, baseline, window, rules)
                    trigger.time_base = time_base(trigger.first_word, syncs)
                    trigger.sync_may_drop = sync_may_drop(trigger.first_word, trigger.trigger_word, syncs)
                    triggers.append(trigger)
                break

        # baseline update
        word_samples = samples[start:start + SAMPLES_PER_WORD]
        window_open = window_end >= start
        quiet = all(sample - baseline <= threshold for sample in word_samples)
        if acquiring or (quiet and not window_open):
            state += ((sum(word_samples) << 6) - state) >> shift
            state = to_unsigned(state, 20)

    return triggers


# INTERPOLATOR
def interpolate(window, taps):
    points = [0] * POINTS
    for m in range(10):
        for phase in range(4):
            total = sum(taps[phase][t] * window[m + t] for t in range(4))
            points[4 * m + phase] = saturate((total + 256) >> 9, 12)
    return points


def amplitude(points):
    return max(points)


def cf_anchor(points, amp):
    if amp <= 0:
        return None
    for index, point in enumerate(points):
        if 2 * point >= amp:
            return index


# CORRELATOR
def ref_top(reference):
    return [to_signed(point, 32) >> 20 for point in reference]


def correlate(points, top):
    return [
        to_signed(sum(points[k + lag] * top[k] for k in range(REF_POINTS)), 32)
        for lag in range(LAGS)
    ]


def peak_lag(correlation):
    best = 0
    for lag in range(1, LAGS):
        if correlation[lag] > correlation[best]:
            best = lag
    return best


# FIT
def restoring_divide(dividend, divisor, steps):
    remainder = dividend
    quotient = 0
    for _ in range(steps):
        remainder <<= 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def fit_fraction(correlation, lag):
    if lag == 0 or lag == LAGS - 1:
        return 0, True
    minus = correlation[lag - 1]
    centre = correlation[lag]
    plus = correlation[lag + 1]
    numerator = plus - minus
    denominator = 2 * (2 * centre - minus - plus)
    if denominator == 0:
        return 0, False
    shift = 0
    while (denominator >> shift) >= 1 << 16:
        shift += 1
    quotient = restoring_divide(abs(numerator) >> shift, denominator >> shift, 6)
    quotient = min(quotient, 32)
    return (quotient if numerator > 0 else -quotient), False


def time_stamp(coarse_first, offset, lag, fraction):
    fine = 256 * offset + 64 * (lag - CENTRE_LAG) + fraction
    return to_unsigned((coarse_first << 10) + fine, 26)


# REFERENCE UPDATE
def gain(target, amp):
    return min(0xFFFF, (target * 4096) // amp)


def update_reference(reference, points, offset, gain_value, weight_shift):
    updated = []
    for k in range(REF_POINTS):
        normalized = saturate((points[k + offset] * gain_value) << 8, 32)
        current = reference[k]
        updated.append(to_signed(current + ((normalized - current) >> weight_shift), 32))
    return updated


# HIT RECORD
def pack_hit(time, amp, peak, lag, channel, accepted, pileup, edge):
    return (
        to_unsigned(time, 26)
        | to_unsigned(amp, 12) << 26
        | to_unsigned(saturate(peak >> 13, 16), 16) << 38
        | lag << 54
        | channel << 58
        | int(accepted) << 61
        | int(pileup) << 62
        | int(edge) << 63
    )


def unpack_hit(hit):
    return {
        "time": field_of(hit, 25, 0),
        "amplitude": to_signed(field_of(hit, 37, 26), 12),
        "peak": to_signed(field_of(hit, 53, 38), 16),
        "lag": field_of(hit, 57, 54),
        "channel": field_of(hit, 60, 58),
        "accepted": field_of(hit, 61, 61),
        "pileup": field_of(hit, 62, 62),
        "edge": field_of(hit, 63, 63),
    }


# EVENT
@dataclass
class Event:
    trigger: Trigger
    points: list
    amplitude: int
    anchor: int
    correlation: list
    lag: int
    fraction: int
    edge: bool
    time: int
    accepted: bool
    folded: bool
    hit: int
    gain: int = 0
    checks: dict = field(default_factory=dict)


def cuts(trigger, amp, anchor, edge, settings):
    return {
        "amplitude": amp > 0 and settings.amp_min <= amp <= settings.amp_max,
        "pileup": not trigger.pileup,
        "edge": not edge,
        "anchor": anchor is not None and 0 <= anchor - settings.cf_pos <= LAGS - 1,
    }


def process_event(trigger, reference, settings):
    points = interpolate(trigger.window, settings.taps)
    amp = amplitude(points)
    anchor = cf_anchor(points, amp)
    correlation = correlate(points, ref_top(reference))
    lag = peak_lag(correlation)
    fraction, edge = fit_fraction(correlation, lag)
    time = time_stamp(trigger.coarse_first, trigger.offset, lag, fraction)

    checks = cuts(trigger, amp, anchor, edge, settings)
    accepted = all(checks.values())
    folded = accepted and settings.learning(trigger.channel)
    gain_value = 0
    updated = reference
    if folded:
        gain_value = gain(settings.target, amp)
        updated = update_reference(reference, points, anchor - settings.cf_pos,
                                   gain_value, settings.weight_shift)

    hit = pack_hit(time, amp, correlation[lag], lag, trigger.channel, accepted, trigger.pileup, edge)
    event = Event(trigger, points, amp, anchor, correlation, lag, fraction, edge, time,
                  accepted, folded, hit, gain_value, checks)
    return event, updated


# UNIT
@dataclass
class ChannelResult:
    triggers: list
    events: list
    reference: list
    folds: int


def run_channel(samples, channel, front_settings, core_settings, reference, syncs=(0,)):
    triggers = front_end(samples, channel, front_settings, syncs=syncs)
    events = []
    folds = 0
    for trigger in triggers:
        event, reference = process_event(trigger, reference, core_settings)
        events.append(event)
        folds = min(0xFFFF, folds + int(event.folded))
    return ChannelResult(triggers, events, reference, folds)


def run_unit(samples_by_channel, front_settings, core_settings, references, syncs=(0,)):
    results = []
    for channel in range(CHANNELS):
        if front_settings.enabled(channel):
            result = run_channel(samples_by_channel[channel], channel, front_settings,
                                 core_settings, list(references[channel]), syncs)
        else:
            result = ChannelResult([], [], list(references[channel]), 0)
        results.append(result)
    return results
