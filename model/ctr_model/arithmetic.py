import math

from . import constants as k


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sample_parts(word):
    return signed(word >> 12, 12), signed(word, 12)


# farrow interpolator

def farrow(taps, mu):
    before, s0, s1, after = taps
    v2 = before - s0 - s1 + after
    v1 = -before - s0 + 3 * s1 - after
    a = (v2 * mu) >> 16
    b = ((a + v1) * mu) >> 17
    return s0 + b


def interpolants(history, base, mu):
    """Return (mid_i, mid_q, on_i, on_q) from a snapshot of eight sample words."""
    parts = [sample_parts(word) for word in history]
    on_taps = parts[base - 1:base + 3]
    mid_taps = parts[base - 2:base + 2]
    mid_i = farrow([tap[0] for tap in mid_taps], mu)
    mid_q = farrow([tap[1] for tap in mid_taps], mu)
    on_i = farrow([tap[0] for tap in on_taps], mu)
    on_q = farrow([tap[1] for tap in on_taps], mu)
    return mid_i, mid_q, on_i, on_q


# timing loop

def timing_update(timing, mid_i, mid_q, on_i, on_q):
    """Return the next timing group and whether the base point was clamped."""
    error_raw = (timing['prev_i'] - on_i) * mid_i + (timing['prev_q'] - on_q) * mid_q
    error = error_raw >> k.TIMING_ERROR_SHIFT
    tint = signed(timing['tint'] + (error >> k.TIMING_KI_SHIFT), 20)
    delta = tint + (error >> k.TIMING_KP_SHIFT)
    position = timing['base'] * 65536 + timing['mu'] + delta
    base = position >> 16
    clamped = base < k.BASE_LOW or base > k.BASE_HIGH
    base = min(max(base, k.BASE_LOW), k.BASE_HIGH)
    tlock = timing['tlock']
    tlock += (min(abs(error), 65535) - tlock) >> k.LOCK_AVERAGE_SHIFT
    following = {
        'mu': position & 0xFFFF,
        'base': base,
        'tint': tint,
        'prev_i': on_i,
        'prev_q': on_q,
        'tlock': tlock,
    }
    return following, clamped


# derotator

SINE_TABLE = [round(4095 * math.sin((index + 0.5) * math.pi / 512)) for index in range(256)]


def sine_cosine(phase):
    index = (phase >> 14) & 0xFF
    quadrant = (phase >> 22) & 3
    low = SINE_TABLE[index]
    high = SINE_TABLE[255 - index]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def derotate(y_i, y_q, phase):
    sine, cosine = sine_cosine(phase)
    z_i = (y_i * cosine + y_q * sine + 2048) >> 12
    z_q = (y_q * cosine - y_i * sine + 2048) >> 12
    return z_i, z_q


# carrier loop

def phase_error(angle, mod8):
    if mod8:
        return ((angle + 0x1000) & 0x1FFF) - 0x1000
    return (angle & 0x3FFF) - 0x2000


def decision(angle, mod8):
    """Symbol index of a derotated angle: QPSK quadrant or 8PSK octant."""
    if mod8:
        return ((angle + 0x1000) >> 13) & 7
    return angle >> 14


def carrier_update(phase, freq, clock, error):
    freq = signed(freq + ((error * 256) >> k.CARRIER_KI_SHIFT), 24)
    phase = wrap(phase + freq + ((error * 256) >> k.CARRIER_KP_SHIFT), 24)
    clock += (abs(error) - clock) >> k.LOCK_AVERAGE_SHIFT
    return phase, freq, clock


# acquisition

def next_sequence(seq, ack):
    if seq == (ack + 1) & 15:
        return (ack + 2) & 15
    return (ack + 1) & 15


def acquisition_update(control, index, angle):
    """Apply preamble symbol index to the acquisition fields of a control group."""
    quadrant = k.preamble_quadrant(index)
    phi = wrap(angle - (2 * quadrant + 1) * 0x2000, 16)
    if index == 0:
        control['acq_first'] = phi
        control['acq_prev'] = phi
        control['acq_sum_a'] = 0
        control['acq_sum_d'] = 0
        return
    step = signed(phi - control['acq_prev'], 16)
    control['acq_sum_d'] = signed(control['acq_sum_d'] + step, 21)
    control['acq_sum_a'] = signed(control['acq_sum_a'] + signed(phi - control['acq_first'], 16), 21)
    control['acq_prev'] = phi


def seed_from_sums(control):
    sum_d = control['acq_sum_d']
    seed_freq = signed(sum_d << 3, 24)
    seed_phase = wrap((control['acq_first'] << 8) + (control['acq_sum_a'] << 3) + 132 * sum_d, 24)
    return seed_phase, seed_freq
