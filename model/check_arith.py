#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tof_hist_model import (  # noqa: E402
    BIN_COUNTS, COUNT_MAX, SEED_BITS, SUM_BITS, corrected_count, pileup_correction, reciprocal, seed_table,
)

ERROR_LIMIT = 8.32e-6
DISTANCE_LIMIT = Fraction(105, 100)


def check_reciprocal(table):
    worst = 0.0
    worst_mantissa = None
    above = 0
    for mantissa in range(1 << 15, 1 << 16):
        refined = reciprocal(mantissa, table)
        if refined * mantissa > 1 << 35:
            above += 1
        exact = (1 << 35) / mantissa
        error = (exact - refined) / exact
        if abs(error) > worst:
            worst = abs(error)
            worst_mantissa = mantissa
    return worst, worst_mantissa, above


def check_quotient(table, draws, seed):
    generator = random.Random(seed)
    in_range = 0
    worst = Fraction(0)
    worst_case = None
    for draw in range(draws):
        remaining = generator.randint(1, COUNT_MAX)
        shots = generator.randint(1, COUNT_MAX)
        # half the draws are kept below the clamp, where the bound applies
        limit = COUNT_MAX if draw % 2 else min(COUNT_MAX, COUNT_MAX * remaining // shots)
        raw = generator.randint(0, limit)
        quotient = Fraction(raw * shots, remaining)
        if quotient > COUNT_MAX:
            continue
        in_range += 1
        distance = abs(corrected_count(raw, shots, remaining, table) - quotient)
        if distance > worst:
            worst = distance
            worst_case = (raw, shots, remaining)
    return in_range, worst, worst_case


# EARLY and every raw count at 65,535 give the largest sum S, reached at the last bin
def check_pileup_sum(bins):
    largest = COUNT_MAX * bins
    try:
        counts, clamped = pileup_correction([COUNT_MAX] * bins, COUNT_MAX, COUNT_MAX)
    except AssertionError:
        return largest, False
    return largest, clamped and counts == [COUNT_MAX] * bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bins", type=int, nargs="+", choices=BIN_COUNTS, default=list(BIN_COUNTS))
    parser.add_argument("--seed-bits", type=int, default=SEED_BITS)
    parser.add_argument("--draws", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=20240611)
    arguments = parser.parse_args()

    table = seed_table(arguments.seed_bits)
    print(f"seed table: {len(table)} entries, {table[0]} to {table[-1]}")

    worst, worst_mantissa, above = check_reciprocal(table)
    print(f"reciprocal: largest relative error {worst:.4e} at m = {worst_mantissa}, "
          f"limit {ERROR_LIMIT:.2e}; {above} of 32768 mantissas above 2^35/m")

    in_range, distance, worst_case = check_quotient(table, arguments.draws, arguments.seed)
    print(f"corrected count: {in_range} of {arguments.draws} draws at most {COUNT_MAX}, "
          f"largest distance {float(distance):.4f} at (h, N, D) = {worst_case}, "
          f"limit {float(DISTANCE_LIMIT):.2f}")

    failures = []
    for bins in arguments.bins:
        largest, passed = check_pileup_sum(bins)
        print(f"pileup sum: {bins} bins reach at most {largest:,} at the last bin, limit 2^{SUM_BITS} = {1 << SUM_BITS:,}")
        if largest >= 1 << SUM_BITS or not passed:
            failures.append(f"pileup sum of {bins} bins out of range")
    if worst > ERROR_LIMIT:
        failures.append("reciprocal error above the limit")
    if above:
        failures.append("reciprocal above 2^35/m")
    if distance >= DISTANCE_LIMIT:
        failures.append("corrected count too far from h*N/D")
    if in_range == 0:
        failures.append("no draw in range")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
