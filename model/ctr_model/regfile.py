from .arithmetic import signed, wrap

# (register map word, field, width, signed)
TIMING_FIELDS = [
    (0, 'mu', 16, False),
    (1, 'base', 3, False),
    (2, 'tint', 20, True),
    (3, 'prev_i', 14, True),
    (4, 'prev_q', 14, True),
    (5, 'tlock', 16, False),
]

CARRIER_FIELDS = [
    (8, 'phase', 24, False),
    (9, 'freq', 24, True),
    (10, 'clock', 16, False),
    (11, 'ack', 4, False),
]

CONTROL_FIELDS = [
    (16, 'state', 2, False),
    (17, 'mod8', 1, False),
    (18, 'count', 12, False),
    (19, 'start', 12, False),
    (20, 'index', 12, False),
    (21, 'desc', 4, False),
    (22, 'hist', 1, False),
    (23, 'acq_first', 16, False),
    (24, 'acq_prev', 16, False),
    (25, 'acq_sum_a', 21, True),
    (26, 'acq_sum_d', 21, True),
    (27, 'seed_phase', 24, False),
    (28, 'seed_freq', 24, True),
    (29, 'seq', 4, False),
]

FIELDS = TIMING_FIELDS + CARRIER_FIELDS + CONTROL_FIELDS
FIELD_BY_WORD = {word: (name, width, is_signed) for word, name, width, is_signed in FIELDS}


def empty_group(fields):
    return {name: 0 for _, name, _, _ in fields}


def checked_group(values, fields):
    """Copy a group, refusing any field outside its width."""
    group = {}
    for _, name, width, is_signed in fields:
        value = values[name]
        stored = signed(value, width) if is_signed else wrap(value, width)
        if stored != value:
            raise ValueError(f'{name} = {value} does not fit {width} bits')
        group[name] = value
    return group


class Entry:
    def __init__(self):
        self.timing = empty_group(TIMING_FIELDS)
        self.carrier = empty_group(CARRIER_FIELDS)
        self.control = empty_group(CONTROL_FIELDS)

    def field(self, name):
        for group in (self.timing, self.carrier, self.control):
            if name in group:
                return group[name]
        raise KeyError(name)

    def read_word(self, word):
        """Register map view: signed fields sign-extended to 32 bits, holes read 0."""
        if word not in FIELD_BY_WORD:
            return 0
        name, _, _ = FIELD_BY_WORD[word]
        return wrap(self.field(name), 32)
