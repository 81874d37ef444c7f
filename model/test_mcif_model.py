# ============================================================================
# test_mcif_model.py : tests of the luma filter model
# ============================================================================

import hashlib
import random
import time

import pytest

from model.mcif_model import (
    Registers, TAPS_DEFAULT, average, bilinear, blur_vector, boost, filter_frame,
    filter_pixel, flush_end, gain, geometry_supported, kept_reliability,
    line_gap_minimum, noise, outer_offset, output_line_edges, pixel_fields, pixel_word,
    reciprocal, shorten, split_position, step_zero_edges, tap_geometry, tap_positions,
    vector_fields, window_at, window_column,
)
from model.mcif_model import rel_low_blocks, reliability_floored

ALL_TAPS = (7, 9, 11, 13)
SEED     = 20240


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def word(vx, vy, rel):
    return (rel << 20) | ((vy & 0x3FF) << 10) | (vx & 0x3FF)


def sgn_of(value):
    return (value > 0) - (value < 0)


def flat_window(value):
    return [[value] * 17 for _ in range(7)]


def put(window, r, c, value):
    window[r + 3][c + 8] = value


def filtering(**fields):
    values = dict(enable=1, gain=255, duty=255, noise_shift=2, margin=0)
    values.update(fields)
    return Registers(**values)


def horizontal_taps_window(centre, outer):
    # Centre 3x3 at the centre value, so the noise measure is 0
    window = flat_window(outer)
    for r in (-1, 0, 1):
        for c in (-1, 0, 1):
            put(window, r, c, centre)
    return window


# Vector that puts the 9 taps on whole columns -4 to 4 of row 0. With DUTY
# 64 the blur is |vx| = 128, the outer offset 64 (4 pixels) and
# px(k) = 64 k / 4 = 16 k, so every fraction is 0.
WHOLE_COLUMN_WORD = word(128, 0, 15)
WHOLE_COLUMN_DUTY = 64


# ----------------------------------------------------------------------------
# Constants and decoding
# ----------------------------------------------------------------------------

def test_defaults_are_reset_values():
    regs = Registers()
    assert (regs.enable, regs.width, regs.height, regs.hblank) == (0, 3840, 2160, 560)
    assert (regs.duty, regs.gain, regs.noise_shift, regs.margin) == (255, 16, 2, 0)
    assert TAPS_DEFAULT == 9


def test_reciprocal_table():
    # round(65536 / N): 9362.3, 7281.8, 5957.8, 5041.2
    assert [reciprocal(n) for n in ALL_TAPS] == [9362, 7282, 5958, 5041]


def test_pixel_packing():
    assert pixel_word(0x3FF, 0x155) == 0x557FF
    assert pixel_fields(0x557FF) == (0x3FF, 0x155)


def test_supported_geometry():
    assert geometry_supported(24, 8) and geometry_supported(3840, 4088)
    assert geometry_supported(48, 16)
    assert not geometry_supported(32, 8)
    assert not geometry_supported(3864, 8)
    assert not geometry_supported(24, 12)
    assert not geometry_supported(24, 4096)


def test_vector_fields_are_signed():
    assert vector_fields(word(-1, -512, 15)) == (-1, -512, 15)
    assert vector_fields(word(511, 1, 0)) == (511, 1, 0)
    assert vector_fields(0x3FF | (0x200 << 10) | (0x8 << 20)) == (-1, -512, 8)


# ----------------------------------------------------------------------------
# Cases that pass the luma unchanged
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("taps", ALL_TAPS)
@pytest.mark.parametrize("centre, outer", [(1000, 23), (23, 1000)], ids=["bright", "dark"])
def test_zero_vector_passes(taps, centre, outer):
    # Every tap reads P[0][0], so S = N * 16 * centre. For N = 13 and centre
    # 1000 the average is 13 * 16000 * 5041 + 32768 = 1048560768, that is
    # 15999.77 * 65536, so A = 15999 and e = 16000 + floor(255 * 1 / 16)
    # = 16015. The clamp to max t = 16000 brings it back to 1000.
    window = horizontal_taps_window(centre, outer)
    _, geometry = tap_geometry(word(0, 0, 15), 255, taps)
    assert all(position == (0, 0, 0, 0) for position in geometry)
    assert filter_pixel(window, word(0, 0, 15), filtering(), taps) == centre


