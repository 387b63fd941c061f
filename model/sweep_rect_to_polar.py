#!/usr/bin/env python3
"""Exhaustive check of rect_to_polar() against floating-point atan2 and hypot."""

import argparse
import multiprocessing
import sys
import time

import numpy as np

from ctr_model import rect_to_polar as converter

LIMIT = 1 << (converter.INPUT_BITS - 1)
TURN = 1 << converter.ANGLE_BITS


def sweep_rows(first_row, last_row):
    x = np.repeat(np.arange(first_row, last_row, dtype=np.int64), 2 * LIMIT)
    y = np.tile(np.arange(-LIMIT, LIMIT, dtype=np.int64), last_row - first_row)
    angle, magnitude = converter.rect_to_polar(x, y)

    exact = np.arctan2(y, x) * (TURN / (2 * np.pi))
    angle_error = np.remainder(angle - exact + TURN / 2, TURN) - TURN / 2
    magnitude_error = magnitude - np.hypot(x, y)
    origin = (x == 0) & (y == 0)
    angle_error[origin] = 0.0
    magnitude_error[origin] = 0.0

    worst = int(np.argmax(np.abs(angle_error)))
    low = int(np.argmin(magnitude_error))
    high = int(np.argmax(magnitude_error))
    origin_wrong = int(np.count_nonzero(origin & ((angle != 0) | (magnitude != 0))))
    return {
        "angle": (abs(float(angle_error[worst])), int(x[worst]), int(y[worst])),
        "angle_over": int(np.count_nonzero(np.abs(angle_error) > 1.0)),
        "magnitude_low": (float(magnitude_error[low]), int(x[low]), int(y[low])),
        "magnitude_high": (float(magnitude_error[high]), int(x[high]), int(y[high])),
        "magnitude_max": int(magnitude.max()),
        "origin_wrong": origin_wrong,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4,
                        help="worker processes (default 4)")
    parser.add_argument("--rows", type=int, default=128,
                        help="x values per chunk (default 128)")
    arguments = parser.parse_args()

    chunks = [(row, min(row + arguments.rows, LIMIT))
              for row in range(-LIMIT, LIMIT, arguments.rows)]
    start = time.monotonic()
    if arguments.jobs > 1:
        with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
            results = pool.starmap(sweep_rows, chunks, chunksize=1)
    else:
        results = [sweep_rows(*bounds) for bounds in chunks]
    seconds = time.monotonic() - start

    angle = max(result["angle"] for result in results)
    angle_over = sum(result["angle_over"] for result in results)
    low = min(result["magnitude_low"] for result in results)
    high = max(result["magnitude_high"] for result in results)
    magnitude_max = max(result["magnitude_max"] for result in results)
    origin_wrong = sum(result["origin_wrong"] for result in results)

    print(f"inputs checked      {(2 * LIMIT) ** 2} in {seconds:.1f} s")
    print(f"worst angle error   {angle[0]:.4f} LSB at x={angle[1]} y={angle[2]}")
    print(f"angle errors > 1    {angle_over}")
    print(f"magnitude error     {low[0]:+.4f} LSB at x={low[1]} y={low[2]}, "
          f"{high[0]:+.4f} LSB at x={high[1]} y={high[2]}")
    print(f"largest magnitude   {magnitude_max}")
    print(f"origin mismatches   {origin_wrong}")

    failures = []
    if angle_over:
        failures.append("angle error above one LSB")
    if origin_wrong:
        failures.append("(0, 0) does not give (0, 0)")
    if low[0] < converter.MAGNITUDE_ERROR_LOW or high[0] > converter.MAGNITUDE_ERROR_HIGH:
        failures.append("magnitude error outside "
                        f"{converter.MAGNITUDE_ERROR_LOW}..{converter.MAGNITUDE_ERROR_HIGH} LSB")
    if magnitude_max >= 1 << converter.MAGNITUDE_BITS:
        failures.append("magnitude overflows its width")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
