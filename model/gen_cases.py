#!/usr/bin/env python3
# Test vectors for the testbench

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bkr_model as model  # noqa: E402
import gen_tables  # noqa: E402

CASES_DIR = os.path.join(model.ROOT_DIR, "tests", "cases")
WORD_LIMIT = 60000
FAR_DEPTH = 4000


class Source:
    """Deterministic random numbers built on getrandbits, stable across Python versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def between(self, low, high):
        span = high - low + 1
        bits = span.bit_length()
        while True:
            value = self.generator.getrandbits(bits)
            if value < span:
                return low + value

    def colour(self, low=0, high=1023):
        return tuple(self.between(low, high) for _ in range(3))


class Stream:
    def __init__(self):
        self.words = []

    def config(self, address, data, reserved=0):
        self.words.append(model.config_word(address, data, reserved))

    def pixel(self, colour, depth, sos=0, eol=0, eos=0, reserved=0):
        self.words.append(model.pixel_word(*colour, depth, sos, eol, eos, reserved))

    def stripe(self, rows, paint):
        """A well-formed stripe; paint(x, y) gives (colour, depth)."""
        for y in range(rows):
            for x in range(model.COLUMNS):
                colour, depth = paint(x, y)
                self.pixel(colour, depth, sos=int(x == 0 and y == 0), eol=int(x == 255),
                           eos=int(x == 255 and y == rows - 1))


def evaluate(depths, config, rmax):
    depths = np.asarray(depths, dtype=np.int64)
    return model.defocus_radius(depths, config, rmax), model.layer_shares(depths, config)


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# Cases

def case_workload(rmax):
    focus = 0
    bounds = (2400, 3000, 3600)
    # Leave two rows of whole discs in the middle of each stripe
    rows = 2 * rmax + 2
    source = Source(1)
    stream = Stream()
    stream.config(model.ADDR_HEIGHT, rows)
    stream.config(model.ADDR_FOCUS, focus)
    for index, bound in enumerate(bounds):
        stream.config(model.ADDR_BOUND + index, bound)
    stream.config(model.ADDR_RAMP_SCALE, 8192)

    # Alternate sides of each bound in turn, close enough that both layers get a share
    depths = []

    def paint(x, y):
        position = y * model.COLUMNS + x
        bound = bounds[(position // 2) % 3]
        offset = source.between(1, 40)
        depth = bound - offset if position % 2 == 0 else bound + offset
        depths.append(depth)
        return source.colour(), depth

    for _ in range(3):
        stream.stripe(rows, paint)

    config = model.Config()
    config.focus = focus
    config.bounds = list(bounds)
    radius, shares = evaluate(depths, config, rmax)
    require(np.all(radius == rmax), "workload: a pixel has a radius below RMAX")
    require(np.all(np.count_nonzero(shares, axis=1) == 2), "workload: a pixel has only one layer")
    require(np.all(np.count_nonzero(shares, axis=0) > 0), "workload: a layer gets no coverage")
    return stream.words


def case_random(rmax):
    source = Source(2)
    stream = Stream()
    bounds = sorted(source.between(0, 4095) for _ in range(3))
    stream.config(model.ADDR_FOCUS, source.between(0, 4095))
    for index, bound in enumerate(bounds):
        stream.config(model.ADDR_BOUND + index, bound)
    stream.config(model.ADDR_RAMP_SCALE, source.between(512, 131071))
    for rows in (3, 2):
        stream.config(model.ADDR_HEIGHT, rows)
        stream.stripe(rows, lambda x, y: (source.colour(), source.between(0, 4095)))
    return stream.words


def case_focus(rmax):
    source = Source(3)
    stream = Stream()

    # In focus and split between layers 1 and 2 on every pixel
    stream.config(model.ADDR_HEIGHT, 2)
    stream.config(model.ADDR_FOCUS, 2048)
    stream.config(model.ADDR_BOUND + 1, 2048)
    depths = []

    def in_focus(x, y):
        depths.append(2048 + source.between(-30, 30))
        return source.colour(), depths[-1]

    stream.stripe(2, in_focus)
    radius, shares = evaluate(depths, model.Config(), rmax)
    require(np.all(radius == 0), "focus: a pixel is blurred")
    require(np.all(np.count_nonzero(shares, axis=1) == 2), "focus: a pixel has only one layer")

    # Bright bands at both stripe edges, largest radius on the first and last rows
    rows = 4
    stream.config(model.ADDR_HEIGHT, rows)
    stream.config(model.ADDR_FOCUS, 0)
    edge_depths = []

    def edges(x, y):
        colour = (1023, 1023, 1023) if x < 4 or x > 251 else source.colour(0, 63)
        depth = FAR_DEPTH if y in (0, rows - 1) else source.between(0, 4095)
        if y in (0, rows - 1):
            edge_depths.append(depth)
        return colour, depth

    stream.stripe(rows, edges)
    radius, _ = evaluate(edge_depths, focus_zero(), rmax)
    require(np.all(radius == rmax), "focus: an edge row is not at RMAX")
    return stream.words


def focus_zero(**extra):
    config = model.Config()
    config.focus = 0
    for name, value in extra.items():
        setattr(config, name, value)
    return config


def case_stripes(rmax):
    stream = Stream()
    stream.config(model.ADDR_FOCUS, 0)
    bright = ((1000, 1000, 1000), FAR_DEPTH)
    dark = ((24, 24, 24), 2600)
    radius, _ = evaluate([bright[1], dark[1]], focus_zero(), rmax)
    require(np.all(radius == rmax), "stripes: a stripe is not at RMAX")

    # R1 pairs, then the short stripes of R3, back to back
    height = None
    for index, rows in enumerate((14, 8, 16, 16, 9, 20, 1, 3, 6, 7)):
        if rows != height:
            stream.config(model.ADDR_HEIGHT, rows)
            height = rows
        colour, depth = bright if index % 2 == 0 else dark
        stream.stripe(rows, lambda x, y: (colour, depth))
    return stream.words


def case_checker(rmax):
    source = Source(5)
    stream = Stream()
    bound = 3600
    stream.config(model.ADDR_FOCUS, 0)
    stream.config(model.ADDR_BOUND + 2, bound)
    config = focus_zero(bounds=[1024, 2048, bound])

    # Checker on a layer bound
    stream.config(model.ADDR_HEIGHT, 5)
    stream.stripe(5, lambda x, y: ((1023,) * 3 if (x + y) % 2 == 0 else (0,) * 3, bound))
    radius, shares = evaluate([bound], config, rmax)
    require(radius[0] == rmax and np.count_nonzero(shares[0]) == 2, "checker: not split at RMAX")

    # Textured stripe; its top row is the point
    depths = []

    def texture(x, y):
        depths.append(source.between(3900, 4095))
        return source.colour(), depths[-1]

    stream.config(model.ADDR_HEIGHT, 2)
    stream.stripe(2, texture)
    radius, _ = evaluate(depths, config, rmax)
    require(np.all(radius == rmax), "checker: texture not at RMAX")

    # Radius step across the middle column, sides swapped halfway down
    near = ((900, 120, 80), 16)
    far = ((80, 120, 900), FAR_DEPTH)
    radius, _ = evaluate([near[1], far[1]], config, rmax)
    require(radius[0] == 0 and radius[1] == rmax, "checker: step radii")
    stream.config(model.ADDR_HEIGHT, 5)
    stream.stripe(5, lambda x, y: near if (x < 128) == (y < 3) else far)

    # Black in focus on bound 0 beside a blurred white background in layer 3
    rows, _, _ = checker_scene(rmax)
    foreground = ((0, 0, 0), SCENE_FOCUS)
    background = ((1023, 1023, 1023), SCENE_BACKGROUND_DEPTH)
    config = focus_zero(focus=SCENE_FOCUS, bounds=[SCENE_FOCUS, 2048, SCENE_BOUND2])
    radius, shares = evaluate([foreground[1], background[1]], config, rmax)
    require(radius[0] == 0 and list(np.nonzero(shares[0])[0]) == [0, 1]
            and abs(int(shares[0][0]) - 16384) < 16, "checker: foreground not split evenly in focus")
    require(radius[1] == min(SCENE_RADIUS, rmax) and shares[1][3] == 32768, "checker: background not in layer 3")
    stream.config(model.ADDR_HEIGHT, rows)
    stream.config(model.ADDR_FOCUS, SCENE_FOCUS)
    stream.config(model.ADDR_BOUND, SCENE_FOCUS)
    stream.config(model.ADDR_BOUND + 2, SCENE_BOUND2)
    stream.stripe(rows, lambda x, y: foreground if x < SCENE_EDGE else background)
    return stream.words


SCENE_FOCUS = 1024
SCENE_BOUND2 = 2600
SCENE_BACKGROUND_DEPTH = 2900
SCENE_RADIUS = 6
SCENE_EDGE = 128


def checker_scene(rmax):
    """Rows of the last checker stripe and the foreground pixel beside its edge (row, column)."""
    radius = min(SCENE_RADIUS, rmax)
    # The disc's first and last rows reach only its own column, so 2r - 1 rows bring every
    # background impulse that can reach the foreground edge pixel
    rows = 2 * radius - 1
    return rows, radius - 1, SCENE_EDGE - 1


FLAT_COLOUR = (7, 300, 519)
FLAT_SCALE = 7933
FLAT_RADIUS = 6
FLAT_FOCUS = 1088
FLAT_DEPTHS = ((1.0, 2448), (0.5, 3072), (0.3, 3065))
FLAT_WIDTHS = (43, 43, 42, 43, 43, 42)


def flat_regions():
    """Column ranges of the flat case: (first, last, share, gradient)."""
    regions = []
    first = 0
    for index, width in enumerate(FLAT_WIDTHS):
        share, depth = FLAT_DEPTHS[index % 3]
        regions.append((first, first + width - 1, share, depth, index >= 3))
        first += width
    return regions


def flat_radius(rmax):
    return min(FLAT_RADIUS, rmax)


def case_flat(rmax):
    # The focus puts every region at r = 6, or at RMAX on a smaller ring
    stream = Stream()
    radius_wanted = flat_radius(rmax)
    rows = 2 * radius_wanted + 1
    stream.config(model.ADDR_HEIGHT, rows)
    stream.config(model.ADDR_FOCUS, FLAT_FOCUS)
    stream.config(model.ADDR_RAMP_SCALE, FLAT_SCALE)
    config = focus_zero(focus=FLAT_FOCUS, ramp_scale=FLAT_SCALE)
    for first, last, share, depth, gradient in flat_regions():
        radius, shares = evaluate([depth], config, rmax)
        back = shares[0][np.nonzero(shares[0])[0][-1]] / 32768.0
        require(radius[0] == radius_wanted, f"flat: radius {radius[0]} instead of {radius_wanted}")
        require(abs(back - share) < 2e-3 or (share == 1.0 and back == 1.0), f"flat: share {back} for {share}")

    def paint(x, y):
        for first, last, share, depth, gradient in flat_regions():
            if first <= x <= last:
                if gradient:
                    level = 300 + (64 * (x - first) + (last - first)) // (2 * (last - first))
                    return (level,) * 3, depth
                return FLAT_COLOUR, depth
        raise AssertionError

    stream.stripe(rows, paint)
    return stream.words


def alternative_tables():
    """A softer ramp on equal segments and a defocus curve of half the radius."""
    soft = gen_tables.Curve("soft", lambda codes: model.sigmoid(np.asarray(codes) / 8192.0), 0,
                            gen_tables.RAMP_CODES, 13, gen_tables.ramp_segment_error)
    coef = [soft.fit(k << 13, 13)[0] for k in range(model.SEGMENTS)]
    ramp = model.CurveTable([k << 13 for k in range(model.SEGMENTS)], [13] * model.SEGMENTS, coef)
    _, defocus = model.load_tables()
    defocus.coef = defocus.coef >> 1
    return ramp, defocus


def case_config(rmax):
    source = Source(7)
    stream = Stream()

    def random_pixel(x, y):
        return source.colour(), source.between(0, 4095)

    # Reset defaults
    stream.stripe(16, random_pixel)

    # One row, with the next stripe's set written in the middle of it
    stream.config(model.ADDR_HEIGHT, 0xFFFFF801)
    stream.config(model.ADDR_FOCUS, 1000)
    ramp, defocus = alternative_tables()
    for x in range(model.COLUMNS):
        if x == 100:
            stream.config(model.ADDR_HEIGHT, 0xABCD0002)
            stream.config(model.ADDR_FOCUS, 3000)
            for index, bound in enumerate((600, 1800, 3300)):
                stream.config(model.ADDR_BOUND + index, bound)
            stream.config(model.ADDR_RAMP_SCALE, 20000)
            stream.words.extend(model.table_words(ramp, defocus))
        colour, depth = random_pixel(x, 0)
        stream.pixel(colour, depth, sos=int(x == 0), eol=int(x == 255), eos=int(x == 255))

    stream.stripe(2, random_pixel)

    # Height 0 acts as 1
    stream.config(model.ADDR_HEIGHT, 0)
    stream.stripe(1, random_pixel)
    return stream.words


FRAMING_CUT_HEIGHT = 4
FRAMING_CUT_ROW = 2
FRAMING_CUT_COLUMN = 100


def case_framing(rmax):
    source = Source(8)
    stream = Stream()
    stream.config(model.ADDR_FOCUS, 0)
    stream.config(model.ADDR_HEIGHT, FRAMING_CUT_HEIGHT)

    def pixel(x, sos=0, eol=0, eos=0, reserved=0):
        stream.pixel(source.colour(), source.between(3000, 4095), sos, eol, eos, reserved)

    def good_stripe():
        stream.stripe(1, lambda x, y: (source.colour(), source.between(3000, 4095)))

    def row(sos=1, eol=True, eos=True, last=model.COLUMNS):
        for x in range(last):
            pixel(x, sos=int(sos and x == 0), eol=int(eol and x == 255), eos=int(eos and x == 255))

    # eol at column 100 below whole rows
    for y in range(FRAMING_CUT_ROW):
        row(sos=y == 0, eos=False)
    for x in range(FRAMING_CUT_COLUMN + 1):
        pixel(x, sos=int(FRAMING_CUT_ROW == 0 and x == 0), eol=int(x == FRAMING_CUT_COLUMN))
    stream.config(model.ADDR_HEIGHT, 1)
    good_stripe()

    # Column 255 without eol
    row(eol=False)
    good_stripe()

    # sos inside an open stripe, mid-row and at the start of a row
    row(last=50, eos=False)
    good_stripe()
    stream.config(model.ADDR_HEIGHT, 2)
    row(eos=False)
    stream.config(model.ADDR_HEIGHT, 1)
    good_stripe()

    # Pixels while no stripe is open
    for x in range(5):
        pixel(x)
    good_stripe()

    # eos on an early row
    stream.config(model.ADDR_HEIGHT, 3)
    row()
    stream.config(model.ADDR_HEIGHT, 1)
    good_stripe()

    # Last row without eos
    row(eos=False)
    good_stripe()

    # Reserved bits on pixels and on a configuration word
    stream.config(model.ADDR_FOCUS, 0, reserved=3)
    for x in range(model.COLUMNS):
        pixel(x, sos=int(x == 0), eol=int(x == 255), eos=int(x == 255), reserved=(x == 7) + 2 * (x == 8))
    good_stripe()

    # Unknown configuration addresses
    stream.config(0x06, 123)
    stream.config(0x60, 5)
    stream.config(0xFF, 2000)
    good_stripe()
    return stream.words


def case_basic(rmax):
    source = Source(9)
    stream = Stream()
    stream.config(model.ADDR_HEIGHT, 2)
    stream.config(model.ADDR_FOCUS, 1500)
    stream.config(model.ADDR_BOUND + 1, 2000)
    stream.config(model.ADDR_RAMP_SCALE, 12000)
    stream.stripe(2, lambda x, y: (source.colour(), source.between(0, 4095)))
    return stream.words


# Cases of the bypass bench

BYPASS_WORD_LIMIT = 20000


def bypass_paint(source):
    """Random colour over random depths at focus 0, so most pixels are blurred and some are sharp."""
    return lambda x, y: (source.colour(), source.between(0, 4095))


def bypass_stripe(stream, rows, paint, writes=None, at=(None, 128)):
    """A well-formed stripe with configuration words before one pixel; at is (row, column), row None for the last."""
    row_at = rows - 1 if at[0] is None else at[0]
    for y in range(rows):
        for x in range(model.COLUMNS):
            if writes and (y, x) == (row_at, at[1]):
                for address, data in writes:
                    stream.config(address, data)
            colour, depth = paint(x, y)
            stream.pixel(colour, depth, sos=int(x == 0 and y == 0), eol=int(x == 255),
                         eos=int(x == 255 and y == rows - 1))


BYPASS_STRIPES = ((3, 1), (1, 0), (1, 1), (3, 0), (16, 1), (1, 0), (1, 1))


def case_bypass_stripes(rmax):
    # Back to back, with the next stripe's height and BYPASS written in the last row of the one before
    source = Source(21)
    stream = Stream()
    paint = bypass_paint(source)
    stream.config(model.ADDR_FOCUS, 0)
    first_rows, first_bypass = BYPASS_STRIPES[0]
    stream.config(model.ADDR_HEIGHT, first_rows)
    stream.config(model.ADDR_BYPASS, first_bypass)
    for index, (rows, _) in enumerate(BYPASS_STRIPES):
        writes = None
        if index + 1 < len(BYPASS_STRIPES):
            next_rows, next_bypass = BYPASS_STRIPES[index + 1]
            writes = [(model.ADDR_HEIGHT, next_rows), (model.ADDR_BYPASS, next_bypass)]
        bypass_stripe(stream, rows, paint, writes)
    return stream.words


def case_bypass_write(rmax):
    source = Source(22)
    stream = Stream()
    paint = bypass_paint(source)
    stream.config(model.ADDR_FOCUS, 0)
    stream.config(model.ADDR_HEIGHT, 2)

    # Write it in mid-stripe, where only the next stripe takes it
    bypass_stripe(stream, 2, paint, [(model.ADDR_BYPASS, 1)], at=(0, 60))
    bypass_stripe(stream, 2, paint, [(model.ADDR_BYPASS, 0), (model.ADDR_HEIGHT, 1)], at=(1, 200))

    # Write it directly ahead of the sos, with other data bits set
    stream.config(model.ADDR_BYPASS, 0xFFFFFFFF)
    bypass_stripe(stream, 1, paint, [(model.ADDR_BYPASS, 0xFFFFFFFE)], at=(0, 3))
    bypass_stripe(stream, 1, paint)
    stream.config(model.ADDR_BYPASS, 0)
    stream.config(model.ADDR_HEIGHT, 2)
    stream.config(model.ADDR_BYPASS, 1)
    bypass_stripe(stream, 2, paint, [(model.ADDR_BYPASS, 0)], at=(1, 0))
    bypass_stripe(stream, 2, paint, [(model.ADDR_BYPASS, 1), (model.ADDR_HEIGHT, 1)], at=(1, 255))
    bypass_stripe(stream, 1, paint)
    return stream.words


BYPASS_CUT_COLUMN = 100


def case_bypass_cut(rmax):
    source = Source(23)
    stream = Stream()
    paint = bypass_paint(source)
    stream.config(model.ADDR_FOCUS, 0)
    stream.config(model.ADDR_HEIGHT, 4)
    stream.config(model.ADDR_BYPASS, 1)
    stream.config(0x06, 77)

    def pixel(x, y, sos=0, eol=0):
        colour, depth = paint(x, y)
        stream.pixel(colour, depth, sos=sos, eol=eol)

    # Bypassed stripe cut by eol in row 2, so filler slots complete the row
    for y in range(3):
        last = model.COLUMNS - 1 if y < 2 else BYPASS_CUT_COLUMN
        for x in range(last + 1):
            pixel(x, y, sos=int(x == 0 and y == 0), eol=int(x == last))
    stream.config(model.ADDR_HEIGHT, 1)
    bypass_stripe(stream, 1, paint)

    # Bypassed stripe cut by the sos of a stripe without bypass
    stream.config(model.ADDR_HEIGHT, 2)
    for x in range(50):
        if x == 20:
            stream.config(model.ADDR_BYPASS, 0)
        pixel(x, 0, sos=int(x == 0))
    bypass_stripe(stream, 2, paint)
    stream.config(model.ADDR_HEIGHT, 1)
    stream.config(model.ADDR_BYPASS, 1)
    bypass_stripe(stream, 1, paint)
    return stream.words


BYPASS_CASES = {
    "bypass_stripes": case_bypass_stripes,
    "bypass_write": case_bypass_write,
    "bypass_cut": case_bypass_cut,
}

BYPASS_ERRORS = {"bypass_stripes": 0x00, "bypass_write": 0x00, "bypass_cut": 0x15}

CASES = {
    "workload": case_workload,
    "random": case_random,
    "focus": case_focus,
    "stripes": case_stripes,
    "checker": case_checker,
    "flat": case_flat,
    "config": case_config,
    "framing": case_framing,
    "basic": case_basic,
}


# Files

def hex_lines(words):
    return "".join(f"{word:012x}\n" for word in [len(words)] + list(words))


def generate(ring_rows=None):
    ring_rows = model.package_ring_rows() if ring_rows is None else ring_rows
    rmax = ring_rows // 2 - 1
    tables = model.load_tables()
    results = {}
    for name, build in list(CASES.items()) + list(BYPASS_CASES.items()):
        words = build(rmax)
        result = model.run(words, ring_rows, tables)
        results[name] = (words, result)
    return ring_rows, results


def readme_text(ring_rows, results):
    width = max(len(name) for name in results)
    rule = f"{'=' * width} =========== ============ ============"
    lines = [
        ".. Generated by model/gen_cases.py, do not edit.",
        "",
        "Test vectors",
        "============",
        "",
        "Every ``.hex`` file in this folder is written by ``python3 model/gen_cases.py`` from the",
        f"reference model with RING_ROWS = {ring_rows}, and must be regenerated whenever the model, the",
        "default tables or RING_ROWS change. ``NAME.in.hex`` holds the input words and ``NAME.out.hex``",
        "the exact output sequence. The first line of each is the word count, and every line is 12 hex",
        "digits. The error status column is the parser's sticky error bits after the whole input.",
        "The ``bypass_*`` cases write the configuration register BYPASS (0x007) and run in a testbench",
        "of their own (``tests/bkr_bypass_tb.sv``), because the locked testbench counts 0x007 as an",
        "unknown address. ``make bypass-bench`` runs that testbench on the RTL, and",
        "``make bypass-gates NETLIST=FILE`` on a gate netlist of the top. The bump lists",
        "(``bumps_*.csv``) and the small netlists in ``netlists/`` are written by hand as inputs of the",
        "bump map and Vt mix scripts' own tests.",
        "",
        rule,
        f"{'Case':<{width}} Input words Output words Error status",
        rule,
    ]
    for name, (words, result) in results.items():
        lines.append(f"{name:<{width}} {len(words):>11} {len(result.words):>12} {f'0x{result.errors:02x}':>12}")
    lines.append(rule)
    lines.append("")
    return "\n".join(lines)


def expected_files(ring_rows, results):
    files = {}
    for name, (words, result) in results.items():
        files[f"{name}.in.hex"] = hex_lines(words)
        files[f"{name}.out.hex"] = hex_lines(result.words)
    files["README.rst"] = readme_text(ring_rows, results)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vectors from the model.")
    parser.add_argument("--ring-rows", type=int, default=None)
    parser.add_argument("--out", default=CASES_DIR)
    options = parser.parse_args()

    ring_rows, results = generate(options.ring_rows)
    totals = {"locked": 0, "bypass": 0}
    for name, (words, result) in results.items():
        totals["bypass" if name in BYPASS_CASES else "locked"] += len(words)
        print(f"{name:<14} {len(words):6d} words in, {len(result.words):6d} out, errors 0x{result.errors:02x}")
    print(f"total {totals['locked']} input words (limit {WORD_LIMIT}), bypass cases {totals['bypass']}"
          f" (limit {BYPASS_WORD_LIMIT}), RING_ROWS {ring_rows}")
    require(totals["locked"] < WORD_LIMIT, "too many input words")
    require(totals["bypass"] < BYPASS_WORD_LIMIT, "too many input words in the bypass cases")
    require(results["framing"][1].errors == 0x3F, "framing does not raise every error bit")
    for name, (_, result) in results.items():
        if name != "framing":
            wanted = BYPASS_ERRORS.get(name, 0)
            require(result.errors == wanted, f"{name} raises error bits 0x{result.errors:02x}, not 0x{wanted:02x}")
    for name in BYPASS_CASES:
        bypassed = [stripe.config.bypass for stripe in results[name][1].stripes]
        require(any(bypassed) and not all(bypassed), f"{name} lacks a stripe with or without bypass")

    os.makedirs(options.out, exist_ok=True)
    for file_name, text in expected_files(ring_rows, results).items():
        with open(os.path.join(options.out, file_name), "w") as handle:
            handle.write(text)
    print(f"wrote {os.path.relpath(options.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