def test_average_of_equal_taps_can_fall_short():
    assert average([16000] * 13, 13) == 15999


def test_reliability_zero_passes():
    # q = 0, so g = 0 and e = C. With rel 15 the same pixel gives 733
    # (see the boost cases below).
    window = horizontal_taps_window(600, 400)
    regs = filtering(duty=WHOLE_COLUMN_DUTY, gain=16, margin=200)
    assert filter_pixel(window, word(128, 0, 0), regs) == 600
    assert filter_pixel(window, word(128, 0, 15), regs) == 733


def test_gain_zero_passes():
    window = horizontal_taps_window(600, 400)
    regs = filtering(duty=WHOLE_COLUMN_DUTY, gain=0, margin=200)
    assert filter_pixel(window, WHOLE_COLUMN_WORD, regs) == 600


def test_enable_zero_passes():
    window = horizontal_taps_window(600, 400)
    regs = filtering(enable=0, duty=WHOLE_COLUMN_DUTY, gain=16, margin=200)
    assert filter_pixel(window, WHOLE_COLUMN_WORD, regs) == 600

    rng = random.Random(SEED)
    luma = [[rng.randrange(1024) for _ in range(48)] for _ in range(16)]
    vectors = [[rng.randrange(1 << 24) for _ in range(6)] for _ in range(2)]
    regs = Registers(enable=0, width=48, height=16, gain=255, noise_shift=7)
    luma_out, _ = filter_frame(luma, luma, vectors, regs)
    assert luma_out == luma


def test_zero_vectors_pass_frame():
    rng = random.Random(SEED + 1)
    luma = [[rng.randrange(1024) for _ in range(48)] for _ in range(16)]
    vectors = [[0] * 6 for _ in range(2)]
    regs = Registers(enable=1, width=48, height=16, gain=255, noise_shift=7)
    luma_out, _ = filter_frame(luma, luma, vectors, regs)
    assert luma_out == luma


# ----------------------------------------------------------------------------
# Reliability threshold (REL_MIN)
# ----------------------------------------------------------------------------

# The pixel of test_reliability_zero_passes. Its noise measure is 0, so g = q,
# and with C = 9600 and A = 7467 any reliability from 1 up lifts it above 600.
CENTRE_LUMA = 600


def rel_min_window():
    return horizontal_taps_window(CENTRE_LUMA, 400)


def rel_min_registers(rel_min):
    return filtering(duty=WHOLE_COLUMN_DUTY, gain=16, margin=200, rel_min=rel_min)


def gain_before_rel_min(register_gain, rel, noise_measure, noise_shift):
    q = rel + rel // 8
    a = 64 - min(64, noise_measure >> noise_shift)
    return register_gain * q * a // 1024


def test_rel_min_default_is_zero():
    assert Registers().rel_min == 0
    assert filtering().rel_min == 0


def test_rel_min_zero_gain_unchanged():
    for rel in range(16):
        assert kept_reliability(rel) == rel and kept_reliability(rel, 0) == rel
        for register_gain in (0, 1, 16, 100, 255):
            for noise_measure in (0, 1, 85, 256, 1023):
                for shift in range(8):
                    want = gain_before_rel_min(register_gain, rel, noise_measure, shift)
                    assert gain(register_gain, rel, noise_measure, shift) == want
                    assert gain(register_gain, rel, noise_measure, shift, 0) == want


