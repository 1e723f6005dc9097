import filecmp
import os
import random
import subprocess
import sys

import pytest

import dca_model as dca

HERE = os.path.dirname(os.path.abspath(__file__))


def run_script(name, *arguments, **options):
    return subprocess.run([sys.executable, os.path.join(HERE, name), *arguments],
                          capture_output=True, text=True, **options)


# RECIPROCAL PROOF

def test_proof_passes():
    result = run_script('prove_reciprocal.py')
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == 'PROOF PASS'


@pytest.mark.parametrize('variant', ['one-bit-short', 'plain-26'])
def test_proof_fails_with_short_reciprocal(variant):
    result = run_script('prove_reciprocal.py', '--variant', variant)
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == 'PROOF FAIL'
    assert 'S = ' in result.stdout


def test_reciprocal_width():
    assert dca.reciprocal(1) == (1 << 40, 40)
    for n in (2, 3, 4095):
        r, shift = dca.reciprocal(n)
        assert 1 << 40 <= r < 1 << 41
        assert n * r >= 1 << shift


# STATISTICS

def test_three_full_scale_pixels():
    moments = dca.moments_of([1023] * 3, [1023] * 3)
    assert moments.mean_a == 1023 * 256
    assert moments.caa == moments.cbb == moments.cab == 0

    r = (1 << 26) // 3
    assert (256 * 3069 * r) >> 26 == 1023 * 256 - 1


def test_three_pixel_variance():
    moments = dca.moments_of([1000, 1000, 1001], [500] * 3)
    assert moments.mean_a == 256 * 3001 // 3
    assert moments.mean_b == 500 * 256
    assert moments.caa == 256 * 2 // 9 == 56
    assert abs(moments.caa - 256 * 2 / 9) < 1
    assert moments.cbb == 0
    assert moments.cab == 0


@pytest.mark.parametrize('value', [0, 1, 2, 511, 512, 777, 1000, 1022, 1023])
def test_constant_contacts(value):
    sizes = [1, 2, 3, 5, 7, 255, 256, 1000, 2047, 2048, 4095]
    if value in (1023, 777):
        sizes = range(1, dca.CONTACT_PIXELS_MAX + 1)
    for n in sizes:
        moments = dca.contact_moments(n, n * value, n * value, n * value * value,
                                      n * value * value, n * value * value)
        assert moments.mean_a == moments.mean_b == 256 * value
        assert moments.caa == moments.cbb == moments.cab == 0


def test_moments_within_one_unit():
    rng = random.Random(7)
    for _ in range(300):
        n = rng.choice((2, 3, 5, 17, 100, 4095))
        samples_a = [rng.randint(0, 1023) for _ in range(n)]
        samples_b = [rng.randint(0, 1023) for _ in range(n)]
        moments = dca.moments_of(samples_a, samples_b)
        mean_a = sum(samples_a) / n
        mean_b = sum(samples_b) / n
        caa = sum((a - mean_a) ** 2 for a in samples_a) / n * 256
        cab = sum((a - mean_a) * (b - mean_b) for a, b in zip(samples_a, samples_b)) / n * 256
        assert moments.mean_a == 256 * sum(samples_a) // n
        assert abs(moments.caa - caa) <= 1.0 + 1e-6
        assert abs(moments.cab - cab) <= 1.0 + 1e-6


# SCORING

def contact(mean_a, mean_b):
    return dca.Moments(mean_a, mean_b, 0, 0, 0)


def test_singular_class():
    entry = dca.class_fields(dca.pack_class(400 * 256, 300 * 256, 1024, 0, 0, 144))
    assert dca.score(contact(700 * 256, 300 * 256), entry) == (True, True)
    assert dca.score(contact(400 * 256, 300 * 256 + 1), entry) == (True, False)
    assert dca.score(contact(400 * 256, 302 * 256), entry) == (True, True)


def test_zero_covariance_class():
    entry = dca.class_fields(dca.pack_class(500 * 256, 200 * 256, 0, 0, 0, 144))
    assert dca.score(contact(510 * 256, 200 * 256), entry) == (True, True)
    assert dca.score(contact(500 * 256, 200 * 256), entry) == (True, False)
    assert dca.score(contact(500 * 256 + 48, 200 * 256), entry) == (True, False)
    assert dca.score(contact(500 * 256 + 49, 200 * 256), entry) == (True, True)


