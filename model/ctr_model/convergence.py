import math
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import constants as k
from .arithmetic import decision
from .channel import Channel
from .core import Core, descriptor_word
from .plan import place_bursts

WORKERS = 4


def turns_apart(a, b):
    return (a - b + 0.5) % 1.0 - 0.5


def descriptor_rows(bursts_by_carrier):
    """Descriptor rows from ring index 0, each carrier's list closed by an invalid row."""
    rows = []
    for carrier, bursts in sorted(bursts_by_carrier.items()):
        base = carrier * k.DESCRIPTORS_PER_CARRIER
        for index, burst in enumerate(bursts):
            rows.append((base + index, descriptor_word(burst.start_round, burst.count, burst.mod8)))
        rows.append((base + len(bursts), descriptor_word(0, 0, 0, valid=False)))
    return rows


def measure(core, burst, settle=64):
    """Symbol errors, seed errors and timing error of one burst against its channel."""
    records = [record for record in core.trace
               if record['carrier'] == burst.carrier
               and burst.start_sample <= record['sample'] - 1 <= burst.end_sample]
    errors = 0
    delivered = 0
    seed = None
    timing = []
    for record in records:
        symbol = (record['sample'] - 1 - burst.start_sample) // k.POSITIONS
        if 'angle' in record:
            delivered += 1
            errors += int(decision(record['angle'], burst.mod8) != burst.data[record['index']])
        if 'seed' in record:
            seed = record['seed']
        if 'mu' in record:
            estimate = record['base'] + record['mu'] / 65536
            timing.append(estimate - burst.true_position(symbol))
    timing = np.array(timing[settle:] if len(timing) > settle else timing)
    report = {
        'carrier': burst.carrier, 'count': burst.count, 'mod8': burst.mod8, 'ppm': burst.ppm,
        'offset': burst.offset, 'delivered': delivered, 'errors': errors,
        'timing_rms': float(np.sqrt(np.mean(timing ** 2))) if len(timing) else 0.0,
        'timing_peak': float(np.max(np.abs(timing))) if len(timing) else 0.0,
        'timing_mean': float(np.mean(timing)) if len(timing) else 0.0,
    }
    if seed is not None:
        report['phase_error'] = turns_apart(seed[0] / 2 ** 24, burst.true_phase(k.PREAMBLE_SYMBOLS))
        report['frequency_error'] = seed[1] / 2 ** 24 - burst.true_frequency()
    ends = [entry for entry in core.burst_log
            if entry['carrier'] == burst.carrier and entry['sample'] - 1 == burst.end_sample]
    if ends:
        report['hist'] = (ends[0]['record'] >> 62) & 1
    return report


def trial(snr_db, mod8, count, bursts_per_carrier=1, ppm=0.0, seed=1, offsets=None, frequency=0.004,
          gain_db=0.0):
    """All carriers with bursts at one SNR. Returns one report per burst."""
    rng = np.random.default_rng(seed)
    rounds = 12 + bursts_per_carrier * (count + k.PREAMBLE_SYMBOLS + 8)
    channel = Channel(rounds * k.POSITIONS, rng)
    channel.add_frame(0)
    placed = {}
    for carrier in range(k.CARRIERS):
        requests = [(count, mod8, 2)] * bursts_per_carrier
        placed[carrier] = place_bursts(channel, carrier, requests, rng)
        for number, burst in enumerate(placed[carrier]):
            offset = offsets[number] if offsets else rng.uniform(-0.5, 0.5)
            channel.add_burst(burst, offset, ppm, rng.uniform(0, 2 * math.pi),
                              rng.uniform(-frequency, frequency), rng.uniform(-gain_db, gain_db))
        channel.add_noise(carrier, snr_db)

    core = Core(trace=True)
    for row, word in descriptor_rows(placed):
        core.write(0x400 + 2 * row, word & 0xFFFFFFFF)
        core.write(0x401 + 2 * row, word >> 32)
    for sample in channel.samples():
        core.accept(*sample)
    return [measure(core, burst) for burst in channel.bursts]


def symbol_error_rate(mod8, snr_db):
    """Coherent symbol error rate on an AWGN channel, for comparison."""
    ratio = 10 ** (snr_db / 10)
    if mod8:
        return math.erfc(math.sqrt(ratio) * math.sin(math.pi / 8))
    p = 0.5 * math.erfc(math.sqrt(ratio / 2))
    return 2 * p - p * p


def _run(arguments):
    return arguments, trial(**arguments)


def study():
    """Print the convergence figures: symbol errors, drift, and acquisition seeds."""
    jobs = []
    for mod8, levels in ((0, (9, 10, 12, 20)), (1, (15, 16, 18, 20))):
        for snr_db in levels:
            jobs.append(dict(snr_db=snr_db, mod8=mod8, count=250, bursts_per_carrier=4, seed=11 + snr_db))
    for ppm in (200, -200):
        for mod8, snr_db in ((0, 12), (1, 18)):
            for offsets in ((-0.45,), (0.45,)):
                jobs.append(dict(snr_db=snr_db, mod8=mod8, count=2048, ppm=ppm, seed=31, offsets=offsets))
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        results = list(pool.map(_run, jobs))

    print(f'Symbol errors and seeds, 40 bursts of 250 symbols on {k.CARRIERS} carriers, '
          'timing offset within half a sample, frequency within 0.004 turn per symbol')
    print(f'{"mod":>5} {"Es/N0":>6} {"symbols":>8} {"errors":>7} {"SER":>9} {"AWGN SER":>9} {"lost":>5} '
          f'{"phase rms":>10} {"freq rms":>10} {"timing rms":>11}')
    for arguments, reports in results:
        if arguments.get('ppm'):
            continue
        symbols = sum(report['count'] for report in reports)
        errors = sum(report['errors'] for report in reports)
        phase = math.sqrt(np.mean([report['phase_error'] ** 2 for report in reports])) * 360
        frequency = math.sqrt(np.mean([report['frequency_error'] ** 2 for report in reports]))
        timing = math.sqrt(np.mean([report['timing_rms'] ** 2 for report in reports]))
        lost = sum(report['errors'] > report['count'] // 10 for report in reports)
        print(f'{"8PSK" if arguments["mod8"] else "QPSK":>5} {arguments["snr_db"]:>4} dB {symbols:>8} {errors:>7} '
              f'{errors / symbols:>9.2e} {symbol_error_rate(arguments["mod8"], arguments["snr_db"]):>9.2e} {lost:>5} '
              f'{phase:>8.2f} deg {frequency:>10.5f} {timing:>7.3f} smp')

    print()
    print(f'Drift, 2,048-symbol bursts on {k.CARRIERS} carriers, timing error after 64 symbols in samples')
    print(f'{"ppm":>5} {"mod":>5} {"Es/N0":>6} {"start":>6} {"errors":>7} {"hist":>5} '
          f'{"mean":>7} {"rms":>6} {"peak":>6}')
    for arguments, reports in results:
        if not arguments.get('ppm'):
            continue
        errors = sum(report['errors'] for report in reports)
        hist = sum(report.get('hist', 1) for report in reports)
        print(f'{arguments["ppm"]:>+5} {"8PSK" if arguments["mod8"] else "QPSK":>5} '
              f'{arguments["snr_db"]:>4} dB {3.5 + arguments["offsets"][0]:>6.2f} {errors:>7} {hist:>5} '
              f'{np.mean([r["timing_mean"] for r in reports]):>+7.3f} '
              f'{math.sqrt(np.mean([r["timing_rms"] ** 2 for r in reports])):>6.3f} '
              f'{max(r["timing_peak"] for r in reports):>6.3f}')
