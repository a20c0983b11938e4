#!/usr/bin/env python3
# Renderer reference model

import json
import math
import os
import re

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(MODEL_DIR)
TABLES_PATH = os.path.join(MODEL_DIR, "tables.json")
PACKAGE_PATH = os.path.join(ROOT_DIR, "rtl", "bkr_pkg.sv")

COLUMNS = 256
LAYERS = 4
SEGMENTS = 8
ONE_SHARE = 32768
ONE_LANE = 8192

# Stream word fields
CFG_BIT = 42
SOS_BIT = 43
EOL_BIT = 44
EOS_BIT = 45
RESERVED_SHIFT = 46

# Configuration register addresses
ADDR_HEIGHT = 0x00
ADDR_FOCUS = 0x01
ADDR_BOUND = 0x02
ADDR_RAMP_SCALE = 0x05
ADDR_BYPASS = 0x07
ADDR_RAMP_SEG = 0x10
ADDR_DEF_SEG = 0x18
ADDR_RAMP_COEF = 0x20
ADDR_DEF_COEF = 0x40

# Sticky error bits
ERR_ROW_LENGTH = 0
ERR_NO_STRIPE = 1
ERR_SOS_IN_STRIPE = 2
ERR_EOS = 3
ERR_ADDRESS = 4
ERR_RESERVED = 5

BAYER = np.array([[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]], dtype=np.int64)


