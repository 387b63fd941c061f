from . import constants as k
from .arithmetic import (acquisition_update, carrier_update, derotate, interpolants,
                         next_sequence, phase_error, seed_from_sums, signed, timing_update, wrap)
from .rect_to_polar import rect_to_polar
from .regfile import CARRIER_FIELDS, CONTROL_FIELDS, TIMING_FIELDS, Entry, checked_group

REGISTER_ID = 0x000
REGISTER_CONFIG = 0x001
REGISTER_STATUS = 0x002
REGISTER_QUEUE_LEVEL = 0x003
REGISTER_SEED_PHASE = 0x010
REGISTER_SEED_FREQ = 0x011
REGISTER_SEED_POST = 0x012
ENTRY_BASE = 0x200
DESCRIPTOR_BASE = 0x400
RESULT_BASE = 0x600
PREAMBLE_BASE = 0x800
PREAMBLE_END = 0xE00

VALID_BIT = 1 << 63


def descriptor_word(start, count, mod8, valid=True):
    return (int(valid) << 63) | (int(mod8) << 62) | ((start & 0xFFF) << 12) | (count & 0xFFF)


class UndefinedMemory(Exception):
    pass


class Memory:
    """A macro whose rows are undefined until written. Each write keeps its sample count,
    and each core read its sample count in read_at."""

    def __init__(self, name):
        self.name = name
        self.rows = {}
        self.written_at = {}
        self.read_at = {}

    def read(self, row, stamp=None):
        if row not in self.rows:
            raise UndefinedMemory(f'{self.name} row {row} read before any write')
        if stamp is not None:
            self.read_at.setdefault(row, []).append(stamp)
        return self.rows[row]

    def write(self, row, value, stamp=None):
        """Core writes carry the sample count, register-port writes carry none."""
        self.rows[row] = value
        if stamp is None:
            self.written_at.pop(row, None)
        else:
            self.written_at[row] = stamp

    def forget_since(self, stamp):
        """Drop rows that the core wrote at or after sample count stamp."""
        dropped = [row for row, when in self.written_at.items() if when >= stamp]
        for row in dropped:
            del self.rows[row]
            del self.written_at[row]