def test_negative_determinant():
    entry = dca.class_fields(dca.pack_class(500 * 256, 500 * 256, 0, 0, 512, 144))
    assert dca.score(contact(900 * 256, 100 * 256), entry) == (False, False)
    words = dca.pack_class(500 * 256, 500 * 256, 0, 0, 512, 144)
    block = dca.Block()
    block.class_memory[0:4] = words
    block._score(3, 0, [4, 4000, 400, 4000000, 40000, 400000, False])
    assert block.class_memory[0:4] == words
    assert dca.unpack_record(block.records[0])['unscored'] == 1
    assert block.reg_read(dca.REG_UNSCORED) == 1


def test_min_count_keeps_small_contacts_out_of_the_class():
    words = dca.pack_class(400 * 256, 300 * 256, 900, 900, 100, 144)
    sums = {n: [n, 410 * n, 290 * n, 410 * 410 * n + n, 290 * 290 * n, 410 * 290 * n, False]
            for n in (4, 5)}
    plain = dca.Block()
    gated = dca.Block()
    gated.reg_write(dca.REG_MIN_COUNT, 5)
    for block in (plain, gated):
        block.class_memory[0:4] = words
        block._score(9, 0, list(sums[4]))
    assert gated.class_memory[0:4] == words
    assert plain.class_memory[0:4] != words
    assert gated.records == plain.records
    for address in (dca.REG_CONTACTS, dca.REG_CANDIDATES, dca.REG_UNSCORED):
        assert gated.reg_read(address) == plain.reg_read(address)

    # n equal to MIN_COUNT is not below it
    gated._score(9, 0, list(sums[5]))
    plain.class_memory[0:4] = words
    plain._score(9, 0, list(sums[5]))
    assert gated.class_memory[0:4] == plain.class_memory[0:4] != words

    gated.reg_write(dca.REG_MIN_COUNT, 0)
    gated.class_memory[0:4] = words
    gated._score(9, 0, [1, 410, 290, 410 * 410, 290 * 290, 410 * 290, False])
    assert gated.class_memory[0:4] != words


def test_zero_determinant_is_scored():
    entry = dca.class_fields(dca.pack_class(300 * 256, 200 * 256, 3, 0, 2, 144))
    assert dca.score(contact(302 * 256, 201 * 256), entry) == (True, False)
    assert dca.score(contact(301 * 256, 200 * 256), entry) == (True, True)


def test_class_update_rounding():
    assert dca.blend(0, 8, 4) == 1
    assert dca.blend(0, 7, 4) == 0
    assert dca.blend(0, -8, 4) == 0
    assert dca.blend(0, -9, 4) == -1
    assert dca.blend(100, 37, 0) == 37
    words = dca.pack_class(1000, 2000, 3000, 4000, -5000, 77)
    words[3] |= 0xABC << 40
    updated = dca.update_class(words, dca.Moments(1016, 1984, 3000, 0, 5000), 4)
    entry = dca.class_fields(updated)
    assert entry == dca.ClassEntry(1001, 1999, 3000, 3750, -4375, 77)
    assert updated[3] == words[3]


# REGISTRATION

def test_resample_rounds_half_up():
    plane = [0, 1] * 2
    assert dca.resample(plane, 2, 2, 0, 0, 8, 0) == 1
    assert dca.resample(plane, 2, 2, 0, 0, 7, 0) == 0
    assert dca.resample([5, None, None, None], 2, 2, 0, 0, 0, 0) == 5
    assert dca.resample([5, 6, 7, 8], 2, 2, 1, 1, 16, 16) == 8