def package_ring_rows(path=PACKAGE_PATH):
    with open(path) as handle:
        match = re.search(r"RING_ROWS\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise ValueError(f"no RING_ROWS in {path}")
    return int(match.group(1))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Stream words

def pixel_word(red, green, blue, depth, sos=0, eol=0, eos=0, reserved=0):
    return ((reserved & 3) << RESERVED_SHIFT | (eos & 1) << EOS_BIT | (eol & 1) << EOL_BIT
            | (sos & 1) << SOS_BIT | (depth & 0xFFF) << 30 | (blue & 0x3FF) << 20
            | (green & 0x3FF) << 10 | (red & 0x3FF))


def config_word(address, data, reserved=0):
    return (reserved & 3) << RESERVED_SHIFT | 1 << CFG_BIT | (address & 0x3FF) << 32 | (data & 0xFFFFFFFF)


def unpack_word(word):
    return {
        "red": word & 0x3FF, "green": (word >> 10) & 0x3FF, "blue": (word >> 20) & 0x3FF,
        "depth": (word >> 30) & 0xFFF, "cfg": (word >> CFG_BIT) & 1, "sos": (word >> SOS_BIT) & 1,
        "eol": (word >> EOL_BIT) & 1, "eos": (word >> EOS_BIT) & 1, "reserved": word >> RESERVED_SHIFT,
    }


# Curve tables

class CurveTable:
    def __init__(self, start, exponent, coef):
        self.start = np.array(start, dtype=np.int64)
        self.exponent = np.array(exponent, dtype=np.int64)
        self.coef = np.array(coef, dtype=np.int64).reshape(SEGMENTS, 4)

    def copy(self):
        return CurveTable(self.start, self.exponent, self.coef)

    def to_json(self):
        return {"start": [int(v) for v in self.start], "exp": [int(v) for v in self.exponent],
                "coef": [[int(v) for v in row] for row in self.coef]}

    @classmethod
    def from_json(cls, data):
        return cls(data["start"], data["exp"], data["coef"])


def load_tables(path=TABLES_PATH):
    with open(path) as handle:
        data = json.load(handle)
    return CurveTable.from_json(data["ramp"]), CurveTable.from_json(data["defocus"])


# Evaluator arithmetic

def sat18(value):
    return np.clip(value, -131072, 131071)


def mac(acc, u, coef):
    return sat18(((acc * u + 32768) >> 16) + coef)


def horner(c0, c1, c2, c3, u):
    return mac(mac(mac(c3, u, c2), u, c1), u, c0)


def select_segment(x, table):
    # Pick the highest index whose start is reached, index 0 when none is
    segment = np.zeros(np.shape(x), dtype=np.int64)
    for index in range(SEGMENTS):
        segment = np.where(x >= table.start[index], index, segment)
    return segment


def evaluate_curve(x, table):
    x = np.asarray(x, dtype=np.int64)
    segment = select_segment(x, table)
    offset = x - table.start[segment]
    # An input below START[0] can only come from a written table; it is clamped to u = 0
    offset = np.maximum(offset, 0)
    u = np.minimum(65535, offset << (16 - table.exponent[segment]))
    coef = table.coef[segment]
    return horner(coef[..., 0], coef[..., 1], coef[..., 2], coef[..., 3], u)


def ramp_code(t, table):
    y = evaluate_curve(t, table)
    return np.clip((y + 1) >> 1, 0, ONE_SHARE)


def defocus_radius(depth, config, rmax):
    x = np.asarray(depth, dtype=np.int64) - config.focus
    y = evaluate_curve(x, config.defocus)
    return np.minimum(rmax, ((np.abs(y) << 3) + 32768) >> 16)


def nearest_bound(depth, config):
    depth = np.asarray(depth, dtype=np.int64)
    distances = depth[..., None] - np.array(config.bounds, dtype=np.int64)
    bound = np.argmin(np.abs(distances), axis=-1)
    distance = np.take_along_axis(distances, bound[..., None], axis=-1)[..., 0]
    return bound, distance


def ramp_input(distance, config):
    return np.minimum(65535, (np.abs(distance) * config.ramp_scale) >> 4)


def back_share(depth, config):
    bound, distance = nearest_bound(depth, config)
    s = ramp_code(ramp_input(distance, config), config.ramp)
    back = np.where(distance >= 0, s, ONE_SHARE - s)
    return bound, back


def layer_shares(depth, config):
    bound, back = back_share(depth, config)
    front = ONE_SHARE - back
    shares = np.zeros(np.shape(bound) + (LAYERS,), dtype=np.int64)
    np.put_along_axis(shares, bound[..., None], front[..., None], axis=-1)
    np.put_along_axis(shares, bound[..., None] + 1, back[..., None], axis=-1)
    return shares


# Scatter arithmetic

def half_width(radius, dy):
    return math.isqrt(radius * radius - dy * dy)


def disc_count(radius):
    return sum(2 * half_width(radius, dy) + 1 for dy in range(-radius, radius + 1))


def weight_scale(radius):
    count = disc_count(radius)
    return (2 ** 18 + count) // (2 * count)


WIDTH_TABLE = np.array([[half_width(r, dy) if dy <= r else -1 for dy in range(8)] for r in range(8)],
                       dtype=np.int64)
SCALE_TABLE = np.array([weight_scale(r) for r in range(8)], dtype=np.int64)


def impulse_lanes(colour, share, radius, dither):
    """Lane values {R, G, B, cov} of one layer's impulse, U3.13, dithered."""
    a17 = (share * SCALE_TABLE[radius] + 16384) >> 15
    lanes = np.empty(np.shape(share) + (4,), dtype=np.int64)
    # Round with a 16-level ordered dither, offsets (2d+1)/32 of a lane LSB
    lanes[..., 3] = (a17 + dither) >> 4
    lanes[..., 0:3] = (colour * a17[..., None] + (2 * dither[..., None] + 1) * 512) >> 14
    return lanes & 0xFFFF


# Compositor arithmetic

def composite(sums, sharp_colour, bypass=None):
    """sums: (LAYERS, n, 4) lanes {R, G, B, cov}; sharp_colour: (n, 3); bypass: (n,) or None."""
    coverage = sums[:, :, 3]
    alpha = np.minimum(coverage, ONE_LANE)
    remaining = np.full(coverage.shape[1], ONE_LANE, dtype=np.int64)
    weighted = np.zeros(sharp_colour.shape, dtype=np.int64)
    for layer in range(LAYERS):
        weight = np.minimum(alpha[layer], remaining)
        remaining = remaining - weight
        fraction = np.where(coverage[layer] == 0, 0,
                            (weight * 16384) // np.maximum(coverage[layer], 1))
        weighted += (sums[layer, :, 0:3] * fraction[:, None]) >> 14
    total = ONE_LANE - remaining
    blended = np.minimum(1023, (weighted * 2048 + total[:, None]) // (2 * np.maximum(total, 1))[:, None])
    sharp = total == 0
    if bypass is not None:
        sharp = sharp | bypass
    return np.where(sharp[:, None], sharp_colour, blended)


# Configuration

class Config:
    def __init__(self, tables=None):
        ramp, defocus = tables if tables is not None else load_tables()
        self.height = 16
        self.focus = 2048
        self.bounds = [1024, 2048, 3072]
        self.ramp_scale = 8192
        self.bypass = False
        self.ramp = ramp.copy()
        self.defocus = defocus.copy()

    def copy(self):
        other = Config((self.ramp, self.defocus))
        other.height = self.height
        other.focus = self.focus
        other.bounds = list(self.bounds)
        other.ramp_scale = self.ramp_scale
        other.bypass = self.bypass
        return other

    def stripe_height(self):
        return max(1, self.height)

    def write(self, address, data):
        """Write one register of this set; False for an unknown address."""
        if address == ADDR_HEIGHT:
            self.height = data & 0x7FF
        elif address == ADDR_FOCUS:
            self.focus = data & 0xFFF
        elif ADDR_BOUND <= address < ADDR_BOUND + 3:
            self.bounds[address - ADDR_BOUND] = data & 0xFFF
        elif address == ADDR_RAMP_SCALE:
            self.ramp_scale = data & 0x1FFFF
        elif address == ADDR_BYPASS:
            self.bypass = bool(data & 1)
        elif ADDR_RAMP_SEG <= address < ADDR_RAMP_SEG + SEGMENTS:
            self.ramp.start[address - ADDR_RAMP_SEG] = data & 0xFFFF
            self.ramp.exponent[address - ADDR_RAMP_SEG] = (data >> 16) & 0xF
        elif ADDR_DEF_SEG <= address < ADDR_DEF_SEG + SEGMENTS:
            self.defocus.start[address - ADDR_DEF_SEG] = sign_extend(data, 13)
            self.defocus.exponent[address - ADDR_DEF_SEG] = (data >> 13) & 0xF
        elif ADDR_RAMP_COEF <= address < ADDR_RAMP_COEF + 4 * SEGMENTS:
            index = address - ADDR_RAMP_COEF
            self.ramp.coef[index // 4, index % 4] = sign_extend(data, 18)
        elif ADDR_DEF_COEF <= address < ADDR_DEF_COEF + 4 * SEGMENTS:
            index = address - ADDR_DEF_COEF
            self.defocus.coef[index // 4, index % 4] = sign_extend(data, 18)
        else:
            return False
        return True


def table_words(ramp=None, defocus=None):
    """Configuration words that load whole curve tables."""
    words = []
    if ramp is not None:
        for k in range(SEGMENTS):
            words.append(config_word(ADDR_RAMP_SEG + k, int(ramp.start[k]) & 0xFFFF | int(ramp.exponent[k]) << 16))
        for k in range(SEGMENTS):
            for i in range(4):
                words.append(config_word(ADDR_RAMP_COEF + 4 * k + i, int(ramp.coef[k, i]) & 0x3FFFF))
    if defocus is not None:
        for k in range(SEGMENTS):
            words.append(config_word(ADDR_DEF_SEG + k,
                                     int(defocus.start[k]) & 0x1FFF | int(defocus.exponent[k]) << 13))
        for k in range(SEGMENTS):
            for i in range(4):
                words.append(config_word(ADDR_DEF_COEF + 4 * k + i, int(defocus.coef[k, i]) & 0x3FFFF))
    return words


# Parser

class Stripe:
    """One stripe as the parser hands it on: its active set and its rows of slots."""

    def __init__(self, config):
        self.config = config
        self.height = config.stripe_height()
        self.colour = []
        self.depth = []
        self.present = []
        self.cut = False
        self.open = True
        self._new_row()

    def _new_row(self):
        self.colour.append(np.zeros((COLUMNS, 3), dtype=np.int64))
        self.depth.append(np.zeros(COLUMNS, dtype=np.int64))
        self.present.append(np.zeros(COLUMNS, dtype=bool))

    def rows(self):
        return len(self.present)

    def arrays(self):
        return np.array(self.colour), np.array(self.depth), np.array(self.present)


class Parser:
    def __init__(self, tables=None):
        self.shadow = Config(tables)
        self.errors = 0
        self.stripe = None
        self.column = 0
        self.row = 0
        self.items = []

    def _flag(self, bit):
        self.errors |= 1 << bit

    def _start(self):
        self.stripe = Stripe(self.shadow.copy())
        self.column = 0
        self.row = 0

    def _close(self, cut):
        # Filler slots complete the row; the stripe then ends on this row
        self.stripe.cut = cut
        self.stripe.open = False
        self.stripe.columns = COLUMNS
        self.items.append(("stripe", self.stripe))
        if cut:
            self.items.append(("flush", None))
        self.stripe = None

    def feed(self, word):
        if word >> RESERVED_SHIFT:
            self._flag(ERR_RESERVED)
        if (word >> CFG_BIT) & 1:
            if not self.shadow.write((word >> 32) & 0x3FF, word & 0xFFFFFFFF):
                self._flag(ERR_ADDRESS)
            return
        fields = unpack_word(word)
        if self.stripe is None:
            if not fields["sos"]:
                self._flag(ERR_NO_STRIPE)
                return
            self._start()
        elif fields["sos"]:
            self._flag(ERR_SOS_IN_STRIPE)
            self._close(cut=True)
            self._start()

        stripe = self.stripe
        column = self.column
        stripe.colour[-1][column] = (fields["red"], fields["green"], fields["blue"])
        stripe.depth[-1][column] = fields["depth"]
        stripe.present[-1][column] = True

        last_row = self.row == stripe.height - 1
        cut = False
        if fields["eol"] != (column == COLUMNS - 1):
            self._flag(ERR_ROW_LENGTH)
            cut = True
        if fields["eos"] != (column == COLUMNS - 1 and last_row):
            self._flag(ERR_EOS)
            cut = True
        if cut:
            self._close(cut=True)
        elif column == COLUMNS - 1 and last_row:
            self._close(cut=False)
        elif column == COLUMNS - 1:
            self.column = 0
            self.row += 1
            stripe._new_row()
        else:
            self.column += 1

    def finish(self):
        """Hand on an unfinished stripe with only the slots that have run."""
        if self.stripe is not None:
            self.stripe.columns = self.column
            self.items.append(("stripe", self.stripe))
            self.stripe = None
        return self.items


def parse(words, tables=None):
    parser = Parser(tables)
    for word in words:
        parser.feed(word)
    return parser.finish(), parser.errors


# Per-stripe evaluation shared by both models

def stripe_dither(rows):
    return BAYER[np.arange(rows)[:, None] % 4, np.arange(COLUMNS)[None, :] % 4]


def evaluate_stripe(stripe, rmax):
    colour, depth, present = stripe.arrays()
    radius = defocus_radius(depth, stripe.config, rmax)
    shares = layer_shares(depth, stripe.config)
    shares = np.where(present[..., None], shares, 0)
    radius = np.where(present, radius, 0)
    return colour, depth, present, radius, shares


def output_flags(stripe):
    """Flags of every slot as the parser normalises them."""
    flags = np.zeros((stripe.rows(), COLUMNS), dtype=np.int64)
    flags[:, COLUMNS - 1] |= 1 << EOL_BIT
    flags[0, 0] |= 1 << SOS_BIT
    if not stripe.open:
        flags[-1, COLUMNS - 1] |= 1 << EOS_BIT
    return flags


# Bit-exact block

class Result:
    def __init__(self, words, errors, stripes):
        self.words = words
        self.errors = errors
        self.stripes = stripes


class Renderer:
    """Slot-level model of the ring, the delay rows and the compositor."""

    def __init__(self, ring_rows=None, tables=None):
        self.ring_rows = package_ring_rows() if ring_rows is None else ring_rows
        if self.ring_rows % 2 or not 10 <= self.ring_rows <= 16:
            raise ValueError("RING_ROWS must be even, 10 to 16")
        self.half = self.ring_rows // 2
        self.rmax = self.half - 1
        self.tables = tables if tables is not None else load_tables()
        self.ring = np.zeros((LAYERS, self.ring_rows, COLUMNS, 4), dtype=np.int64)
        self.row_flag = np.zeros(self.ring_rows, dtype=bool)
        self.delay = np.zeros((self.half, COLUMNS), dtype=np.int64)
        self.delay_colour = np.zeros((self.half, COLUMNS, 3), dtype=np.int64)
        self.delay_bypass = np.zeros((self.half, COLUMNS), dtype=bool)
        self.row = 0
        self.output = []
        self.sum_trace = None

    def _pending(self):
        # Rows scattered but not yet retired: row - half .. row - 1
        return any(self.row_flag[(self.row - back) % self.ring_rows] for back in range(1, self.half + 1))

    def _retire(self, columns):
        ring_row = (self.row + self.half) % self.ring_rows
        words = self.ring[:, ring_row, :columns, :]
        sums = np.cumsum(words, axis=1) & 0xFFFF
        if self.sum_trace is not None:
            self.sum_trace.append(sums.copy())
        if self.row_flag[ring_row]:
            delay_row = self.row % self.half
            colour = composite(sums, self.delay_colour[delay_row, :columns], self.delay_bypass[delay_row, :columns])
            sharp = self.delay[delay_row, :columns]
            packed = (sharp & ~np.int64(0x3FFFFFFF)) | colour[:, 2] << 20 | colour[:, 1] << 10 | colour[:, 0]
            self.output.extend(int(v) for v in packed)
        self.ring[:, ring_row, :columns, :] = 0

    def _run_row(self, stripe_row=None, columns=COLUMNS):
        """One global row: retire the row half a ring back, delay and scatter this one."""
        self._retire(columns)
        delay_row = self.row % self.half
        self.row_flag[self.row % self.ring_rows] = stripe_row is not None
        if stripe_row is None:
            self.delay[delay_row, :columns] = 0
            self.delay_colour[delay_row, :columns] = 0
            self.delay_bypass[delay_row, :columns] = False
        else:
            self._scatter(*stripe_row, columns)
        self.row += 1

    def _scatter(self, evaluated, index, columns):
        stripe, colour, depth, present, radius, shares, flags = evaluated
        delay_row = self.row % self.half
        sharp_colour = np.where(present[index, :, None], colour[index], 0)
        sharp_depth = np.where(present[index], depth[index], 0)
        self.delay_colour[delay_row, :columns] = sharp_colour[:columns]
        self.delay[delay_row, :columns] = (flags[index] | sharp_depth << 30)[:columns]
        # Carry the pixel's own bypass bit, never a filler slot's
        self.delay_bypass[delay_row, :columns] = (present[index] & stripe.config.bypass)[:columns]

        above = min(self.rmax, index)
        below = min(self.rmax, stripe.height - 1 - index)
        dither = BAYER[index % 4][np.arange(COLUMNS) % 4]
        column = np.arange(COLUMNS)
        live = present[index] & (column < columns)
        for layer in range(LAYERS):
            valid = live & (shares[index, :, layer] > 0)
            if not valid.any():
                continue
            lanes = impulse_lanes(colour[index], shares[index, :, layer], radius[index], dither)
            for dy in range(-above, below + 1):
                selected = valid & (radius[index] >= abs(dy))
                if not selected.any():
                    continue
                width = WIDTH_TABLE[radius[index][selected], abs(dy)]
                x = column[selected]
                value = lanes[selected]
                target = self.ring[layer, (self.row + dy) % self.ring_rows]
                np.add.at(target, np.maximum(0, x - width), value)
                end = x + width + 1
                inside = end <= COLUMNS - 1
                np.add.at(target, end[inside], -value[inside])

    def _flush_row(self):
        self._run_row(None)

    def run_items(self, items, extra_flush=0):
        for position, (kind, stripe) in enumerate(items):
            if kind == "flush":
                for _ in range(self.half):
                    self._flush_row()
                continue
            if position > 0 and extra_flush:
                count = extra_flush(position) if callable(extra_flush) else extra_flush
                for _ in range(count):
                    self._flush_row()
            colour, depth, present, radius, shares = evaluate_stripe(stripe, self.rmax)
            flags = output_flags(stripe)
            evaluated = (stripe, colour, depth, present, radius, shares, flags)
            for index in range(stripe.rows()):
                columns = COLUMNS if not stripe.open or index < stripe.rows() - 1 else stripe.columns
                self._run_row((evaluated, index), columns)
        if not (items and items[-1][1] is not None and items[-1][1].open):
            while self._pending():
                self._flush_row()


def run(words, ring_rows=None, tables=None, extra_flush=0, trace_sums=False):
    """Bit-exact output words of the block for a list of input words."""
    renderer = Renderer(ring_rows, tables)
    if trace_sums:
        renderer.sum_trace = []
    items, errors = parse(words, renderer.tables)
    renderer.run_items(items, extra_flush)
    result = Result(renderer.output, errors, [stripe for kind, stripe in items if kind == "stripe"])
    result.sum_trace = renderer.sum_trace
    return result


# Floating-point block

def sigmoid(t):
    return 1.0 / (1.0 + np.exp(-t))


def exact_layer_shares(depth, config):
    bound, distance = nearest_bound(depth, config)
    t = np.abs(distance) * (config.ramp_scale / 65536.0)
    s = sigmoid(t)
    back = np.where(distance >= 0, s, 1.0 - s)
    shares = np.zeros(np.shape(bound) + (LAYERS,))
    np.put_along_axis(shares, bound[..., None], (1.0 - back)[..., None], axis=-1)
    np.put_along_axis(shares, bound[..., None] + 1, back[..., None], axis=-1)
    return shares


def float_stripe(stripe, rmax):
    """Real-valued colour codes of every slot of one stripe, (rows, 256, 3), and the total weights."""
    colour, depth, present, radius, _ = evaluate_stripe(stripe, rmax)
    shares = np.where(present[..., None], exact_layer_shares(depth, stripe.config), 0.0)
    rows = stripe.rows()
    last = min(rows, stripe.height)

    # Add real disc weights offset by offset, inside the stripe's rows and columns
    coverage = np.zeros((LAYERS, rows, COLUMNS))
    colour_sum = np.zeros((LAYERS, rows, COLUMNS, 3))
    for r in range(rmax + 1):
        mask = present & (radius == r)
        if not mask.any():
            continue
        weight = np.moveaxis(np.where(mask[..., None], shares, 0.0) / disc_count(r), -1, 0)
        tinted = weight[..., None] * (colour / 1024.0)[None]
        for dy in range(-r, r + 1):
            low_row = max(0, -dy)
            high_row = min(rows, last - dy)
            if high_row <= low_row:
                continue
            width = half_width(r, dy)
            for dx in range(-width, width + 1):
                low = max(0, -dx)
                high = min(COLUMNS, COLUMNS - dx)
                coverage[:, low_row + dy:high_row + dy, low + dx:high + dx] += weight[:, low_row:high_row, low:high]
                colour_sum[:, low_row + dy:high_row + dy, low + dx:high + dx] += tinted[:, low_row:high_row, low:high]

    # Blend front to back in real numbers
    alpha = np.minimum(coverage, 1.0)
    remaining = np.ones((rows, COLUMNS))
    blended = np.zeros((rows, COLUMNS, 3))
    for layer in range(LAYERS):
        weight = np.minimum(alpha[layer], remaining)
        remaining = remaining - weight
        safe = np.where(coverage[layer] > 0, coverage[layer], 1.0)
        blended += (weight / safe)[..., None] * colour_sum[layer]
    total = 1.0 - remaining
    sharp = np.where(present[..., None], colour, 0).astype(float)
    value = np.minimum(1023.0, 1024.0 * blended / np.where(total > 0, total, 1.0)[..., None])
    blend = (total > 0) & ~(present & stripe.config.bypass)
    return np.where(blend[..., None], value, sharp), total


def run_float(words, ring_rows=None, tables=None, opacity=False):
    """Real-valued output colours, one row per output word of run(), and optionally each total weight."""
    ring_rows = package_ring_rows() if ring_rows is None else ring_rows
    items, _ = parse(words, tables)
    colours = [np.zeros((0, 3))]
    totals = [np.zeros(0)]
    for kind, stripe in items:
        if kind == "stripe":
            colour, total = float_stripe(stripe, ring_rows // 2 - 1)
            colours.append(colour.reshape(-1, 3))
            totals.append(total.reshape(-1))
    if opacity:
        return np.concatenate(colours), np.concatenate(totals)
    return np.concatenate(colours)