class Framing:
    """Stream position, round counter and frame start, also used by the case generator."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.position = None
        self.round = 0
        self.frame_pending = False
        self.frame_valid = False
        self.tag_mismatch = False

    def step(self, frame, tag):
        if self.position is None:
            if tag >= k.CARRIERS:
                self.position = 0
                self.tag_mismatch = True
            else:
                self.position = tag
        else:
            self.position = (self.position + 1) % k.POSITIONS
            if tag != self.position % k.CARRIERS:
                self.tag_mismatch = True

        if self.position == 0:
            if frame or self.frame_pending:
                self.round = 0
                self.frame_valid = True
                self.frame_pending = False
            else:
                self.round = (self.round + 1) % k.ROUND_MODULUS
        elif frame:
            self.frame_pending = True
        return self.position


class Core:
    def __init__(self, trace=False):
        self.descriptors = Memory('descriptor')
        self.results = Memory('result')
        self.preambles = [Memory(f'preamble{m}') for m in range(3)]
        self.accepted = 0
        self.segments = [[]]
        self.burst_starts = []
        self.burst_log = []
        self.trace = [] if trace else None
        self.reset_state()

    def reset_state(self):
        self.framing = Framing()
        self.histories = [[0] * k.HISTORY for _ in range(k.CARRIERS)]
        self.entries = [Entry() for _ in range(k.CARRIERS)]
        self.seed_phase_stage = None
        self.seed_freq_stage = None
        self.descriptor_low = None
        self.throttled = False
        self.queue_full = False

    # core reset

    def core_reset(self):
        """Restart everything but the memories.

        Preamble rows written in the last two rounds may have been cut off by the reset,
        so they become undefined. Descriptor or result writes there are a fault of the case.
        """
        recent = self.accepted - 2 * k.POSITIONS
        for memory in (self.descriptors, self.results):
            if any(when >= recent for when in memory.written_at.values()):
                raise ValueError(f'{memory.name} memory written within two rounds of a core reset')
        for memory in self.preambles:
            memory.forget_since(recent)
        self.reset_state()
        self.segments.append([])

    # input stream

    def accept(self, frame, tag, sample_i, sample_q):
        self.queue_full = False
        position = self.framing.step(frame, tag)
        carrier = position % k.CARRIERS
        history = self.histories[carrier]
        history.pop(0)
        history.append((wrap(sample_i, 12) << 12) | wrap(sample_q, 12))
        self.accepted += 1

        if position % 2:
            self.slot((position - 1) // 2)

    # symbol slot

    def slot(self, carrier):
        entry = self.entries[carrier]
        timing = dict(entry.timing)
        loop = dict(entry.carrier)
        control = dict(entry.control)
        history = list(self.histories[carrier])
        state = control['state']
        burst_start = (state == k.STATE_WAIT and self.framing.frame_valid
                       and self.framing.round == control['start'])
        active = burst_start or state in (k.STATE_PREAMBLE, k.STATE_DATA)
        record = {'carrier': carrier, 'round': self.framing.round, 'state': state,
                  'index': control['index'], 'sample': self.accepted}

        # timing loop
        clamped = False
        on_i = on_q = 0
        if burst_start:
            timing.update(mu=k.MU_START, base=k.BASE_CENTRE, tint=0)
            _, _, on_i, on_q = interpolants(history, timing['base'], timing['mu'])
            timing.update(prev_i=on_i, prev_q=on_q)
            record['index'] = 0
            self.burst_starts.append({'carrier': carrier, 'sample': self.accepted - 1})
        elif active:
            record.update(base=timing['base'], mu=timing['mu'])
            mid_i, mid_q, on_i, on_q = interpolants(history, timing['base'], timing['mu'])
            timing, clamped = timing_update(timing, mid_i, mid_q, on_i, on_q)
        record.update(on_i=on_i, on_q=on_q, clamped=clamped)

        # carrier loop
        if control['seq'] != loop['ack']:
            loop.update(phase=control['seed_phase'], freq=control['seed_freq'], ack=control['seq'])
        angle = magnitude = 0
        if state == k.STATE_DATA:
            z_i, z_q = derotate(on_i, on_q, loop['phase'])
            angle, magnitude = rect_to_polar(z_i, z_q)
            error = phase_error(angle, control['mod8'])
            loop['phase'], loop['freq'], loop['clock'] = carrier_update(
                loop['phase'], loop['freq'], loop['clock'], error)
            record.update(z_i=z_i, z_q=z_q, angle=angle, magnitude=magnitude, error=error)

        # burst control and acquisition
        if clamped:
            control['hist'] = 1
        if state == k.STATE_IDLE:
            self.fetch_descriptor(carrier, control)
        elif burst_start or state == k.STATE_PREAMBLE:
            index = 0 if burst_start else control['index']
            self.capture(carrier, index, history)
            raw_angle, _ = rect_to_polar(on_i, on_q)
            acquisition_update(control, index, raw_angle)
            record['raw_angle'] = raw_angle
            control['state'] = k.STATE_PREAMBLE
            control['index'] = index + 1
            if index == k.PREAMBLE_SYMBOLS - 1:
                control['seed_phase'], control['seed_freq'] = seed_from_sums(control)
                record['seed'] = (control['seed_phase'], control['seed_freq'])
                control['seq'] = next_sequence(control['seq'], entry.carrier['ack'])
                control['state'] = k.STATE_DATA
                control['index'] = 0
                if control['count'] == 0:
                    self.end_burst(carrier, control, timing, loop)
        elif state == k.STATE_DATA:
            index = control['index']
            last = index == control['count'] - 1
            word = ((carrier << 28) | (int(index == 0) << 27) | (int(last) << 26)
                    | (control['mod8'] << 25) | ((angle >> 3) << 12) | ((magnitude >> 1) & 0xFFF))
            self.segments[-1].append(word)
            control['index'] = index + 1
            if last:
                self.end_burst(carrier, control, timing, loop)

        entry.timing = checked_group(timing, TIMING_FIELDS)
        entry.carrier = checked_group(loop, CARRIER_FIELDS)
        entry.control = checked_group(control, CONTROL_FIELDS)
        if self.trace is not None:
            self.trace.append(record)

    def fetch_descriptor(self, carrier, control):
        row = carrier * k.DESCRIPTORS_PER_CARRIER + control['desc']
        word = self.descriptors.read(row, self.accepted)
        if not word & VALID_BIT:
            return
        control['mod8'] = (word >> 62) & 1
        control['start'] = (word >> 12) & 0xFFF
        control['count'] = word & 0xFFF
        control['desc'] = (control['desc'] + 1) % k.DESCRIPTORS_PER_CARRIER
        control['state'] = k.STATE_WAIT
        self.descriptors.write(row, word & ~VALID_BIT, self.accepted)

    def capture(self, carrier, index, history):
        word = (history[6] << 24) | history[7]
        row = (carrier & 3) * 64 + index
        self.preambles[carrier >> 2].write(row, word, self.accepted)

    def end_burst(self, carrier, control, timing, loop):
        desc = (control['desc'] - 1) % k.DESCRIPTORS_PER_CARRIER
        row = carrier * k.DESCRIPTORS_PER_CARRIER + desc
        word = ((1 << 63) | (control['hist'] << 62) | (control['mod8'] << 61) | (carrier << 57)
                | (control['count'] << 45) | ((control['seed_phase'] >> 8) << 29)
                | (loop['clock'] << 13) | (timing['tlock'] >> 3))
        self.results.write(row, word, self.accepted)
        self.burst_log.append({'carrier': carrier, 'row': row, 'record': word,
                               'sample': self.accepted, 'start': control['start'],
                               'count': control['count']})
        control['state'] = k.STATE_IDLE
        control['hist'] = 0

    # symbol queue

    def throttle(self):
        """The queue has held the input back. THROTTLED is set, and a clear cannot take it
        away until the input moves again, since the queue still sets it in every cycle."""
        self.throttled = True
        self.queue_full = True

    # register port

    def read(self, address):
        if address == REGISTER_ID:
            return k.ID_VALUE
        if address == REGISTER_CONFIG:
            return k.CARRIERS | (k.PREAMBLE_SYMBOLS << 8)
        if address == REGISTER_STATUS:
            return (int(self.framing.tag_mismatch) | (int(self.framing.frame_valid) << 1)
                    | (int(self.throttled) << 2))
        if address == REGISTER_QUEUE_LEVEL:
            # the cases read the level only where the queue has drained
            return 0
        if address == REGISTER_SEED_PHASE:
            return self.staged(self.seed_phase_stage)
        if address == REGISTER_SEED_FREQ:
            return wrap(signed(self.staged(self.seed_freq_stage), 24), 32)
        if ENTRY_BASE <= address < DESCRIPTOR_BASE:
            carrier, word = divmod(address - ENTRY_BASE, 32)
            if carrier >= k.CARRIERS:
                return 0
            return self.entries[carrier].read_word(word)
        if DESCRIPTOR_BASE <= address < RESULT_BASE:
            row, half = divmod(address - DESCRIPTOR_BASE, 2)
            return (self.descriptors.read(row) >> (32 * half)) & 0xFFFFFFFF
        if RESULT_BASE <= address < PREAMBLE_BASE:
            row, half = divmod(address - RESULT_BASE, 2)
            return (self.results.read(row) >> (32 * half)) & 0xFFFFFFFF
        if PREAMBLE_BASE <= address < PREAMBLE_END:
            memory, rest = divmod(address - PREAMBLE_BASE, 512)
            row, half = divmod(rest, 2)
            return (self.preambles[memory].read(row) >> (32 * half)) & 0xFFFFFFFF
        return 0

    def staged(self, value):
        if value is None:
            raise UndefinedMemory('seed staging register read before any write')
        return value

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REGISTER_STATUS:
            if data & 1:
                self.framing.tag_mismatch = False
            if data & 4 and not self.queue_full:
                self.throttled = False
        elif address == REGISTER_SEED_PHASE:
            self.seed_phase_stage = data & 0xFFFFFF
        elif address == REGISTER_SEED_FREQ:
            self.seed_freq_stage = data & 0xFFFFFF
        elif address == REGISTER_SEED_POST:
            carrier = data & 15
            if carrier < k.CARRIERS:
                self.post_seed(carrier)
        elif DESCRIPTOR_BASE <= address < RESULT_BASE:
            row, half = divmod(address - DESCRIPTOR_BASE, 2)
            if half == 0:
                self.descriptor_low = data
            else:
                if self.descriptor_low is None:
                    raise UndefinedMemory('descriptor high half written with no low half held')
                self.descriptors.write(row, (data << 32) | self.descriptor_low)
        elif RESULT_BASE <= address < PREAMBLE_BASE:
            # the high half clears the whole row and its data is ignored
            row, half = divmod(address - RESULT_BASE, 2)
            if half:
                self.results.write(row, 0)

    def post_seed(self, carrier):
        entry = self.entries[carrier]
        control = dict(entry.control)
        control['seed_phase'] = self.staged(self.seed_phase_stage)
        control['seed_freq'] = signed(self.staged(self.seed_freq_stage), 24)
        control['seq'] = next_sequence(control['seq'], entry.carrier['ack'])
        entry.control = checked_group(control, CONTROL_FIELDS)

    # outputs

    def output_words(self):
        return [(segment, word) for segment, words in enumerate(self.segments) for word in words]
