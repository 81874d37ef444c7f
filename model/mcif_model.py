# ============================================================================
# mcif_model.py : bit-exact luma filter model of mcif
# ============================================================================

from dataclasses import dataclass

TAPS_DEFAULT = 9
TAPS_SUPPORTED = (7, 9, 11, 13)

WINDOW_ROWS    = 7
WINDOW_COLUMNS = 17
ROW_REACH      = 3
COLUMN_REACH   = 8
BLOCK          = 8

REACH_X = 127
REACH_Y = 47

LOOK_AHEAD_LINES = 3
FLUSH_STEPS      = 8
BLANK_MINIMUM    = 40
LATENCY_MAXIMUM  = 40


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

@dataclass
class Registers:
    enable:      int = 0
    width:       int = 3840
    height:      int = 2160
    hblank:      int = 560
    duty:        int = 255
    gain:        int = 16
    noise_shift: int = 2
    margin:      int = 0
    rel_min:     int = 0      # revision C only


# ----------------------------------------------------------------------------
# Samples and geometry
# ----------------------------------------------------------------------------

def pixel_word(luma, chroma):
    return ((chroma & 0x3FF) << 10) | (luma & 0x3FF)


def pixel_fields(word):
    return word & 0x3FF, (word >> 10) & 0x3FF


def geometry_supported(width, height):
    return (24 <= width <= 3840 and width % 24 == 0
            and 8 <= height <= 4088 and height % 8 == 0)


# ----------------------------------------------------------------------------
# Small arithmetic
# ----------------------------------------------------------------------------

