from . import constants as k
from .channel import Burst

# a burst needs a full history and its pulse precursor ahead of its first symbol
EARLIEST = 10 * k.POSITIONS


def place_bursts(channel, carrier, requests, rng, fetch_sample=0, earliest=EARLIEST):
    """Place bursts back to back on one carrier's slots.

    Each request is (count, mod8, gap), gap being the rounds left idle after the fetch.
    The first descriptor is fetched by the first slot at or after fetch_sample, and each
    later one by the slot after the previous burst ends. A start round is taken only
    where no earlier waiting slot meets the same round, and never before sample earliest.
    """
    slots = channel.slots(carrier)
    fetch = next(index for index, slot in enumerate(slots) if slot[0] >= fetch_sample)
    bursts = []
    for count, mod8, gap in requests:
        index = fetch + 1 + gap
        while True:
            if index >= len(slots):
                raise ValueError(f'carrier {carrier}: stream too short for its bursts')
            sample, start_round, valid = slots[index]
            waiting = slots[fetch + 1:index]
            if valid and sample >= earliest and not any(seen_valid and seen_round == start_round
                                 for _, seen_round, seen_valid in waiting):
                break
            index += 1
        last = index + k.PREAMBLE_SYMBOLS - 1 + count
        if last >= len(slots):
            raise ValueError(f'carrier {carrier}: burst runs past the stream')
        data = rng.integers(0, 8 if mod8 else 4, size=count)
        burst = Burst(carrier, count, mod8, data, start_round, sample)
        burst.fetch_sample = slots[fetch][0]
        burst.end_sample = slots[last][0]
        bursts.append(burst)
        fetch = last + 1
    return bursts
