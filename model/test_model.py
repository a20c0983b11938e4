#!/usr/bin/env python3
# Reference model tests

import os
import re
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bkr_model as model  # noqa: E402
import gen_cases  # noqa: E402
import gen_tables  # noqa: E402

# Largest difference from the floating-point model, in output codes, for the R5 settings at r = 6
OUTPUT_BUDGET = 2.0

# Largest difference for a flat field of any colour and share at any radius
FLAT_BUDGET = 3.0

# Largest difference for a pixel checker of any two colours on a layer bound, by largest radius
CHECKER_BUDGET = {4: 4.5, 5: 7.0, 6: 9.0, 7: 11.5}

# Largest difference times the opacity for random content, measured at r = 6. The dither noise
# adds up over the disc, so it is scaled by the square root of the impulse count above r = 6.
NOISE_BUDGET = 3.0

# Content of each case, for the bound it is held to
CASE_CONTENT = {"flat": "flat", "stripes": "flat", "checker": "checker"}

RESULTS = {"passed": 0, "failed": 0}


def check(name):
    def wrap(function):
        print(f"test {name} ...", flush=True)
        try:
            function()
        except Exception as error:
            RESULTS["failed"] += 1
            print(f"FAIL {name}: {error}")
            traceback.print_exc(limit=2)
        else:
            RESULTS["passed"] += 1
            print(f"PASS {name}")
        return function
    return wrap


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def colours(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([words & 0x3FF, (words >> 10) & 0x3FF, (words >> 20) & 0x3FF], axis=-1)


def float_error(words, ring_rows):
    result = model.run(words, ring_rows)
    return np.abs(colours(result.words) - model.run_float(words, ring_rows)).max(axis=-1)


def parse_package(path):
    """Read the constants back from the generated package."""
    text = open(path).read()

    def numbers(name):
        body = re.search(name + r"\s*(?:\[\d\])+\s*=\s*'\{(.*?)\};", text, re.S).group(1)
        values = []
        for sign, bits, signed, base, digits in re.findall(r"(-?)(\d+)'(s?)([dh])([0-9A-Fa-f]+)", body):
            value = int(digits, 16 if base == "h" else 10)
            if signed and value >> (int(bits) - 1):
                value -= 1 << int(bits)
            values.append(-value if sign else value)
        return values

    ramp = model.CurveTable(numbers("RAMP_START"), numbers("RAMP_EXP"), numbers("RAMP_COEF"))
    defocus = model.CurveTable(numbers("DEF_START"), numbers("DEF_EXP"), numbers("DEF_COEF"))
    return ramp, defocus


def same_table(first, second):
    return (np.array_equal(first.start, second.start) and np.array_equal(first.exponent, second.exponent)
            and np.array_equal(first.coef, second.coef))


def direct_words(words, ring_rows):
    """Output words computed stripe by stripe from whole disc sums, without the ring."""
    items, _ = model.parse(words)
    rmax = ring_rows // 2 - 1
    output = []
    for kind, stripe in items:
        if kind != "stripe":
            continue
        colour, depth, present, radius, shares = model.evaluate_stripe(stripe, rmax)
        rows = stripe.rows()
        last = min(rows, stripe.height)
        dither = model.stripe_dither(rows)
        sums = np.zeros((model.LAYERS, rows, model.COLUMNS, 4), dtype=np.int64)
        for layer in range(model.LAYERS):
            lanes = model.impulse_lanes(colour, shares[..., layer], radius, dither)
            valid = present & (shares[..., layer] > 0)
            for r in range(rmax + 1):
                source = np.where((valid & (radius == r))[..., None], lanes, 0)
                for dy in range(-r, r + 1):
                    low_row, high_row = max(0, -dy), min(rows, last - dy)
                    width = model.half_width(r, dy)
                    for dx in range(-width, width + 1):
                        low, high = max(0, -dx), min(model.COLUMNS, model.COLUMNS - dx)
                        if high_row > low_row:
                            sums[layer, low_row + dy:high_row + dy, low + dx:high + dx] += \
                                source[low_row:high_row, low:high]
        sums = (sums & 0xFFFF).reshape(model.LAYERS, -1, 4)
        sharp = np.where(present[..., None], colour, 0).reshape(-1, 3)
        blended = model.composite(sums, sharp, (present & stripe.config.bypass).reshape(-1))
        flags = model.output_flags(stripe).reshape(-1)
        packed = flags | np.where(present, depth, 0).reshape(-1) << 30 | blended[:, 2] << 20 \
            | blended[:, 1] << 10 | blended[:, 0]
        output.extend(int(v) for v in packed)
    return output


def emitted_sums(words, ring_rows):
    """Output words and the four layer sums {R, G, B, cov} behind each of them, (LAYERS, words, 4)."""
    captured = []
    original = model.composite

    def record(sums, sharp_colour, bypass=None):
        captured.append(sums.copy())
        return original(sums, sharp_colour, bypass)

    model.composite = record
    try:
        words = model.run(words, ring_rows).words
    finally:
        model.composite = original
    return words, np.concatenate(captured, axis=1)


def plan_blend(sums):
    """The plan's compositor at one position: front-to-back transmittance, divided by 1 - T."""
    transmittance = 1.0
    blended = np.zeros(3)
    for colour, coverage in zip(sums[:, 0:3], sums[:, 3]):
        if coverage:
            alpha = min(coverage / model.ONE_LANE, 1.0)
            blended += transmittance * alpha * 1024.0 * colour / coverage
            transmittance *= 1.0 - alpha
    return np.minimum(1023.0, blended / (1.0 - transmittance))


def flag_bits(words):
    return [(word >> model.SOS_BIT) & 7 for word in words]


SOS, EOL, EOS = 1, 2, 4


def cut_stripe_problems(flags, cut_row):
    """Faults in the flags of a stripe cut in row cut_row, followed by the next stripe's first word."""
    length = next((index for index in range(1, len(flags)) if flags[index] & SOS), None)
    if length is None:
        return ["no sos after the stripe"]
    expected = 256 * (cut_row + 1)
    problems = [] if length == expected else [f"{length} words instead of {expected}"]
    eol = [index for index in range(length) if flags[index] & EOL]
    if eol != list(range(255, expected, 256)):
        problems.append(f"eol at {eol[-2:]}")
    eos = [index for index in range(length) if flags[index] & EOS]
    if eos != [expected - 1]:
        problems.append(f"eos at {eos}")
    return problems


def plan_cut_flags(pixels):
    """The plan's output flags of a cut stripe: one word a pixel taken, with the pixel's own flags."""
    return flag_bits(pixels)


def disc_reach(missing, radius, rows):
    """Positions of the first rows that the discs of the missing pixels (row, column) reach."""
    reach = np.zeros((rows, model.COLUMNS), dtype=bool)
    for row, column in missing:
        for dy in range(-radius, radius + 1):
            if 0 <= row + dy < rows:
                width = model.half_width(radius, abs(dy))
                reach[row + dy, max(0, column - width):column + width + 1] = True
    return reach


def back_to_back_runs(words):
    """Lengths of the runs of stripes whose sos word follows the last eos word directly."""
    runs = []
    last_eos = None
    for index, word in enumerate(words):
        if (word >> model.CFG_BIT) & 1:
            continue
        if (word >> model.SOS_BIT) & 1:
            if runs and last_eos == index - 1:
                runs[-1] += 1
            else:
                runs.append(1)
        if (word >> model.EOS_BIT) & 1:
            last_eos = index
    return runs


class ScheduleRenderer(model.Renderer):
    """The ring model, noting for each row it runs whether it is a stripe row or a flush row."""

    def __init__(self, ring_rows):
        super().__init__(ring_rows)
        self.schedule = []

    def _run_row(self, stripe_row=None, columns=model.COLUMNS):
        self.schedule.append(stripe_row is not None)
        super()._run_row(stripe_row, columns)


def row_schedule(words, ring_rows):
    items, _ = model.parse(words)
    renderer = ScheduleRenderer(ring_rows)
    renderer.run_items(items)
    return renderer.schedule


def plan_schedule(heights, half):
    """The plan's rows: every stripe followed by half a ring of flush rows."""
    schedule = []
    for height in heights:
        schedule += [True] * height + [False] * half
    return schedule


def slots_per_pixel(schedule):
    """Rows run per stripe row, from the first stripe row to the last."""
    first = schedule.index(True)
    last = len(schedule) - schedule[::-1].index(True)
    return (last - first) / sum(schedule)


def phase_counts(radius):
    """How often each dither value falls in a disc, for each of the 16 Bayer phases."""
    counts = np.zeros((16, 16), dtype=np.int64)
    for phase in range(16):
        for dy in range(-radius, radius + 1):
            for dx in range(-model.half_width(radius, dy), model.half_width(radius, dy) + 1):
                counts[phase, model.BAYER[(phase // 4 + dy) % 4][(phase % 4 + dx) % 4]] += 1
    return counts


def flat_sums(a17, code, counts):
    """Lane sums {R, G, B, cov} of a whole disc of equal impulses, (phases, len(a17), 4)."""
    dither = np.arange(16)
    cover = (a17[:, None] + dither) >> 4
    colour = (code * a17[:, None] + (2 * dither + 1) * 512) >> 14
    lanes = np.stack([colour, colour, colour, cover], axis=-1)
    return np.einsum("pd,mdl->pml", counts, lanes)


def flat_error(radius, codes, shares):
    """Worst error of flat fields at a whole disc over every Bayer phase, both layers of each share."""
    scale = int(model.SCALE_TABLE[radius])
    shares = np.asarray(shares, dtype=np.int64)
    pairs = np.unique(np.stack([((32768 - shares) * scale + 16384) >> 15, (shares * scale + 16384) >> 15], 1), axis=0)
    counts = phase_counts(radius)
    worst = 0
    for code in codes:
        front = flat_sums(pairs[:, 0], code, counts).reshape(-1, 4)
        back = flat_sums(pairs[:, 1], code, counts).reshape(-1, 4)
        empty = np.zeros_like(front)
        sums = np.stack([front, back, empty, empty]) & 0xFFFF
        out = model.composite(sums, np.zeros((len(front), 3), dtype=np.int64))[:, 0]
        worst = max(worst, int(np.abs(out - code).max()))
    return worst


def flat_interior_error(radius):
    """Worst error of the R5 fields and gradient at a whole disc."""
    config = model.Config()
    config.focus = gen_cases.FLAT_FOCUS
    config.ramp_scale = gen_cases.FLAT_SCALE
    backs = [int(model.back_share(np.array([depth]), config)[1][0]) for _, depth in gen_cases.FLAT_DEPTHS]
    return flat_error(radius, [7, 300, 519] + list(range(300, 333)), backs)


def disc_offsets(radius):
    return [(dy, dx) for dy in range(-radius, radius + 1)
            for dx in range(-model.half_width(radius, dy), model.half_width(radius, dy) + 1)]


def half_share_lane(radius):
    return (16384 * int(model.SCALE_TABLE[radius]) + 16384) >> 15


def checker_error(radius, centre, even, odd):
    """Signed error of a checker split evenly on a layer bound, at a whole disc, summed offset by offset.

    centre is the disc centre's place in the Bayer matrix (row * 4 + column), even the code on pixels
    whose row + column is even, odd the code on the others.
    """
    a17 = half_share_lane(radius)
    offsets = disc_offsets(radius)
    lanes = np.zeros(4, dtype=np.int64)
    ideal = 0.0
    for dy, dx in offsets:
        y, x = centre // 4 + dy, centre % 4 + dx
        dither = model.BAYER[y % 4][x % 4]
        code = even if (x + y) % 2 == 0 else odd
        lanes += [(code * a17 + (2 * dither + 1) * 512) >> 14] * 3 + [(a17 + dither) >> 4]
        ideal += code / len(offsets)
    empty = np.zeros(4, dtype=np.int64)
    sums = np.stack([lanes, lanes, empty, empty])[:, None, :] & 0xFFFF
    return int(model.composite(sums, np.zeros((1, 3), dtype=np.int64))[0, 0]) - ideal


def checker_sweep(radius):
    """Worst signed error over every checker of two codes 0 to 1023, as (error, centre, even, odd).

    The colour sum of a whole disc splits into one part per code and the coverage does not depend on
    the codes, so each centre needs one composite per reachable colour sum and a lookup per pair.
    """
    a17 = half_share_lane(radius)
    offsets = disc_offsets(radius)
    codes = np.arange(1024)
    dither = np.arange(16)

    # Count dither values on each parity, for each centre
    counts = np.zeros((2, 16, 16), dtype=np.int64)
    for centre in range(16):
        for dy, dx in offsets:
            y, x = centre // 4 + dy, centre % 4 + dx
            counts[(x + y) % 2, centre, model.BAYER[y % 4][x % 4]] += 1

    # Sum each code's lanes over its parity
    lane = (codes[:, None] * a17 + (2 * dither + 1) * 512) >> 14
    parts = counts @ lane.T
    cover = counts.sum(axis=0) @ ((a17 + dither) >> 4)

    worst = (0.0, 0, 0, 0)
    for centre in range(16):
        even, odd = parts[0, centre], parts[1, centre]
        colour = np.arange(int(even.max() + odd.max()) + 1)
        lanes = np.stack([colour, colour, colour, np.full_like(colour, cover[centre])], axis=-1)
        empty = np.zeros_like(lanes)
        table = model.composite(np.stack([lanes, lanes, empty, empty]) & 0xFFFF,
                                np.zeros((len(colour), 3), dtype=np.int64))[:, 0]
        ideal = (counts[0, centre].sum() * codes[:, None] + counts[1, centre].sum() * codes[None, :]) / len(offsets)
        error = table[even[:, None] + odd[None, :]] - ideal
        index = np.unravel_index(np.argmax(np.abs(error)), error.shape)
        if abs(error[index]) > abs(worst[0]):
            worst = (float(error[index]), centre, int(index[0]), int(index[1]))
    return worst


def with_bypass_cleared(words):
    """The same stream with data bit 0 of every BYPASS write cleared."""
    cleared = []
    for word in words:
        if (word >> model.CFG_BIT) & 1 and (word >> 32) & 0x3FF == model.ADDR_BYPASS:
            word &= ~1
        cleared.append(word)
    return cleared


def bypass_problems(words, output, ring_rows):
    """Where output breaks the bypass rule: a pixel of a stripe that started with BYPASS set carries its
    input colour, and every other bit and word is as with BYPASS clear."""
    reference = model.run(with_bypass_cleared(words), ring_rows).words
    if len(output) != len(reference):
        return [f"{len(output)} words, {len(reference)} without bypass"]
    items, _ = model.parse(words)
    problems = []
    index = 0
    for kind, stripe in items:
        if kind != "stripe":
            continue
        colour, _, present = stripe.arrays()
        columns = model.COLUMNS if not stripe.open else stripe.columns
        for row in range(stripe.rows()):
            for column in range(model.COLUMNS if row < stripe.rows() - 1 else columns):
                word, plain = output[index], reference[index]
                if stripe.config.bypass and present[row, column]:
                    red, green, blue = (int(value) for value in colour[row, column])
                    wanted = plain & ~0x3FFFFFFF | blue << 20 | green << 10 | red
                else:
                    wanted = plain
                if word != wanted:
                    problems.append(f"word {index} (row {row}, column {column}, bypass {int(stripe.config.bypass)},"
                                    f" pixel {int(present[row, column])}): {word:012x} instead of {wanted:012x}")
                index += 1
    if index != len(output):
        problems.append(f"{len(output)} words for {index} slots")
    return problems


def run_renderer(renderer, words):
    items, _ = model.parse(words, renderer.tables)
    renderer.run_items(items)
    return renderer.output


class NewestSetRenderer(model.Renderer):
    """A wrong variant: every pixel takes the bit of the newest stripe started, not its own set's."""

    def __init__(self, ring_rows):
        super().__init__(ring_rows)
        self.newest = False
        self.pixel_rows = np.zeros((self.half, model.COLUMNS), dtype=bool)

    def _run_row(self, stripe_row=None, columns=model.COLUMNS):
        delay_row = self.row % self.half
        present = np.zeros(model.COLUMNS, dtype=bool)
        if stripe_row is not None:
            evaluated, index = stripe_row
            if index == 0:
                self.newest = evaluated[0].config.bypass
            present[:columns] = evaluated[3][index][:columns]
        self.delay_bypass[delay_row] = self.pixel_rows[delay_row] & self.newest
        super()._run_row(stripe_row, columns)
        self.pixel_rows[delay_row] = present


class FillerBypassRenderer(model.Renderer):
    """A wrong variant: filler slots take the bit of their stripe too."""

    def _scatter(self, evaluated, index, columns):
        super()._scatter(evaluated, index, columns)
        self.delay_bypass[self.row % self.half, :columns] = evaluated[0].config.bypass


def noise_budget(rmax):
    radius = max(6, rmax)
    return NOISE_BUDGET * (model.disc_count(radius) / model.disc_count(6)) ** 0.5


def main():
    ring_rows = model.package_ring_rows()
    rmax = ring_rows // 2 - 1
    tables = model.load_tables()
    print(f"RING_ROWS {ring_rows}, RMAX {rmax}")

    @check("ramp within 1e-4 of the sigmoid on every t code")
    def _():
        worst, per_segment = gen_tables.ramp_errors(tables[0])
        print("  worst error per segment: " + ", ".join(f"{error:.2e}" for error in per_segment))
        print(f"  worst {worst:.3e}")
        expect(worst <= gen_tables.RAMP_LIMIT, f"ramp error {worst:.3e}")

    @check("ramp check rejects a worse segment")
    def _():
        shifted = tables[0].copy()
        shifted.coef[3, 0] += 8
        worst, _ = gen_tables.ramp_errors(shifted)
        print(f"  segment 3 c0 moved by 8 LSB: worst {worst:.3e}")
        expect(not gen_tables.ramp_passes(shifted), "a segment off by 8 LSB passed")
        linear = tables[0].copy()
        start = int(linear.start[2])
        end = start + (1 << int(linear.exponent[2]))
        low, high = gen_tables.ramp_target([start, end]) * 65536
        linear.coef[2] = [round(low), round(high - low), 0, 0]
        worst, _ = gen_tables.ramp_errors(linear)
        print(f"  segment 2 made linear: worst {worst:.3e}")
        expect(not gen_tables.ramp_passes(linear), "a linear segment passed")

    @check("tables.json and the package are fresh from the generator")
    def _():
        with tempfile.TemporaryDirectory() as folder:
            json_path = os.path.join(folder, "tables.json")
            package_path = os.path.join(folder, "bkr_tables_pkg.sv")
            saved = sys.argv
            sys.argv = ["gen_tables.py", "--json", json_path, "--package", package_path]
            try:
                status = gen_tables.main()
            finally:
                sys.argv = saved
            expect(status == 0, "generator failed")
            expect(open(json_path).read() == open(model.TABLES_PATH).read(), "model/tables.json is stale")
            package = os.path.join(model.ROOT_DIR, "rtl", "bkr_tables_pkg.sv")
            expect(open(package_path).read() == open(package).read(), "rtl/bkr_tables_pkg.sv is stale")
        ramp, defocus = parse_package(os.path.join(model.ROOT_DIR, "rtl", "bkr_tables_pkg.sv"))
        expect(same_table(ramp, tables[0]) and same_table(defocus, tables[1]), "package differs from tables.json")

    @check("shares sum to exactly 32768")
    def _():
        depths = np.arange(4096)
        source = gen_cases.Source(11)
        configs = [model.Config()]
        for _ in range(20):
            config = model.Config()
            config.bounds = [source.between(0, 4095) for _ in range(3)]
            config.ramp_scale = source.between(0, 131071)
            configs.append(config)
        for config in configs:
            shares = model.layer_shares(depths, config)
            expect(np.all(shares.sum(axis=1) == 32768), f"sum differs for bounds {config.bounds}")
            expect(np.all(np.count_nonzero(shares, axis=1) <= 2), "more than two layers")
            expect(np.all((shares >= 0) & (shares <= 32768)), "share out of range")

    @check("disc counts and weight scales")
    def _():
        counts = [model.disc_count(r) for r in range(8)]
        expect(counts == [1, 5, 13, 29, 49, 81, 113, 149], f"N(r) = {counts}")
        expect(model.weight_scale(0) == 131072 and model.weight_scale(6) == 1160
               and model.weight_scale(7) == 880, "K(r)")

    cases = {name: build(rmax) for name, build in gen_cases.CASES.items()}
    bypass_cases = {name: build(rmax) for name, build in gen_cases.BYPASS_CASES.items()}
    cases.update(bypass_cases)
    release_cases = [name for name in cases if name not in bypass_cases]

    @check("ring model equals whole-disc sums on every case")
    def _():
        for name, words in cases.items():
            expect(model.run(words, ring_rows).words == direct_words(words, ring_rows), f"{name} differs")

    @check("output does not depend on flush rows between stripes")
    def _():
        for name in ("stripes", "config", "framing", "bypass_stripes", "bypass_cut"):
            reference = model.run(cases[name], ring_rows).words
            for extra in (1, ring_rows // 2, lambda position: position % 3):
                expect(model.run(cases[name], ring_rows, extra_flush=extra).words == reference,
                       f"{name} changes with extra flush rows")

    @check("stripes of 1, 3, 6 and 7 rows give one word a pixel with flags in place (R3)")
    def _():
        words = model.run(cases["stripes"], ring_rows).words
        heights = (14, 8, 16, 16, 9, 20, 1, 3, 6, 7)
        expect(len(words) == 256 * sum(heights), f"{len(words)} words")
        flags = np.array(words, dtype=np.int64) >> 43
        first_rows = np.cumsum((0,) + heights[:-1])
        expect(list(np.nonzero(flags & 1)[0]) == [256 * row for row in first_rows], "sos positions")
        expect(list(np.nonzero(flags & 4)[0]) == [256 * (row + h) - 1 for row, h in zip(first_rows, heights)],
               "eos positions")
        expect(list(np.nonzero(flags & 2)[0]) == list(range(255, len(words), 256)), "eol positions")

    @check("framing errors raise every error bit and keep the good stripes")
    def _():
        result = model.run(cases["framing"], ring_rows)
        expect(result.errors == 0x3F, f"error bits 0x{result.errors:02x}")
        expect(len(result.words) == 19 * 256, f"{len(result.words)} words")

    @check("a row cut in mid-row is emitted whole and closes its stripe, rows above it intact")
    def _():
        words = cases["framing"]
        first = next(index for index, word in enumerate(words) if not (word >> model.CFG_BIT) & 1)
        cut_row, cut_column = gen_cases.FRAMING_CUT_ROW, gen_cases.FRAMING_CUT_COLUMN
        cut = 256 * cut_row + cut_column
        pixels = words[first:first + cut + 1]
        flags = flag_bits(pixels)
        marked = [index for index, value in enumerate(flags) if value]
        expect(not any((word >> model.CFG_BIT) & 1 for word in pixels), "configuration words inside the cut stripe")
        expect(marked == [0] + list(range(255, cut, 256)) + [cut] and flags[0] == SOS and flags[cut] == EOL,
               f"the first stripe is not cut by eol at column {cut_column} of row {cut_row}")
        result = model.run(words, ring_rows)
        stripe = result.stripes[0]
        print(f"  stripe of height {stripe.height} cut by eol at column {cut_column} of row {cut_row}")

        # Flags and word count against the plan's
        design = cut_stripe_problems(flag_bits(result.words), cut_row)
        plan = cut_stripe_problems(plan_cut_flags(pixels) + [SOS], cut_row)
        print(f"  design: {design or 'row whole, eol at column 255, eos closes it'}; plan: {'; '.join(plan)}")
        expect(not design, "; ".join(design))
        expect(plan, "the check passes the plan's cut row")
        filler = np.array(result.words[cut + 1:256 * (cut_row + 1)], dtype=np.int64)
        expect(np.all((filler >> 30) & 0xFFF == 0), "filler slots carry a depth")

        # The same stripe without the error, its missing pixels supplied, the cut row's at their own depth
        in_focus = stripe.config.focus
        expect(model.defocus_radius([in_focus], stripe.config, rmax)[0] == 0, "completion not in focus")

        def completed(depth):
            stripe_words = pixels[:-1] + [pixels[-1] & ~(1 << model.EOL_BIT)]
            for index in range(cut + 1, 256 * stripe.height):
                x = index % 256
                stripe_words.append(model.pixel_word(1023, 512, 0, depth if index < 256 * (cut_row + 1) else in_focus,
                                                     eol=int(x == 255), eos=int(index == 256 * stripe.height - 1)))
            reference = model.run(words[:first] + stripe_words, ring_rows)
            expect(reference.errors == 0, "the completed stripe raises error bits")
            return np.array(reference.words[:cut + 1])

        output = np.array(result.words[:cut + 1])
        differ = np.count_nonzero(output != completed(in_focus))
        print(f"  rows 0 to {cut_row - 1} and row {cut_row} to column {cut_column} against a completion in focus:"
              f" {differ} of {cut + 1} words differ")
        expect(differ == 0, f"{differ} words differ from the stripe completed in focus")

        blurred = completed(4095)
        radius = int(model.defocus_radius([4095], stripe.config, rmax)[0])
        missing = [(cut_row, x) for x in range(cut_column + 1, 256)]
        reach = disc_reach(missing, radius, cut_row + 1).reshape(-1)[:cut + 1]
        outside = np.count_nonzero(output[~reach] != blurred[~reach])
        inside = np.count_nonzero(output[reach] != blurred[reach])
        print(f"  against a completion at r = {radius} in row {cut_row}: {outside} of {np.count_nonzero(~reach)} words"
              f" differ outside the reach of its discs, {inside} of {np.count_nonzero(reach)} inside")
        expect(outside == 0, f"{outside} words differ outside the reach of the missing pixels")
        expect(inside > 0, "the missing pixels' discs change nothing, so the comparison shows nothing")

    @check("black in focus split on a bound hides the blurred background beside it")
    def _():
        rows, row, column = gen_cases.checker_scene(rmax)
        words, sums = emitted_sums(cases["checker"], ring_rows)
        index = len(words) - 256 * rows + 256 * row + column
        here = sums[:, index]
        design = colours([words[index]])[0]
        plan = plan_blend(here)
        print(f"  last stripe, row {row}, column {column}: coverage {', '.join(str(v) for v in here[:, 3])}")
        print(f"  design {design.max()}, plan {plan.min():.1f} to {plan.max():.1f}, budget {FLAT_BUDGET:g}")
        expect(abs(here[0, 3] - 4096) <= 2 and abs(here[1, 3] - 4096) <= 2 and not here[0:2, 0:3].any(),
               "the pixel is not black split evenly over layers 0 and 1")
        expect(here[2, 3] == 0 and here[3, 3] > model.ONE_LANE // 4, "no background coverage in layer 3")
        expect(design.max() <= FLAT_BUDGET, f"background shows through: {list(design)}")
        expect(plan.min() > 100, "the plan's blend does not show the background")

    @check("workload holds at least three stripes back to back and runs no flush row between them (R2)")
    def _():
        words = cases["workload"]
        runs = back_to_back_runs(words)
        heights = [stripe.height for stripe in model.run(words, ring_rows).stripes]
        design = slots_per_pixel(row_schedule(words, ring_rows))
        plan = slots_per_pixel(plan_schedule(heights, ring_rows // 2))
        print(f"  stripes back to back: {runs}, heights {heights}")
        print(f"  cycles a pixel at one slot each 8 cycles: design {8 * design:.2f}, plan {8 * plan:.2f}")
        expect(max(runs) >= 3, f"runs of back-to-back stripes {runs}")
        expect(design == 1.0, f"{8 * design:.2f} cycles a pixel")
        expect(plan > 1.0, "the check passes the plan's flush rows")

    flat_radius = gen_cases.flat_radius(rmax)

    @check(f"R5 flat fields and gradient within {OUTPUT_BUDGET:g} codes of the floating-point model")
    def _():
        interior = flat_interior_error(flat_radius)
        print(f"  derived at r = {flat_radius}: worst error at a whole disc over all phases, codes and shares: {interior}")
        error = float_error(cases["flat"], ring_rows)
        rows = error.reshape(-1, 256)
        inner = rows[flat_radius:-flat_radius, flat_radius:256 - flat_radius]
        print(f"  measured on the flat case: {error.max():.2f} at any position, {inner.max():.2f} at whole discs")
        expect(inner.size > 0, "the flat case has no whole discs")
        expect(interior <= OUTPUT_BUDGET, f"derived {interior}")
        expect(error.max() <= OUTPUT_BUDGET, f"measured {error.max():.2f}")

    @check(f"flat fields of any colour and share at r = {rmax} within {FLAT_BUDGET:g} codes")
    def _():
        worst = flat_error(rmax, range(1024), range(32769))
        print(f"  derived at r = {rmax}: {worst} over every code, share and phase")
        print(f"  R5 fields and gradient at r = {rmax}: {flat_interior_error(rmax)}")
        expect(worst <= FLAT_BUDGET, f"derived {worst}")

    @check("pixel checkers of any two codes on a layer bound within budget at r = 4 to 7")
    def _():
        parity = [model.BAYER[y][x] for y in range(4) for x in range(4) if (x + y) % 2 == 0]
        expect(sorted(parity) == list(range(8)), "dither values 0 to 7 are not on even row + column")
        extremes = [checker_error(rmax, centre, even, odd)
                    for centre in range(16) for even, odd in ((1023, 0), (0, 1023))]
        print(f"  0 and 1023 at r = {rmax}: {min(extremes):+.2f} to {max(extremes):+.2f}")
        failed = []
        for radius, budget in sorted(CHECKER_BUDGET.items()):
            error, centre, even, odd = checker_sweep(radius)
            print(f"  r = {radius}: worst {error:+.2f} with {even} on dither values 0 to 7 and {odd} on 8 to 15,"
                  f" disc centre at Bayer row {centre // 4}, column {centre % 4}, budget {budget:g}")
            direct = checker_error(radius, centre, even, odd)
            expect(abs(direct - error) < 1e-9, f"r = {radius}: sweep {error:.4f}, offset by offset {direct:.4f}")
            if abs(error) > budget:
                failed.append(f"r = {radius}: derived {error:+.2f} against {budget:g}")
        expect(not failed, "; ".join(failed))

    @check("R5 check rejects plain rounding")
    def _():
        original = model.impulse_lanes

        def undithered(colour, share, radius, dither):
            return original(colour, share, radius, np.full(np.shape(dither), 8))

        model.impulse_lanes = undithered
        try:
            error = float_error(cases["flat"], ring_rows)
        finally:
            model.impulse_lanes = original
        print(f"  plain rounding: {error.max():.2f} codes")
        expect(error.max() > OUTPUT_BUDGET, "plain rounding passed the budget")

    budgets = {"flat": FLAT_BUDGET, "checker": CHECKER_BUDGET[rmax], "noise": noise_budget(rmax)}

    @check("every case within its budget over the opacity of the floating-point model")
    def _():
        print("  budgets: " + ", ".join(f"{kind} {value:.2f}" for kind, value in budgets.items()))
        for name, words in cases.items():
            kind = CASE_CONTENT.get(name, "noise")
            result = model.run(words, ring_rows)
            real, opacity = model.run_float(words, ring_rows, opacity=True)
            error = np.abs(colours(result.words) - real).max(axis=-1)
            scaled = error * np.minimum(1.0, opacity)
            full = opacity >= 1.0 - 1e-9
            print(f"  {name:9s} worst {error.max():5.2f}, at full opacity {error[full].max() if full.any() else 0:4.2f},"
                  f" times opacity {scaled.max():4.2f} ({kind})")
            expect(scaled.max() <= budgets[kind], f"{name}: {scaled.max():.2f}")

    @check("cases build for RING_ROWS 10, 14 and 16")
    def _():
        for rows in (10, 14, 16):
            for name, build in list(gen_cases.CASES.items()) + list(gen_cases.BYPASS_CASES.items()):
                model.run(build(rows // 2 - 1), rows)

    @check("BYPASS is register 0x007, bit 0, and joins the known set")
    def _():
        known = set(range(0x00, 0x06)) | {model.ADDR_BYPASS} | set(range(0x10, 0x60))
        wrong = []
        for address in range(0x400):
            errors = model.parse([model.config_word(address, 1)])[1]
            if bool(errors >> model.ERR_ADDRESS & 1) == (address in known):
                wrong.append(f"0x{address:03x}")
        expect(not wrong, "error bit 4 wrong at " + ", ".join(wrong[:8]))
        for address in (0x06, 0x60, 0xFF):
            expect(model.parse([model.config_word(address, 0)])[1] == 1 << model.ERR_ADDRESS, f"0x{address:03x}")
        config = model.Config()
        expect(config.bypass is False, "reset value")
        for data, value in ((1, True), (0xFFFFFFFE, False), (0x80000001, True), (0, False)):
            config.write(model.ADDR_BYPASS, data)
            expect(config.bypass is value, f"data {data:08x}")
        print("  error bit 4 outside 0x000-0x005, 0x007 and 0x010-0x05f; 0x006, 0x060 and 0x0ff set it")

    @check("BYPASS = 0 gives release 1.1's words on every existing case")
    def _():
        for name in release_cases:
            words = cases[name]
            first = next(index for index, word in enumerate(words) if not (word >> model.CFG_BIT) & 1)
            cleared = [model.config_word(model.ADDR_BYPASS, 0)] + words[:first + 1] \
                + [model.config_word(model.ADDR_BYPASS, 0xFFFFFFFE)] + words[first + 1:]
            result = model.run(cleared, ring_rows)
            with open(os.path.join(gen_cases.CASES_DIR, f"{name}.out.hex")) as handle:
                release = [int(line, 16) for line in handle.read().split()[1:]]
            expect(result.words == release, f"{name} differs from its output file")
            expect(result.errors == model.run(words, ring_rows).errors, f"{name} error bits")
        sums = np.zeros((model.LAYERS, 4, 4), dtype=np.int64)
        sums[1, :, 3] = [0, 100, 8192, 9000]
        sums[1, :, 0:3] = 3000
        sharp = np.full((4, 3), 77, dtype=np.int64)
        expect(np.array_equal(model.composite(sums, sharp), model.composite(sums, sharp, np.zeros(4, dtype=bool))),
               "composite with the bit clear")

    @check("a stripe that starts with BYPASS set outputs its input colours, filler words composited")
    def _():
        for name, words in bypass_cases.items():
            result = model.run(words, ring_rows)
            problems = bypass_problems(words, result.words, ring_rows)
            expect(not problems, f"{name}: {len(problems)} words, first {problems[:1]}")
            plain = model.run(with_bypass_cleared(words), ring_rows).words
            changed = sum(a != b for a, b in zip(result.words, plain))
            bypassed = sum(int(stripe.config.bypass) * int(np.count_nonzero(stripe.arrays()[2]))
                           for stripe in result.stripes)
            print(f"  {name}: {bypassed} pixels bypassed, {changed} words differ from the same case without bypass")
            expect(changed > bypassed // 2, f"{name}: bypass changes only {changed} words")

    @check("the bypass check rejects a bit from the newest set and a bit on filler words")
    def _():
        for name, variant in (("bypass_stripes", NewestSetRenderer), ("bypass_write", NewestSetRenderer),
                              ("bypass_cut", FillerBypassRenderer)):
            words = bypass_cases[name]
            output = run_renderer(variant(ring_rows), words)
            problems = bypass_problems(words, output, ring_rows)
            differ = sum(a != b for a, b in zip(output, model.run(words, ring_rows).words))
            print(f"  {variant.__name__} on {name}: {differ} words differ, {len(problems)} flagged")
            expect(problems and differ, f"{variant.__name__} passes on {name}")

    @check("case files equal a fresh generation")
    def _():
        generated_rows, results = gen_cases.generate(ring_rows)
        stale = []
        for file_name, text in gen_cases.expected_files(generated_rows, results).items():
            path = os.path.join(gen_cases.CASES_DIR, file_name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(file_name)
        expect(not stale, "stale or missing: " + ", ".join(stale))

    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