def test_fit_line_rule():
    assert dca.fit_line([5, 1, 1, 1, 5], 0) is None
    assert dca.fit_line([5, 1, 1, 2, 5], 0) == -(16 * 1 // 2)
    assert dca.fit_line([5, 1, 9, 1, 5], -1) == -16 - 64 // 24
    assert dca.fit_line([1, 9, 9, 9, 1], -2) == -32
    assert dca.fit_line([1, 9, 9, 9, 1], 2) == 32
    assert dca.fit_line([10, 10, 10, 1, 1], 1) == 16 + 16 * 9 // 18
    assert dca.fit_line([7, 3, 1, 3, 8], 0) == 0
    assert dca.fit_line([9, 8, 1, 2, 9], 0) == 16 * 6 // 16
    assert dca.fit_line([9, 2, 1, 8, 9], 0) == -(16 * 6 // 16)

    # an exact match gives no fraction
    assert dca.fit_line([10, 10, 10, 0, 0], 1) == 16
    assert dca.fit_line([9, 8, 0, 1, 9], 0) == 0


def lag_sums(width, values, fill=1000):
    sums = [[fill] * width for _ in range(5)]
    for (k, j), value in values.items():
        sums[j + 2][k + width // 2] = value
    return sums


def test_minimum_tie_rule():
    for winner, loser in (((2, -2), (0, 0)), ((-1, 2), (1, 1))):
        assert dca.minimum_of(lag_sums(5, {winner: 99, loser: 100})) == winner

    # smaller abs(k), negative k, smaller abs(j), negative j
    for winner, loser in (((0, 2), (1, 0)), ((-1, 0), (1, 0)), ((-2, 1), (2, 0)),
                          ((1, 0), (1, -2)), ((0, -1), (0, 1)), ((1, -2), (1, 2)),
                          ((-1, 1), (1, -1))):
        assert dca.minimum_of(lag_sums(5, {winner: 50, loser: 50})) == winner
    assert dca.minimum_of(lag_sums(5, {})) == (0, 0)
    assert dca.minimum_of(lag_sums(15, {(-7, 2): 9, (7, -2): 9})) == (-7, 2)

    # the largest sum never wins, and ties among the rest go to abs(k) first
    assert dca.minimum_of(lag_sums(5, {(0, 0): 1001})) == (0, -1)


def test_fit_along_the_minimum_row_and_column():
    sums = lag_sums(5, {(0, 0): 60, (-1, 0): 62, (1, 0): 12, (0, 1): 30, (1, 1): 10, (2, 1): 50,
                        (1, 2): 40}, fill=100)
    assert dca.minimum_of(sums) == (1, 1)
    assert dca.fit_sums(sums) == (16 - 16 * 20 // 120, 16 - 16 * 28 // 64)


def literal_sums(se, bse, width, height, lags):
    reach = dca.reach_of(lags)
    sums = [[0] * (2 * reach + 1) for _ in range(5)]
    for y in range(2, height - 2):
        for x in range(reach, width - reach):
            for j in range(-2, 3):
                for k in range(-reach, reach + 1):
                    sums[j + 2][k + reach] += abs((se[y * width + x] >> 2) - (
                        bse[(y + j) * width + x + k] >> 2))
    return sums


@pytest.mark.parametrize('lags, width, height', [(5, 16, 5), (5, 23, 9), (7, 30, 8), (15, 16, 7), (15, 47, 7)])
def test_correlator_matches_definition(lags, width, height):
    rng = random.Random(lags * width)
    se = [rng.randint(0, 1023) for _ in range(width * height)]
    bse = [rng.randint(0, 1023) for _ in range(width * height)]
    assert dca.correlate(se, bse, width, height, lags) == literal_sums(se, bse, width, height, lags)


@pytest.mark.parametrize('lags', [5, 9, 15])
@pytest.mark.parametrize('width', [16, 17, 64])
def test_every_lag_takes_every_pixel(lags, width):
    height = 12
    sums = dca.correlate([8] * (width * height), [4] * (width * height), width, height, lags)
    assert all(value == (width - 2 * dca.reach_of(lags)) * (height - 4) for row in sums for value in row)


def shifted(plane, width, height, sx, sy):
    return [plane[min(max(y - sy, 0), height - 1) * width + min(max(x - sx, 0), width - 1)]
            for y in range(height) for x in range(width)]


@pytest.mark.parametrize('lags', [5, 9])
@pytest.mark.parametrize('sx, sy', [(1, 0), (0, 1), (-1, -1), (2, -2)])
def test_whole_pixel_displacement(lags, sx, sy):
    width, height = 128, 32
    for seed in range(60):
        rng = random.Random(seed)
        se = [rng.randint(0, 1023) for _ in range(width * height)]
        bse = shifted(se, width, height, sx, sy)
        assert dca.fit_offset(se, bse, width, height, lags) == (16 * sx, 16 * sy), seed


@pytest.mark.parametrize('lags', [5, 9, 15])
@pytest.mark.parametrize('sx, sy', [(1, 0), (0, 1), (-1, -1), (2, -2), (0, 0)])
def test_true_lag_sums_to_zero(lags, sx, sy):
    width, height = 64, 12
    reach = dca.reach_of(lags)
    rng = random.Random(lags + 7 * sx + 3 * sy)
    se = [rng.randint(0, 1023) for _ in range(width * height)]
    bse = shifted(se, width, height, sx, sy)

    # columns and rows repeated by the clamp lie outside every partner of R
    sums = dca.correlate(se, bse, width, height, lags)
    assert sums[sy + 2][sx + reach] == 0
    assert all(value > 0 for j, row in enumerate(sums) for k, value in enumerate(row)
               if (k - reach, j - 2) != (sx, sy))
    assert dca.minimum_of(sums) == (sx, sy)

    # the low two bits of a sample never reach the sums
    noisy = [value ^ rng.randint(0, 3) for value in bse]
    assert dca.correlate(se, noisy, width, height, lags) == sums


def stripe_frame(shift, lags, darker):
    width, height = 64, 16
    columns = range(20, 20 + lags)
    se = [140 if x in columns else 100 for y in range(height) for x in range(width)]
    bse = [(140 if x - shift in columns else 100) - darker for y in range(height) for x in range(width)]
    return se, bse, width, height


def unequal_term_sums(se, bse, width, height, lags):
    reach = dca.reach_of(lags)
    sums = [[0] * (2 * reach + 1) for _ in range(5)]
    for j in range(-2, 3):
        for k in range(-reach, reach + 1):
            columns = range(max(0, -k), width - max(0, k))
            sums[j + 2][k + reach] = sum(abs((se[y * width + x] >> 2) - (bse[(y + j) * width + x + k] >> 2))
                                         for y in range(2, height - 2) for x in columns)
    return sums


# A vertical stripe ties every j at the true k, and the fit takes j = 0.
# With BSE darker than SE by the stripe's own contrast and no brightness
# offset yet (the first frame after reset), absolute differences tie the true
# lag with every lag that moves the stripe by less than its width, and the
# tie rule takes k = 0. This is a known miss of the method.
OFFSET_TIE = pytest.mark.xfail(strict=True, reason='brightness offset as large as the edge contrast ties the lags')


@pytest.mark.parametrize('lags, shift', [(9, 3), (5, 1)])
@pytest.mark.parametrize('darker', [0, pytest.param(40, marks=OFFSET_TIE)])
def test_stripe_offset(lags, shift, darker):
    se, bse, width, height = stripe_frame(shift, lags, darker)
    sums = dca.correlate(se, bse, width, height, lags)
    assert dca.fit_sums(sums) == (16 * shift, 0)
    assert (sums[2][dca.reach_of(lags) + shift] == 0) == (darker == 0)

    # with no lag at 0, pairs outside the frame left out move the fraction
    assert (dca.fit_sums(unequal_term_sums(se, bse, width, height, lags))[0] != 16 * shift) == (darker > 0)


# A sparse frame: one stripe four columns wide on a flat background, and the
# same image s columns to the right in BSE, on short frames.
def sparse_frame(lags, height, first_column, shift):
    width = 256
    se = [(560 if first_column <= x < first_column + 4 else 400) + (x + y) % 4
          for y in range(height) for x in range(width)]
    return se, shifted(se, width, height, shift, 0), width


@pytest.mark.parametrize('lags, shift', [(5, 2), (15, 3)])
@pytest.mark.parametrize('height', [6, 8, 12, 24])
@pytest.mark.parametrize('first_column', [30, 52, 220, 221])
def test_sparse_short_frame(lags, shift, height, first_column):
    se, bse, width = sparse_frame(lags, height, first_column, shift)
    assert dca.fit_offset(se, bse, width, height, lags) == (16 * shift, 0)


# Narrow frames still give a fit, at least to the nearest whole pixel.
@pytest.mark.parametrize('lags', [5, 15])
@pytest.mark.parametrize('sx, sy', [(1, 0), (0, 1), (-1, -1), (2, -2)])
def test_narrow_frame(lags, sx, sy):
    height = 24
    for width in range(16, 29):
        rng = random.Random(width + 31 * lags)
        se = [rng.randint(0, 1023) for _ in range(width * height)]
        bse = shifted(se, width, height, sx, sy)
        dx, dy = dca.fit_offset(se, bse, width, height, lags)
        assert (round(dx / 16), round(dy / 16)) == (sx, sy), width


def smooth_canvas(rng, width, height, passes=3):
    plane = [[rng.random() for _ in range(width)] for _ in range(height)]
    for _ in range(passes):
        plane = [[sum(plane[min(max(y + dy, 0), height - 1)][min(max(x + dx, 0), width - 1)]
                      for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9
                  for x in range(width)] for y in range(height)]
    low = min(min(row) for row in plane)
    high = max(max(row) for row in plane)
    return [[(value - low) / (high - low) for value in row] for row in plane]


def detector_pair(canvas, width, height, sx, sy, gain, offset):
    margin = 4
    se = []
    bse = []
    for y in range(height):
        for x in range(width):
            level = 400 + 200 * canvas[y + margin][x + margin]
            moved = 400 + 200 * canvas[y - sy + margin][x - sx + margin]
            se.append(round(level))
            bse.append(min(max(round(gain * moved + offset), 0), 1023))
    return se, bse


def test_brightness_of():
    width, height = 16, 6
    se = [400] * (width * height)
    bse = [400 + 4 * 30] * (width * height)
    assert dca.brightness_of(se, bse, width, height) == 30
    bse[width + 2] += 4 * 16
    bse[4 * width + 2] += 4 * 100
    assert dca.brightness_of(se, bse, width, height) == 31
    assert dca.brightness_of(bse, se, width, height) == -30

    # only the first 16 columns of a 31-wide frame and its first 64 rows count
    width, height = 31, 140
    se = [400] * (width * height)
    bse = [400 + 4 * 30 if index % width < 16 and index < 64 * width else 0
           for index in range(width * height)]
    assert dca.brightness_of(se, bse, width, height) == 30

    # and only the first 2 of 5 rows
    width, height = 16, 5
    se = [400] * (width * height)
    bse = [400 + 4 * 30 if index < 2 * width else 0 for index in range(width * height)]
    assert dca.brightness_of(se, bse, width, height) == 30


# BSE at another gain and level than SE: the brightness offset found on one
# frame lets the next frame's sums find the true lag, which they miss
# without it.
@pytest.mark.parametrize('gain, offset', [(1.0, -100), (1.0, 200), (0.5, 0), (0.8, -50), (1.3, 0)])
def test_brightness_offset_taken_out(gain, offset):
    width, height = 48, 24
    rng = random.Random(int(100 * gain) + offset)
    frames = []
    for _ in range(2):
        canvas = smooth_canvas(rng, width + 8, height + 8)
        frames.append(detector_pair(canvas, width, height, 1, -1, gain, offset))
    brightness = dca.brightness_of(*frames[0], width, height)
    assert dca.minimum_of(dca.correlate(*frames[1], width, height, 5, brightness)) == (1, -1)
    assert dca.minimum_of(dca.correlate(*frames[1], width, height, 5)) != (1, -1)


# A frame with no detail on an axis keeps that axis of the offset.
def test_flat_axis_keeps_offset():
    width, height = 32, 8
    flat = [600] * (width * height)
    assert dca.fit_offset(flat, flat, width, height, previous=(20, -12)) == (20, -12)
    stripe = [800 if 10 <= index % width < 13 else 400 for index in range(width * height)]
    moved = [800 if 11 <= index % width < 14 else 400 for index in range(width * height)]
    assert dca.fit_offset(stripe, moved, width, height, previous=(20, -12)) == (16, -12)


@pytest.mark.parametrize('lags', [5, 15])
def test_correlator_needs_32_bits(lags):
    width, height = 256, 20
    reach = dca.reach_of(lags)
    sums = dca.correlate([1023] * (width * height), [0] * (width * height), width, height, lags)
    assert sums[2][reach] == (width - 2 * reach) * (height - 4) * 255
    assert (width - 2 * reach) * (dca.HEIGHT_MAX - 4) * 255 < 1 << dca.CORRELATOR_BITS
    assert (width - 2 * reach) * (dca.HEIGHT_MAX - 4) * 255 >= 1 << (dca.CORRELATOR_BITS - 1)


# BLOCK

def frame_pairs(se, bse, width):
    pairs = []
    for index in range(len(se)):
        tuser = (1 if index % width == 0 else 0) | (2 if index == 0 else 0)
        pairs.append((dca.pack_pixel(se[index], bse[index]), tuser))
    return pairs


def run_scan(block, pairs, entries):
    for tdata, tuser in pairs:
        block.push_pixel(tdata, tuser)
    for entry in entries:
        block.push_entry(entry)
    block.flush()
    assert block.idle
    assert not block.entries


def frame_view(frames, width, height, entries, offset, lags=dca.LAGS_DEFAULT):
    records = []
    sums = {}
    for number, (se, bse) in enumerate(frames):
        for index in range(width * height):
            entry = entries[number * width * height + index]
            if not entry & (1 << 12):
                continue
            a = se[index]
            b = dca.resample(bse, width, height, index % width, index // width, *offset)
            slot = entry & 0xFF
            total = sums.setdefault(slot, [0] * 6)
            for position, value in enumerate((1, a, b, a * a, b * b, a * b)):
                total[position] += value
            if entry & (1 << 13):
                moments = dca.contact_moments(*sums.pop(slot))
                records.append((total[0], moments.mean_a, moments.mean_b, slot))
        if height >= dca.FIT_HEIGHT_MIN:
            offset = dca.fit_offset(se, bse, width, height, lags)
    return records, offset


def test_block_matches_frame_view():
    rng = random.Random(11)
    width, height = 24, 9
    size = width * height
    frames = []
    for _ in range(3):
        se = [rng.randint(0, 1023) for _ in range(size)]
        bse = [se[(i - 1) if i % width else i] for i in range(size)]
        frames.append((se, bse))
    entries = []
    for number in range(3):
        for index in range(size):
            slot = index // 40 + 8 * number
            entries.append(dca.pack_entry(slot, 0, index < 200, index % 40 == 39))

    block = dca.Block()
    block.class_memory[0:4] = dca.pack_class(0, 0, 100, 100, 0, 4095)
    block.reg_write(dca.REG_GEOMETRY, (height << 16) | width)
    block.reg_write(dca.REG_OFFSET, 0x00F0_0013)
    pairs = sum((frame_pairs(se, bse, width) for se, bse in frames), [])
    run_scan(block, pairs, entries)

    expected, offset = frame_view(frames, width, height, entries, (0x13, -16))
    got = [dca.unpack_record(word) for word in block.records]
    assert [(r['n'], r['mean_a'], r['mean_b'], r['slot']) for r in got] == expected
    assert block.reg_read(dca.REG_OFFSET) == ((offset[1] & 0xFF) << 16) | (offset[0] & 0xFF)
    assert block.reg_read(dca.REG_FRAMES) == 3
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE


def test_marker_errors_keep_map_paired():
    width, height = 16, 4
    size = width * height
    se = list(range(size))
    pairs = frame_pairs(se, se, width)
    broken = list(pairs)
    broken[20] = (broken[20][0], dca.TUSER_SOL)
    stream = [(0, 0)] + broken + pairs[:30] + pairs
    entries = [dca.pack_entry(1, 0, 1, i == size - 1) for i in range(size)] * 3

    block = dca.Block()
    block.reg_write(dca.REG_GEOMETRY, (height << 16) | width)
    run_scan(block, stream, entries)
    records = [dca.unpack_record(word) for word in block.records]
    assert [r['n'] for r in records] == [size] * 3
    assert [r['frame_error'] for r in records] == [1, 1, 0]
    assert block.reg_read(dca.REG_FRAMES) == 3
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE | dca.STATUS_MARKER
    block.reg_write(dca.REG_STATUS, dca.STATUS_MARKER)
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE


@pytest.mark.parametrize('place, error', [(-1, 0), (0, 1)])
def test_flush_taints_from_the_first_padding_step(place, error):
    width, height = 16, 4
    size = width * height
    pairs = frame_pairs([7] * size, [7] * size, width)
    boundary = size + 40 - dca.delay_steps(width)
    entries = [0] * (2 * size)
    entries[boundary + place] = dca.pack_entry(3, 0, 1, 1)

    block = dca.Block()
    block.reg_write(dca.REG_GEOMETRY, (height << 16) | width)
    run_scan(block, pairs + pairs[:40], entries)
    records = [dca.unpack_record(word) for word in block.records]
    assert [(r['n'], r['frame_error']) for r in records] == [(1, error)]
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE


def geometry_scan(width, height, frames):
    rng = random.Random(width * height)
    size = width * height
    pairs = []
    for _ in range(frames):
        se = [rng.randint(0, 1023) for _ in range(size)]
        pairs += frame_pairs(se, shifted(se, width, height, 1, 0), width)
    entries = [dca.pack_entry(i // 40 % 4, 0, 1, i % 40 == 39) for i in range(frames * size)]
    return pairs, entries


def geometry_block(width, height):
    block = dca.Block()
    block.class_memory[0:4] = dca.pack_class(0, 0, 100, 100, 0, 4095)
    block.reg_write(dca.REG_GEOMETRY, (height << 16) | width)
    return block


@pytest.mark.parametrize('stray', [0, 3])
def test_geometry_holds_from_the_first_accepted_pair(stray):
    pairs, entries = geometry_scan(32, 6, 2)
    plain = geometry_block(32, 6)
    run_scan(plain, pairs, entries)

    # pairs held at the input, or dropped for want of start of frame
    block = geometry_block(32, 6)
    head = [(tdata, 0) for tdata, _ in pairs[:stray]] or pairs[:4]
    for tdata, tuser in head:
        block.push_pixel(tdata, tuser)
    held = dca.STATUS_IDLE | dca.STATUS_MARKER if stray else 0
    assert block.reg_read(dca.REG_STATUS) == held
    block.reg_write(dca.REG_STATUS, dca.STATUS_MARKER)
    block.reg_write(dca.REG_GEOMETRY, (9 << 16) | 16)
    assert block.reg_read(dca.REG_GEOMETRY) == (9 << 16) | 16
    run_scan(block, pairs[0 if stray else 4:], entries)
    assert block.records == plain.records
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE

    # the next scan takes the written size
    pairs, entries = geometry_scan(16, 9, 1)
    run_scan(block, pairs, entries)
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE
    assert len(block.records) == len(plain.records) + 3


# R has columns at every width, and a frame of H < 5 leaves OFFSET as it was.
@pytest.mark.parametrize('width, height, fitted', [(16, 8, True), (28, 8, True), (16, 4, False)])
def test_fit_needs_rows(width, height, fitted):
    rng = random.Random(width)
    se = [rng.randint(0, 1023) for _ in range(width * height)]
    block = dca.Block(lags=15)
    block.reg_write(dca.REG_GEOMETRY, (height << 16) | width)
    block.reg_write(dca.REG_OFFSET, (0xF0 << 16) | 0x25)
    run_scan(block, frame_pairs(se, shifted(se, width, height, -3, 1), width), [0] * (width * height))
    assert block.reg_read(dca.REG_FRAMES) == 1
    offset = block.reg_read(dca.REG_OFFSET)
    assert (offset != (0xF0 << 16) | 0x25) == fitted
    if fitted:
        dx, dy = dca.signed(offset & 0xFF, 8), dca.signed((offset >> 16) & 0xFF, 8)
        assert (round(dx / 16), round(dy / 16)) == (-3, 1)


@pytest.mark.parametrize('stray', [1, 16])
def test_flush_ends_a_drop(stray):
    pairs, entries = geometry_scan(16, 4, 1)
    block = geometry_block(16, 4)
    for tdata, _ in pairs[:stray]:
        block.push_pixel(tdata, 0)
    block.flush()
    assert block.reg_read(dca.REG_CTRL) == 0
    block.reg_write(dca.REG_STATUS, dca.STATUS_MARKER)
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE

    block.push_pixel(pairs[5][0], 0)
    assert block.reg_read(dca.REG_STATUS) == dca.STATUS_IDLE | dca.STATUS_MARKER
    run_scan(block, pairs, entries)
    assert len(block.records) == 1
    assert block.reg_read(dca.REG_FRAMES) == 1


def test_contact_spacing_is_checked():
    block = dca.Block()
    block.reg_write(dca.REG_GEOMETRY, (4 << 16) | 16)
    pairs = frame_pairs([1] * 64, [1] * 64, 16)
    entries = [dca.pack_entry(i % 2, 0, 1, i in (10, 20)) for i in range(64)]
    with pytest.raises(dca.ModelError):
        run_scan(block, pairs, entries)


def test_default_lags():
    block = dca.Block()
    assert block.reg_read(dca.REG_ID) == 0x0DCA0105
    block.reg_write(dca.REG_OFFSET, (0xE0 << 16) | 32)
    block.reg_write(dca.REG_OFFSET, 33)
    block.reg_write(dca.REG_OFFSET, 0xDF)
    assert block.reg_read(dca.REG_OFFSET) == (0xE0 << 16) | 32
    block.reg_write(dca.REG_OFFSET, 0xE0)
    assert block.reg_read(dca.REG_OFFSET) == 0xE0


def test_registers():
    block = dca.Block(lags=11)
    assert block.reg_read(dca.REG_ID) == 0x0DCA010B
    for address, value in dca.reset_values(11).items():
        if address != dca.REG_CLASS_LO:
            assert block.reg_read(address) == value
    block.reg_write(dca.REG_OFFSET, (0xE0 << 16) | 80)
    assert block.reg_read(dca.REG_OFFSET) == (0xE0 << 16) | 80
    block.reg_write(dca.REG_OFFSET, 81)
    block.reg_write(dca.REG_OFFSET, 33 << 16)
    assert block.reg_read(dca.REG_OFFSET) == (0xE0 << 16) | 80
    block.reg_write(dca.REG_GEOMETRY, (3 << 16) | 64)
    block.reg_write(dca.REG_GEOMETRY, (8 << 16) | 257)
    assert block.reg_read(dca.REG_GEOMETRY) == dca.GEOMETRY_RESET
    block.reg_write(dca.REG_CLASS_INDEX, 0x47)
    block.reg_write(dca.REG_CLASS_LO, 0x11223344)
    block.reg_write(dca.REG_CLASS_HI, 0x55667788)
    assert block.class_memory[7] == 0x5566778811223344
    assert block.reg_read(dca.REG_CLASS_HI) == 0
    assert block.reg_read(dca.REG_CLASS_LO) == 0x11223344
    assert block.reg_read(dca.REG_CLASS_HI) == 0x55667788
    block.class_memory[0] = 1
    block.reset()
    assert block.class_memory[0] == 1


def test_min_count_register():
    block = dca.Block()
    assert block.reg_read(dca.REG_MIN_COUNT) == 0
    block.reg_write(dca.REG_MIN_COUNT, 0xFFFFFFFF)
    assert block.reg_read(dca.REG_MIN_COUNT) == 0xFFF
    block.reg_write(dca.REG_MIN_COUNT | 3, 0xABCD1234)
    assert block.reg_read(dca.REG_MIN_COUNT | 2) == 0x234
    block.reg_write(0x38, 7)
    assert block.reg_read(0x38) == 0
    assert block.reg_read(dca.REG_FORGET) == dca.FORGET_RESET
    block.reset()
    assert block.reg_read(dca.REG_MIN_COUNT) == 0


# GENERATOR

def test_generator_is_reproducible(tmp_path):
    for folder in ('first', 'second'):
        result = run_script('gen_cases.py', '--case', 'moments', '--case', 'flush',
                            '--out', str(tmp_path / folder))
        assert result.returncode == 0, result.stderr
    for name in ('moments.hex', 'flush.hex'):
        assert filecmp.cmp(tmp_path / 'first' / name, tmp_path / 'second' / name, shallow=False)
        with open(tmp_path / 'first' / name) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith('// ')
        assert lines[-1].startswith('09')
        assert all(len(line) == 24 for line in lines if not line.startswith('//'))