def rel_min_frames():
    rng = random.Random(SEED + 300)
    frames = []
    for index, taps in enumerate(ALL_TAPS):
        luma = [[rng.randrange(1024) if index % 2
                 else (x * 29 + y * 53 + (x // 5) * 300) % 1024
                 for x in range(48)] for y in range(16)]
        vectors = [[rng.randrange(1 << 24) for _ in range(6)] for _ in range(2)]
        regs = Registers(enable=1, width=48, height=16, duty=rng.randrange(256),
                         gain=rng.randrange(256), noise_shift=rng.randrange(8),
                         margin=rng.randrange(64))
        frames.append((luma, vectors, regs, taps))
    return frames


# SHA-256 of the output luma of rel_min_frames(), as computed by the model of
# revisions A and B
REL_MIN_ZERO_DIGEST = "d3afb554f72cfd2c17ae6d154aee63f322f85ca15b30d102ebc6c59cc5ce6ecf"


def test_rel_min_zero_frames_unchanged():
    digest = hashlib.sha256()
    changed = 0
    for luma, vectors, regs, taps in rel_min_frames():
        assert regs.rel_min == 0
        luma_out, _ = filter_frame(luma, luma, vectors, regs, taps)
        regs.rel_min = 0
        assert filter_frame(luma, luma, vectors, regs, taps)[0] == luma_out
        digest.update(repr(luma_out).encode())
        changed += sum(a != b for out, row in zip(luma_out, luma) for a, b in zip(out, row))
    assert digest.hexdigest() == REL_MIN_ZERO_DIGEST
    assert changed > 0


@pytest.mark.parametrize("rel_min", range(1, 16))
def test_rel_min_boundary(rel_min):
    window = rel_min_window()
    filtered = filter_pixel(window, word(128, 0, rel_min), rel_min_registers(0))
    assert filtered > CENTRE_LUMA

    # Reliabilities REL_MIN and REL_MIN - 1
    regs = rel_min_registers(rel_min)
    assert filter_pixel(window, word(128, 0, rel_min), regs) == filtered
    assert filter_pixel(window, word(128, 0, rel_min - 1), regs) == CENTRE_LUMA

    # Gain over every reliability
    register_gain, noise_measure, shift = 200, 40, 1
    for rel in range(16):
        want = (0 if rel < rel_min
                else gain_before_rel_min(register_gain, rel, noise_measure, shift))
        assert gain(register_gain, rel, noise_measure, shift, rel_min) == want


def test_rel_min_fifteen():
    window = rel_min_window()
    regs = rel_min_registers(15)
    for rel in range(15):
        assert kept_reliability(rel, 15) == 0
        assert filter_pixel(window, word(128, 0, rel), regs) == CENTRE_LUMA
    assert kept_reliability(15, 15) == 15
    assert filter_pixel(window, word(128, 0, 15), regs) == 733


def test_rel_min_above_every_rel_passes_frame():
    rng = random.Random(SEED + 301)
    luma = [[(x * 37 + y * 91) % 61 + 560 * (((x // 5) + (y // 4)) & 1) + 150
             for x in range(48)] for y in range(16)]
    base = dict(enable=1, width=48, height=16, duty=200, gain=255, noise_shift=7)

    # Reliabilities 0 to 9 only
    vectors = [[word(rng.randrange(-80, 81), rng.randrange(-30, 31), (block + 6 * row) % 10)
                for block in range(6)] for row in range(2)]

    # REL_MIN above every reliability
    for rel_min in (10, 15):
        luma_out, _ = filter_frame(luma, luma, vectors, Registers(rel_min=rel_min, **base))
        assert luma_out == luma

    # REL_MIN 9 filters reliability 9 only
    luma_out, _ = filter_frame(luma, luma, vectors, Registers(rel_min=9, **base))
    reference, _ = filter_frame(luma, luma, vectors, Registers(**base))
    for y in range(16):
        for x in range(48):
            rel = vector_fields(vectors[y // 8][x // 8])[2]
            assert luma_out[y][x] == (reference[y][x] if rel >= 9 else luma[y][x])
    assert luma_out != luma


def test_rel_min_frame_splits_blocks():
    luma = [[(x * 37 + y * 91) % 61 + 560 * (((x // 5) + (y // 4)) & 1) + 150
             for x in range(96)] for y in range(16)]

    # Reliabilities 0 to 15 over the blocks
    vectors = [[word((block * 29 + row * 53) % 161 - 80, (block * 13 + row * 31) % 61 - 30,
                     (block + 12 * row) % 16) for block in range(12)] for row in range(2)]

    base = dict(enable=1, width=96, height=16, duty=230, gain=200, noise_shift=7)
    reference, _ = filter_frame(luma, luma, vectors, Registers(**base), 13)
    for rel_min in (1, 6, 9, 15):
        regs = Registers(rel_min=rel_min, **base)
        luma_out, _ = filter_frame(luma, luma, vectors, regs, 13)
        kept = dropped = 0
        for y in range(16):
            for x in range(96):
                rel = vector_fields(vectors[y // 8][x // 8])[2]
                if rel < rel_min:
                    assert luma_out[y][x] == luma[y][x]
                    dropped += reference[y][x] != luma[y][x]
                else:
                    assert luma_out[y][x] == reference[y][x]
                    kept += reference[y][x] != luma[y][x]

        # REL_MIN 1 changes nothing, because reliability 0 passes anyway.
        assert kept > 0 and (dropped > 0) == (rel_min > 1)
        assert (luma_out == reference) == (rel_min == 1)


def test_rel_min_field_is_four_bits():
    # Bits above [3:0] are ignored (16 acts as 0, 0x14 as 4)
    window = rel_min_window()
    assert filter_pixel(window, word(128, 0, 3), rel_min_registers(16)) == \
        filter_pixel(window, word(128, 0, 3), rel_min_registers(0))
    assert filter_pixel(window, word(128, 0, 3), rel_min_registers(0x14)) == CENTRE_LUMA


# ----------------------------------------------------------------------------
# Reliability floor status (REL_LOW)
# ----------------------------------------------------------------------------

def test_rel_low_follows_the_floor():
    for rel_min in range(16):
        for rel in range(16):
            floored = rel != 0 and kept_reliability(rel, rel_min) == 0
            assert reliability_floored(rel, rel_min) == floored


def test_rel_low_never_at_rel_min_zero_or_one():
    for rel_min in (0, 1):
        assert not any(reliability_floored(rel, rel_min) for rel in range(16))


def test_rel_low_never_for_reliability_zero():
    assert not any(reliability_floored(0, rel_min) for rel_min in range(16))
    assert rel_low_blocks([[0] * 6, [word(5, -3, 0)] * 6], 15) == []


def test_rel_low_boundary():
    for rel_min in range(2, 16):
        assert reliability_floored(rel_min - 1, rel_min)
        assert not reliability_floored(rel_min, rel_min)


def test_rel_low_field_is_four_bits():
    # As for the gain, bits above [3:0] of REL_MIN are ignored.
    assert not reliability_floored(3, 16)
    assert reliability_floored(3, 0x14) and not reliability_floored(4, 0x14)


def test_rel_low_blocks_of_frame():
    vectors = [[word(10 * block, -block, rel) for block, rel in enumerate((0, 1, 5, 6, 15, 2))],
               [word(-7, 3, rel) for rel in (6, 0, 9, 4, 1, 6)]]
    assert rel_low_blocks(vectors, 6) == [(0, 1), (0, 2), (0, 5), (1, 3), (1, 4)]
    assert rel_low_blocks(vectors, 0) == rel_low_blocks(vectors, 1) == []
    assert len(rel_low_blocks(vectors, 15)) == 9


def test_rel_low_blocks_are_the_unfiltered_ones():
    luma = [[(x * 37 + y * 91) % 61 + 560 * (((x // 5) + (y // 4)) & 1) + 150
             for x in range(96)] for y in range(16)]
    vectors = [[word((block * 29 + row * 53) % 161 - 80, (block * 13 + row * 31) % 61 - 30,
                     (block + 12 * row) % 16) for block in range(12)] for row in range(2)]
    base = dict(enable=1, width=96, height=16, duty=230, gain=200, noise_shift=7)
    reference, _ = filter_frame(luma, luma, vectors, Registers(**base), 13)

    # Row 0 holds reliabilities 0 to 11, row 1 12 to 15 and 0 to 7
    for rel_min, count in ((2, 2), (6, 10), (9, 15), (15, 21)):
        luma_out, _ = filter_frame(luma, luma, vectors, Registers(rel_min=rel_min, **base), 13)
        low = set(rel_low_blocks(vectors, rel_min))
        assert len(low) == count
        for row, block in low:
            lines = range(8 * row, 8 * row + 8)
            columns = range(8 * block, 8 * block + 8)
            assert all(luma_out[y][x] == luma[y][x] for y in lines for x in columns)
            assert any(reference[y][x] != luma[y][x] for y in lines for x in columns)


# ----------------------------------------------------------------------------
# Blur vector and shortening
# ----------------------------------------------------------------------------

def test_blur_and_outer_offset():
    # 200 * 255 / 64 = 796.9 and 40 * 255 / 64 = 159.4, halved to 398 and 79
    assert blur_vector(200, 40, 255) == (796, 159)
    assert blur_vector(-200, -40, 255) == (-796, -159)
    assert outer_offset(796, 159) == (398, 79)
    assert outer_offset(-796, -159) == (-398, -79)
    assert blur_vector(1, -1, 63) == (0, 0)


def test_shorten_x_dominant():
    # 47 * 398 = 18706 >= 127 * 79 = 10033, so sx = 127 and
    # sy = floor(127 * 79 / 398) = floor(10033 / 398) = 25 (25.2)
    assert shorten(398, 79) == (127, 25)
    # 127 * 59 = 7493, 7493 / 300 = 24.98, truncated to 24
    assert shorten(300, 59) == (127, 24)


def test_shorten_y_dominant():
    # vx 30, vy 100: bx = 7650 / 64 = 119, by = 25500 / 64 = 398, so (59, 199).
    # 47 * 59 = 2773 < 127 * 199 = 25273, so sy = 47 and
    # sx = floor(47 * 59 / 199) = floor(2773 / 199) = 13 (13.9)
    assert outer_offset(*blur_vector(30, 100, 255)) == (59, 199)
    assert shorten(59, 199) == (13, 47)


@pytest.mark.parametrize("signs", [(1, 1), (-1, 1), (1, -1), (-1, -1)])
def test_shorten_keeps_signs(signs):
    x_sign, y_sign = signs
    assert shorten(x_sign * 398, y_sign * 79) == (x_sign * 127, y_sign * 25)
    assert shorten(x_sign * 59, y_sign * 199) == (x_sign * 13, y_sign * 47)
    assert shorten(x_sign * 1020, 0) == (x_sign * 127, 0)
    assert shorten(0, y_sign * 1020) == (0, y_sign * 47)


def test_shorten_at_reach_is_unchanged():
    # DUTY 64 gives b = v, so vx 254 and vy 94 give exactly (127, 47)
    assert outer_offset(*blur_vector(254, -94, 64)) == (127, -47)
    assert shorten(127, -47) == (127, -47)
    assert shorten(128, 0) == (127, 0)
    assert shorten(0, 48) == (0, 47)


def test_full_scale_vector():
    # -512 * 255 / 64 = -2040, halved to -1020 on both axes. 47 * 1020 is
    # below 127 * 1020, so sy = -47 and sx = -floor(47 * 1020 / 1020) = -47
    assert outer_offset(*blur_vector(-512, -512, 255)) == (-1020, -1020)
    assert shorten(-1020, -1020) == (-47, -47)


# ----------------------------------------------------------------------------
# Tap positions
# ----------------------------------------------------------------------------

def test_tap_positions_worked():
    # sx = 127, sy = 25, M = 4: px = floor(127 k / 4) = 0 31 63 95 127,
    # py = floor(25 k / 4) = 0 6 12 18 25
    positions = tap_positions(127, -25, 9)
    assert positions[4:] == [(0, 0), (31, -6), (63, -12), (95, -18), (127, -25)]
    assert positions[:4] == [(-127, 25), (-95, 18), (-63, 12), (-31, 6)]


def test_split_position():
    assert split_position(127) == (7, 15)
    assert split_position(-127) == (-8, 1)
    assert split_position(-16) == (-1, 0)
    assert split_position(-1) == (-1, 15)
    assert split_position(47) == (2, 15)
    assert split_position(-47) == (-3, 1)


# ----------------------------------------------------------------------------
# Bilinear taps
# ----------------------------------------------------------------------------

def test_bilinear_half_fraction():
    # top = 100 * 8 + 200 * 8 = 2400, bottom = 300 * 8 + 401 * 8 = 5608,
    # t = (2400 * 8 + 5608 * 8 + 8) / 16 = 64072 / 16 = 4004.5, so 4004
    window = flat_window(0)
    put(window, -2, -3, 100)
    put(window, -2, -2, 200)
    put(window, -1, -3, 300)
    put(window, -1, -2, 401)
    assert bilinear(window, -3, 8, -2, 8) == 4004


def test_bilinear_rounding():
    # fx 3, fy 5: top = 100 * 13 + 200 * 3 = 1900, bottom = 300 * 13 +
    # 400 * 3 = 5100, t = (1900 * 11 + 5100 * 5 + 8) / 16 = 46408 / 16 = 2900.5
    window = flat_window(0)
    put(window, 2, 7, 100)
    put(window, 2, 8, 200)
    put(window, 3, 7, 300)
    put(window, 3, 8, 400)
    assert bilinear(window, 7, 3, 2, 5) == 2900


def test_bilinear_centre_is_sixteen_times_sample():
    window = flat_window(5)
    put(window, 0, 0, 1023)
    assert bilinear(window, 0, 0, 0, 0) == 16368


# ----------------------------------------------------------------------------
# Average, noise and gain
# ----------------------------------------------------------------------------

def test_average_nine_taps():
    # S = 16 * (100 + ... + 108) = 14976, 14976 * 7282 + 32768 = 109088000,
    # that is 1664.55 * 65536, so A = 1664
    assert average([16 * value for value in range(100, 109)], 9) == 1664


def test_average_full_scale():
    # 9 * 16368 * 7282 + 32768 = 1072758752, 32 short of 16369 * 65536
    assert average([16368] * 9, 9) == 16368


def test_noise_known_neighbourhood():
    # 95 - 10 = 85. The 1023 outside the 3x3 must not count.
    window = flat_window(1023)
    for r, row in zip((-1, 0, 1), ((10, 20, 30), (40, 50, 60), (70, 80, 95))):
        for c, value in zip((-1, 0, 1), row):
            put(window, r, c, value)
    assert noise(window) == 85


def test_gain_worked():
    # n 85, shift 2: a = 64 - 21 = 43. rel 15: q = 16, g = 16 * 16 * 43 / 1024 = 10.75
    assert gain(16, 15, 85, 2) == 10
    # rel 7: q = 7, g = 16 * 7 * 43 / 1024 = 4.7
    assert gain(16, 7, 85, 2) == 4
    # rel 8: q = 9, a = 64, g = 255 * 9 * 64 / 1024 = 143.4
    assert gain(255, 8, 0, 2) == 143
    assert gain(255, 15, 0, 0) == 255
    assert gain(255, 15, 256, 2) == 0
    # n 1023, shift 7: a = 64 - 7 = 57, g = 255 * 16 * 57 / 1024 = 227.1
    assert gain(255, 15, 1023, 7) == 227


# ----------------------------------------------------------------------------
# Boost and clamp
# ----------------------------------------------------------------------------

# Taps on columns -4 to 4 read 400 400 400 600 600 600 400 400 400, so
# S = 16 * 4200 = 67200 and A = (67200 * 7282 + 32768) / 65536 = 7467.4,
# so 7467. rel 15, GAIN 16, n 0: g = 16 * 16 * 64 / 1024 = 16. Then
# e = 9600 + floor(16 * (9600 - 7467) / 16) = 11733, or 733 unclamped.
@pytest.mark.parametrize("margin, expected", [
    (0,   600),     # hi = 9600
    (5,   605),     # hi = 9680, (9680 + 8) / 16 = 605.5
    (100, 700),     # hi = 11200
    (200, 733),     # hi = 12800, e passes
])
def test_boost_clamp(margin, expected):
    window = horizontal_taps_window(600, 400)
    regs = filtering(duty=WHOLE_COLUMN_DUTY, gain=16, margin=margin)
    assert filter_pixel(window, WHOLE_COLUMN_WORD, regs) == expected


def test_clamp_to_full_scale_bright():
    # S = 3 * 16368 = 49104, A = 5456. g = 255.
    # e = 16368 + 255 * 10912 / 16 = 190278, hi = 16368 + 16368, Y' = 2046
    window = horizontal_taps_window(1023, 0)
    regs = filtering(duty=WHOLE_COLUMN_DUTY, margin=1023)
    assert filter_pixel(window, WHOLE_COLUMN_WORD, regs) == 1023


def test_clamp_to_full_scale_dark():
    # S = 6 * 16368 = 98208, A = 10912. e = floor(255 * -10912 / 16) = -173910,
    # lo = -16368, Y' = floor(-16360 / 16) = -1023
    window = horizontal_taps_window(0, 1023)
    regs = filtering(duty=WHOLE_COLUMN_DUTY, margin=1023)
    assert filter_pixel(window, WHOLE_COLUMN_WORD, regs) == 0


def test_boost_floors_negative_quotient():
    # g * (C - A) = -129, floor(-129 / 16) = -9, so e = 1591 and
    # (1591 + 8) / 16 = 99.9. Truncation would give 1592 and 100.
    assert boost(1600, 1729, 1, [1500, 1800], 0) == 99
    assert boost(1600, 1728, 1, [1500, 1800], 0) == 100


def test_boost_below_zero_clamps():
    # lo = 0 - 16, so e' = -16 and floor((-16 + 8) / 16) = -1, clamped to 0
    assert boost(0, 1000, 255, [0, 2000], 1) == 0


# ----------------------------------------------------------------------------
# Edge replication
# ----------------------------------------------------------------------------

CORNERS = {(0, 0): 100, (23, 0): 200, (0, 7): 300, (23, 7): 400}


def corner_frame():
    luma = [[500] * 24 for _ in range(8)]
    for (x, y), value in CORNERS.items():
        luma[y][x] = value
    return luma


@pytest.mark.parametrize("corner", sorted(CORNERS))
def test_window_replicates_corners(corner):
    x, y = corner
    window = window_at(corner_frame(), x, y)
    value = CORNERS[corner]
    outward_columns = range(-8, 1) if x == 0 else range(0, 9)
    outward_rows = range(-3, 1) if y == 0 else range(0, 4)
    inward_column = 1 if x == 0 else -1
    inward_row = 1 if y == 0 else -1
    for r in outward_rows:
        for c in outward_columns:
            assert window[r + 3][c + 8] == value
        assert window[r + 3][inward_column + 8] == 500
    for c in outward_columns:
        assert window[inward_row + 3][c + 8] == 500


def test_corner_pixel_filtered():
    # Pixel (0, 0), taps on columns -4 to 4: five read the replicated 100,
    # four read 500. S = 5 * 1600 + 4 * 8000 = 40000, A = 4445 (4445.07).
    # The 3x3 holds 100 and 500, n = 400, shift 7: a = 61,
    # g = 16 * 16 * 61 / 1024 = 15. e = 1600 + floor(15 * -2845 / 16) = -1068.
    # MARGIN 50: lo = 1600 - 800, Y' = (800 + 8) / 16 = 50.
    luma = corner_frame()
    vectors = [[WHOLE_COLUMN_WORD] * 3]
    regs = Registers(enable=1, width=24, height=8, duty=WHOLE_COLUMN_DUTY,
                     gain=16, noise_shift=7, margin=50)
    luma_out, _ = filter_frame(luma, luma, vectors, regs)
    assert luma_out[0][0] == 50
    for x, y in CORNERS:
        expected = filter_pixel(window_at(luma, x, y), WHOLE_COLUMN_WORD, regs)
        assert luma_out[y][x] == expected


# ----------------------------------------------------------------------------
# Frame handling
# ----------------------------------------------------------------------------

def test_chroma_passes_as_copy():
    rng = random.Random(SEED + 2)
    luma = [[rng.randrange(1024) for _ in range(24)] for _ in range(8)]
    chroma = [[rng.randrange(1024) for _ in range(24)] for _ in range(8)]
    vectors = [[rng.randrange(1 << 24) for _ in range(3)]]
    regs = Registers(enable=1, width=24, height=8)
    luma_out, chroma_out = filter_frame(luma, chroma, vectors, regs)
    assert chroma_out == chroma
    assert chroma_out is not chroma
    assert all(out is not row for out, row in zip(chroma_out, chroma))
    assert luma_out is not luma


def test_frame_uses_block_vectors():
    rng = random.Random(SEED + 3)
    luma = [[(37 * x + 11 * y) % 1024 if (x // 5) % 2 else 100 for x in range(48)]
            for y in range(16)]
    vectors = [[rng.randrange(1 << 24) for _ in range(6)] for _ in range(2)]
    regs = Registers(enable=1, width=48, height=16, gain=200, noise_shift=7, margin=3)
    luma_out, _ = filter_frame(luma, luma, vectors, regs, 11)
    changed = 0
    for y in range(16):
        for x in range(48):
            expected = filter_pixel(window_at(luma, x, y), vectors[y // 8][x // 8], regs, 11)
            assert luma_out[y][x] == expected
            changed += expected != luma[y][x]
    assert changed > 0


def test_frame_shape_is_checked():
    luma = [[0] * 24 for _ in range(8)]
    with pytest.raises(ValueError):
        filter_frame(luma, luma, [[0] * 3], Registers(width=48, height=8))
    with pytest.raises(ValueError):
        filter_frame(luma, luma, [[0] * 2], Registers(width=24, height=8))
    with pytest.raises(ValueError):
        filter_frame(luma, luma, [[0] * 3], Registers(width=24, height=8), taps=8)
    narrow = [[0] * 16 for _ in range(8)]
    with pytest.raises(ValueError):
        filter_frame(narrow, narrow, [[0] * 2], Registers(width=16, height=8))


# ----------------------------------------------------------------------------
# Line and frame timing
# ----------------------------------------------------------------------------

# Eight lines, period 70 up to line 6 and 80 from line 6 to line 7
LINE_STARTS = [100, 170, 240, 310, 380, 450, 520, 600]


def test_step_zero_edges():
    # Lines 0 to 4 start with input lines 3 to 7. Lines 5 to 7 follow the
    # last input line at its own period of 80: 680, 760, 840.
    assert step_zero_edges(LINE_STARTS) == [310, 380, 450, 520, 600, 680, 760, 840]


def test_output_line_edges():
    assert output_line_edges(LINE_STARTS, 27) == [337, 407, 477, 547, 627, 707, 787, 867]
    with pytest.raises(ValueError):
        output_line_edges(LINE_STARTS, 41)


def test_flush_end():
    # 600 + 3 * 80 + 24 + 8
    assert flush_end(LINE_STARTS, 24) == 872


def test_line_gap_minimum():
    assert line_gap_minimum(560) == 561
    assert line_gap_minimum(0) == 41
    assert line_gap_minimum(40) == 41
    assert line_gap_minimum(41) == 42


def test_window_column():
    assert [window_column(step, 24) for step in (0, 23, 24, 31)] == [0, 23, 23, 23]


# ----------------------------------------------------------------------------
# Properties over random inputs
# ----------------------------------------------------------------------------

def random_words(rng, count):
    extremes = (-512, -511, -255, -1, 0, 1, 254, 255, 511)
    words = [word(vx, vy, 15) for vx in extremes for vy in extremes]
    words += [rng.randrange(1 << 24) for _ in range(count)]
    return words


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_tap_properties(taps):
    rng = random.Random(SEED + taps)
    half = (taps - 1) // 2
    for vector in random_words(rng, 3000):
        for duty in (0, 1, 64, 128, 255, rng.randrange(256)):
            vx, vy, _ = vector_fields(vector)
            bx, by = blur_vector(vx, vy, duty)
            ox, oy = outer_offset(bx, by)
            sx, sy = shorten(ox, oy)
            positions = tap_positions(sx, sy, taps)

            assert positions[half] == (0, 0)
            assert positions[-1] == (sx, sy)
            for k in range(1, half + 1):
                px, py = positions[half + k]
                assert positions[half - k] == (-px, -py)
            for px, py in positions:
                assert abs(px) <= 127 and abs(py) <= 47
                ix, fx = split_position(px)
                iy, fy = split_position(py)
                assert -8 <= ix <= 7 and -3 <= iy <= 2
                assert 0 <= fx <= 15 and 0 <= fy <= 15

            # Direction kept, up to truncation of the minor axis to 0
            assert sx * ox >= 0 and sy * oy >= 0
            assert abs(sx) <= abs(ox) and abs(sy) <= abs(oy)
            if (sx, sy) != (ox, oy):
                assert abs(sx) == 127 and sgn_of(sx) == sgn_of(ox) or \
                    abs(sy) == 47 and sgn_of(sy) == sgn_of(oy)


def test_random_frames_in_range():
    rng = random.Random(SEED + 100)
    for _ in range(6):
        taps = rng.choice(ALL_TAPS)
        smooth = rng.random() < 0.5
        luma = [[rng.randrange(1024) if not smooth else (x * 29 + y * 53) % 1024
                 for x in range(48)] for y in range(16)]
        vectors = [[rng.randrange(1 << 24) for _ in range(6)] for _ in range(2)]
        regs = Registers(enable=1, width=48, height=16,
                         duty=rng.randrange(256), gain=rng.randrange(256),
                         noise_shift=rng.randrange(8), margin=rng.randrange(1024))
        luma_out, _ = filter_frame(luma, luma, vectors, regs, taps)
        for line in luma_out:
            for value in line:
                assert isinstance(value, int) and 0 <= value <= 1023


def test_frame_speed():
    rng = random.Random(SEED + 200)
    luma = [[rng.randrange(1024) for _ in range(96)] for _ in range(24)]
    vectors = [[rng.randrange(1 << 24) for _ in range(12)] for _ in range(3)]
    regs = Registers(enable=1, width=96, height=24, noise_shift=7)
    start = time.perf_counter()
    filter_frame(luma, luma, vectors, regs, 13)
    assert time.perf_counter() - start < 1.0
