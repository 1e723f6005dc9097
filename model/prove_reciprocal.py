#!/usr/bin/env python3
import argparse
import sys

from dca_model import CONTACT_PIXELS_MAX, reciprocal

SUM_LIMIT = 1 << 32
SCALED_MAX = 256 * (SUM_LIMIT - 1)


# RECIPROCALS UNDER TEST

def one_bit_short(n):
    shift = 39 + (n - 1).bit_length()
    return -(-(1 << shift) // n), shift


def plain_26(n):
    return (1 << 26) // n, 26


VARIANTS = {
    'exact': reciprocal,
    'one-bit-short': one_bit_short,
    'plain-26': plain_26,
}


# ONE DIVISOR
#
# Write n r = 2^K + e and X = 256 S = q n + t with 0 <= t < n. Then
# X r / 2^K = q + (t + X e / 2^K) / n. For e >= 0 the floor is q whenever
# (n - 1) + X e / 2^K < n, which holds for every X up to SCALED_MAX exactly when
# SCALED_MAX e < 2^K. For e < 0 the sum S = n gives X r / 2^K < 256 n / n.

def counterexample(n, r, shift):
    candidates = [n] + list(range(SUM_LIMIT - 1, max(SUM_LIMIT - 1 - 2 * n, 0), -1))
    for total in candidates:
        if (256 * total * r) >> shift != (256 * total) // n:
            return total
    return None


def check(n, r, shift):
    error = n * r - (1 << shift)
    if error >= 0 and SCALED_MAX * error < (1 << shift):
        return None
    return counterexample(n, r, shift), error


def main():
    parser = argparse.ArgumentParser(description='exhaustive check of the statistics reciprocal')
    parser.add_argument('--variant', choices=sorted(VARIANTS), default='exact')
    options = parser.parse_args()
    make = VARIANTS[options.variant]

    failures = []
    for n in range(1, CONTACT_PIXELS_MAX + 1):
        r, shift = make(n)
        if options.variant == 'exact' and not ((1 << 40) <= r < (1 << 41) and (n > 1 or r == 1 << 40)):
            failures.append((n, r, shift, None, 'r outside 41 bits'))
            continue
        outcome = check(n, r, shift)
        if outcome is not None:
            total, error = outcome
            failures.append((n, r, shift, total, 'e = %d' % error))

    if not failures:
        print('n = 1 .. %d, S < 2^32: (256 S r) >> K == floor(256 S / n)' % CONTACT_PIXELS_MAX)
        print('PROOF PASS')
        return 0

    for n, r, shift, total, reason in failures[:8]:
        if total is None:
            print('n = %d, K = %d, r = %d: bound not met (%s), no counterexample found' % (
                n, shift, r, reason))
        else:
            got = (256 * total * r) >> shift
            print('n = %d, K = %d, r = %d: S = %d gives %d, exact %d (%s)' % (
                n, shift, r, total, got, (256 * total) // n, reason))
    print('%d of %d divisors fail' % (len(failures), CONTACT_PIXELS_MAX))
    print('PROOF FAIL')
    return 1


if __name__ == '__main__':
    sys.exit(main())
