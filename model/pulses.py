import math

import numpy as np

# LASER AND ADC

PULSE_SIGMA = 0.8               # samples
LANE_OFFSETS = (-1.5, -0.5, 0.5, 1.5)
ADC_MID = 512
ADC_MAX = 1023
AMPLITUDE = 280.0               # codes, interferometer fringe peak
NOISE = 2.0                     # codes rms
JITTER = 0.03                   # samples rms
PHASES = 64
COEF_ONE = 512                  # 1.0 with 9 fractional bits


def pulse_shape(t):
    return np.exp(-0.5 * (np.asarray(t, dtype=float) / PULSE_SIGMA) ** 2)


# INTERPOLATOR TABLES

def lagrange_taps(mu):
    """Cubic Lagrange taps for samples ip-1, ip, ip+1, ip+2 at ip + mu."""
    return (
        -mu * (mu - 1) * (mu - 2) / 6,
        (mu + 1) * (mu - 1) * (mu - 2) / 2,
        -(mu + 1) * mu * (mu - 2) / 2,
        (mu + 1) * mu * (mu - 1) / 6,
    )


def coefficient_taps(phase):
    """Quantized taps of one phase, summing to exactly 1.0."""
    taps = [round(value * COEF_ONE) for value in lagrange_taps(phase / PHASES)]
    inner = 1 if taps[1] >= taps[2] else 2
    taps[inner] += COEF_ONE - sum(taps)
    return taps


def coefficient_rows():
    """Table rows by (table, phase). Table 0 holds taps 1 and 0, table 1 taps 2 and 3."""
    rows = {}
    for phase in range(PHASES):
        taps = coefficient_taps(phase)
        rows[(0, phase)] = ((taps[1] & 0x7FF) << 10) | (taps[0] & 0x3FF)
        rows[(1, phase)] = ((taps[2] & 0x7FF) << 10) | (taps[3] & 0x3FF)
    return rows


def lane_offset_codes():
    return [round(offset * PHASES) & 0xFF for offset in LANE_OFFSETS]


def matched_filter_weights():
    shape = pulse_shape(LANE_OFFSETS)
    return [int(round(127 * value / shape.max())) for value in shape]


def quantizer(amplitude=AMPLITUDE):
    """Shift and offset that map the largest pulse to about 120 of +-128."""
    weights = matched_filter_weights()
    peak = amplitude * float(np.dot(weights, pulse_shape(LANE_OFFSETS)))
    shift = max(0, math.ceil(math.log2(peak / 120)))
    return shift, 128


def detector_gain(amplitude=AMPLITUDE):
    """Mean detector output per sample of timing error, for the fringe's mean |amplitude|."""
    slope = 2 * 1.5 / PULSE_SIGMA ** 2 * float(pulse_shape(1.5))
    return amplitude * 2 / math.pi * slope


def loop_gains(kp_per_pulse=0.018, natural=0.01, amplitude=AMPLITUDE):
    """Kp and Ki for a loop that moves theta by kp_per_pulse of the error each pulse.

    Theta moves by Kp e / 2^20 a pulse and the integrator by Ki e / 2^24 a cycle
    for each pulse. The crossover stays near 0.02 rad a cycle, far below the
    1 / 12 set by the loop latency."""
    gain = detector_gain(amplitude)
    kp = round(kp_per_pulse * 2 ** 20 / gain)
    ki = round(natural ** 2 * 2 ** 24 / gain)
    return min(kp, 255), min(ki, 255)


def step_code(period):
    """LOOP_STEP for a pulse period in samples."""
    return round((period - 4.0) * 65536)


# HEALTH TEST CUTOFFS

def rct_cutoff(entropy_bits, alpha_log2=20):
    return 1 + math.ceil(alpha_log2 / entropy_bits)


def apt_cutoff(entropy_bits, window=512, alpha_log2=20):
    """Smallest count c with P(X >= c) at most 2^-alpha, X binomial, which is
    1 + CRITBINOM(W, 2^-H, 1 - alpha) of NIST SP 800-90B, section 4.4.2."""
    p = 2.0 ** -entropy_bits
    limit = 2.0 ** -alpha_log2
    tail = 1.0
    for count in range(window + 1):
        if tail <= limit:
            return count
        tail -= math.comb(window, count) * p ** count * (1 - p) ** (window - count)
    return window


# PULSE TRAINS

class PulseTrain:
    """Pulse times and fringe amplitudes from a free-running laser.

    The nominal time advances by the period, which may change in steps or
    wander. Each pulse gets white timing jitter, and a random fringe phase
    gives it the amplitude A cos(phi)."""

    def __init__(self, seed, first_sample, count, period, jitter=JITTER,
                 amplitude=AMPLITUDE):
        random = np.random.RandomState(seed)
        self.nominal = first_sample + period * np.arange(count)
        self.times = self.nominal + jitter * random.standard_normal(count)
        self.amplitudes = amplitude * np.cos(random.uniform(0, 2 * math.pi, count))

    def shift_after(self, sample, amount):
        """Phase step of the laser against the ADC clock."""
        later = self.nominal >= sample
        self.times[later] += amount
        self.nominal[later] += amount

    def bend(self, offsets):
        """Add a slow phase excursion, one value a pulse."""
        offsets = np.asarray(offsets, dtype=float)[:len(self.times)]
        self.times[:len(offsets)] += offsets
        self.nominal[:len(offsets)] += offsets

    def hold_amplitude(self, first, last, value):
        """Fixed amplitude and no jitter for pulses first to last."""
        self.amplitudes[first:last + 1] = value
        self.times[first:last + 1] = self.nominal[first:last + 1]


def phase_program(count, segments, lead=()):
    """Phase offsets, one a pulse, from (pulses, change) segments.

    The lead segments run once, then the others repeat. Each change follows a
    raised cosine over its pulses, so the laser's frequency never steps and
    the loop tracks with a small error."""
    offsets = np.zeros(count)
    level = 0.0
    position = 0
    schedule = list(lead)
    while position < count:
        if not schedule:
            schedule = list(segments)
        length, change = schedule.pop(0)
        ramp = change * (1 - np.cos(np.pi * np.arange(1, length + 1) / length)) / 2
        stop = min(position + length, count)
        offsets[position:stop] = level + ramp[:stop - position]
        level += change
        position = stop
    return offsets


def render(first_word, words, trains, noise=NOISE, seed=0):
    """ADC codes of words first_word ... first_word + words - 1, shape (words, 4)."""
    first = 4 * first_word
    length = 4 * words
    signal = np.zeros(length)
    reach = int(math.ceil(5 * PULSE_SIGMA))
    for train in trains:
        times = train.times - first
        inside = (times > -reach) & (times < length + reach)
        times = times[inside]
        amplitudes = train.amplitudes[inside]
        centre = np.floor(times).astype(int)
        for offset in range(-reach, reach + 2):
            index = centre + offset
            keep = (index >= 0) & (index < length)
            np.add.at(signal, index[keep], amplitudes[keep] * pulse_shape(index[keep] - times[keep]))
    random = np.random.RandomState(seed)
    codes = ADC_MID + signal + noise * random.standard_normal(length)
    codes = np.clip(np.rint(codes), 0, ADC_MAX).astype(np.int64)
    return codes.reshape(words, 4)


def pack_words(codes):
    """40-bit ADC words, sample 0 in bits 9:0."""
    codes = np.asarray(codes, dtype=np.int64)
    return codes[:, 0] | (codes[:, 1] << 10) | (codes[:, 2] << 20) | (codes[:, 3] << 30)