def sgn(value):
    return (value > 0) - (value < 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def reciprocal(taps):
    check_taps(taps)
    return (65536 + taps // 2) // taps


def check_taps(taps):
    if taps not in TAPS_SUPPORTED:
        raise ValueError(f"tap count {taps} is not one of {TAPS_SUPPORTED}")


# ----------------------------------------------------------------------------
# Window with edge replication
# ----------------------------------------------------------------------------

def window_at(luma, x, y):
    height = len(luma)
    width = len(luma[0])
    window = []
    for r in range(-ROW_REACH, ROW_REACH + 1):
        row = luma[min(max(y + r, 0), height - 1)]
        window.append([row[min(max(x + c, 0), width - 1)]
                       for c in range(-COLUMN_REACH, COLUMN_REACH + 1)])
    return window


def sample(window, r, c):
    return window[r + ROW_REACH][c + COLUMN_REACH]


# ----------------------------------------------------------------------------
# Block vector
# ----------------------------------------------------------------------------

def vector_fields(word):
    vx = signed(word, 10)
    vy = signed(word >> 10, 10)
    rel = (word >> 20) & 0xF
    return vx, vy, rel


# ----------------------------------------------------------------------------
# Blur vector and outer tap offset
# ----------------------------------------------------------------------------

def blur_vector(vx, vy, duty):
    bx = sgn(vx) * (abs(vx) * duty // 64)
    by = sgn(vy) * (abs(vy) * duty // 64)
    return bx, by


def outer_offset(bx, by):
    ox = sgn(bx) * (abs(bx) // 2)
    oy = sgn(by) * (abs(by) // 2)
    return ox, oy


# ----------------------------------------------------------------------------
# Shortening
# ----------------------------------------------------------------------------

def shorten(ox, oy):
    if abs(ox) <= REACH_X and abs(oy) <= REACH_Y:
        return ox, oy

    if REACH_Y * abs(ox) >= REACH_X * abs(oy):
        sx = sgn(ox) * REACH_X
        sy = sgn(oy) * (REACH_X * abs(oy) // abs(ox))
    else:
        sy = sgn(oy) * REACH_Y
        sx = sgn(ox) * (REACH_Y * abs(ox) // abs(oy))
    return sx, sy


# ----------------------------------------------------------------------------
# Tap positions
# ----------------------------------------------------------------------------

def tap_positions(sx, sy, taps=TAPS_DEFAULT):
    check_taps(taps)
    half = (taps - 1) // 2
    positions = []
    for k in range(-half, half + 1):
        px = sgn(k * sx) * (abs(k * sx) // half)
        py = sgn(k * sy) * (abs(k * sy) // half)
        positions.append((px, py))
    return positions


def split_position(position):
    whole = position // 16
    return whole, position - 16 * whole


# ----------------------------------------------------------------------------
# Bilinear taps
# ----------------------------------------------------------------------------

def bilinear(window, ix, fx, iy, fy):
    a = sample(window, iy, ix)
    b = sample(window, iy, ix + 1)
    c = sample(window, iy + 1, ix)
    d = sample(window, iy + 1, ix + 1)

    top = a * (16 - fx) + b * fx
    bottom = c * (16 - fx) + d * fx
    return (top * (16 - fy) + bottom * fy + 8) // 16


# ----------------------------------------------------------------------------
# Average and noise
# ----------------------------------------------------------------------------

def average(tap_values, taps=TAPS_DEFAULT):
    if len(tap_values) != taps:
        raise ValueError(f"{len(tap_values)} tap values for {taps} taps")
    return (sum(tap_values) * reciprocal(taps) + 32768) // 65536


def noise(window):
    neighbourhood = [sample(window, r, c) for r in (-1, 0, 1) for c in (-1, 0, 1)]
    return max(neighbourhood) - min(neighbourhood)


# ----------------------------------------------------------------------------
# Gain
# ----------------------------------------------------------------------------

def kept_reliability(rel, rel_min=0):
    return 0 if rel < rel_min else rel


def gain(register_gain, rel, noise_measure, noise_shift, rel_min=0):
    r = kept_reliability(rel, rel_min)
    q = r + r // 8
    a = 64 - min(64, noise_measure >> noise_shift)
    return register_gain * q * a // 1024


# ----------------------------------------------------------------------------
# Reliability floor status (revision E)
# ----------------------------------------------------------------------------

def reliability_floored(rel, rel_min=0):
    # A reliability of 0 stays 0 without the floor, so it never counts.
    return 0 < rel < (rel_min & 0xF)


def rel_low_blocks(vectors, rel_min):
    return [(row, block) for row, words in enumerate(vectors)
            for block, word in enumerate(words)
            if reliability_floored(vector_fields(word)[2], rel_min)]


# ----------------------------------------------------------------------------
# Boost and clamp
# ----------------------------------------------------------------------------

def boost(centre, box_average, g, tap_values, margin):
    # Python floor division rounds negative quotients towards minus
    # infinity, which is the arithmetic shift of the hardware.
    e = centre + g * (centre - box_average) // 16
    lo = min(tap_values) - 16 * margin
    hi = max(tap_values) + 16 * margin
    e = min(max(e, lo), hi)
    return min(max((e + 8) // 16, 0), 1023)


# ----------------------------------------------------------------------------
# One pixel
# ----------------------------------------------------------------------------

def tap_geometry(vector_word, duty, taps=TAPS_DEFAULT):
    vx, vy, rel = vector_fields(vector_word)
    bx, by = blur_vector(vx, vy, duty)
    ox, oy = outer_offset(bx, by)
    sx, sy = shorten(ox, oy)

    geometry = []
    for px, py in tap_positions(sx, sy, taps):
        ix, fx = split_position(px)
        iy, fy = split_position(py)
        geometry.append((ix, fx, iy, fy))
    return rel, geometry


def filter_geometry(window, rel, geometry, regs, taps):
    centre_sample = sample(window, 0, 0)
    if not regs.enable & 1:
        return centre_sample

    tap_values = [bilinear(window, ix, fx, iy, fy) for ix, fx, iy, fy in geometry]
    box_average = average(tap_values, taps)
    g = gain(regs.gain & 0xFF, rel, noise(window), regs.noise_shift & 0x7,
             regs.rel_min & 0xF)
    return boost(16 * centre_sample, box_average, g, tap_values, regs.margin & 0x3FF)


def filter_pixel(window, vector_word, regs, taps=TAPS_DEFAULT):
    if len(window) != WINDOW_ROWS or any(len(row) != WINDOW_COLUMNS for row in window):
        raise ValueError("window must be 7 rows of 17 samples")
    rel, geometry = tap_geometry(vector_word, regs.duty & 0xFF, taps)
    return filter_geometry(window, rel, geometry, regs, taps)


# ----------------------------------------------------------------------------
# Whole frame
# ----------------------------------------------------------------------------

def check_frame(luma, chroma, vectors, regs):
    width, height = regs.width, regs.height
    if not geometry_supported(width, height):
        raise ValueError(f"frame size {width} x {height} is not supported")
    for name, plane in (("luma", luma), ("chroma", chroma)):
        if len(plane) != height or any(len(row) != width for row in plane):
            raise ValueError(f"{name} is not {height} rows of {width} samples")
    if len(vectors) != height // BLOCK or any(len(row) != width // BLOCK for row in vectors):
        raise ValueError(f"vectors are not {height // BLOCK} rows of {width // BLOCK} words")


def filter_frame(luma, chroma, vectors, regs, taps=TAPS_DEFAULT):
    check_taps(taps)
    check_frame(luma, chroma, vectors, regs)

    # Geometry per distinct vector word
    cache = {}
    duty = regs.duty & 0xFF
    for row in vectors:
        for word in row:
            if word not in cache:
                cache[word] = tap_geometry(word, duty, taps)

    luma_out = []
    for y in range(regs.height):
        vector_row = vectors[y // BLOCK]
        line = []
        for x in range(regs.width):
            rel, geometry = cache[vector_row[x // BLOCK]]
            line.append(filter_geometry(window_at(luma, x, y), rel, geometry, regs, taps))
        luma_out.append(line)

    chroma_out = [list(row) for row in chroma]
    return luma_out, chroma_out


# ----------------------------------------------------------------------------
# Line and frame timing
# ----------------------------------------------------------------------------

# Edges are clk_pix edge numbers. line_starts[y] is the edge that samples
# the first pixel of input line y.

def line_gap_minimum(hblank):
    return max(hblank & 0xFFF, BLANK_MINIMUM) + 1


def step_zero_edges(line_starts):
    height = len(line_starts)
    period = line_starts[height - 1] - line_starts[height - 2]
    edges = list(line_starts[LOOK_AHEAD_LINES:])
    for k in range(1, LOOK_AHEAD_LINES + 1):
        edges.append(line_starts[height - 1] + k * period)
    return edges


def output_line_edges(line_starts, latency):
    if not 0 <= latency <= LATENCY_MAXIMUM:
        raise ValueError(f"latency {latency} is outside 0 to {LATENCY_MAXIMUM}")
    return [edge + latency for edge in step_zero_edges(line_starts)]


def window_column(step, width):
    return min(step, width - 1)


def flush_end(line_starts, width):
    return step_zero_edges(line_starts)[-1] + width + FLUSH_STEPS
