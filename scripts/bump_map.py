#!/usr/bin/env python3
# Bump map of the top

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import record_paths

RAILS = ("VDD", "VSS")
PITCH_UM = 50.0

# A 22 um pad covers the six M9 straps bundled under each column (21.6 um across) and leaves
# 28 um between pads of the two rails. The drop along a strap grows with the square of the
# uncovered length between pads, so 28 um of 50 takes it to about a third of a point feed's.
# Eleven such columns fit the present die, 0.36 um from its edges.
PAD_UM = 22.0

# Feed points along each strap under a pad, as fractions of the pad's height
FEED_FRACTIONS = (-0.4, -0.2, 0.0, 0.2, 0.4)


class InputError(Exception):
    pass


class Pad:
    def __init__(self, name, rail, x, y):
        self.name = name
        self.rail = rail
        self.x = x
        self.y = y


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    if (x0, y0) != (0.0, 0.0):
        raise InputError(f"{path}: die does not start at the origin ({x0}, {y0})")

    return (x1, y1), read_m9_straps(text, scale)


def read_m9_straps(text, scale):
    # Collect the vertical M9 wires of each supply net
    straps = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        return straps
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net or net.group(1) not in RAILS:
            continue
        pieces = re.split(r"(?:\+\s*)?\b(?:ROUTED|FIXED|COVER|NEW)\s+", statement)
        for piece in pieces[1:]:
            fields = piece.split()
            if len(fields) < 2 or fields[0] != "M9":
                continue
            width = int(fields[1]) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            if len(points) != 2:
                continue
            (xa, ya), (xb, yb) = points
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            if xa != xb:
                continue
            low, high = sorted((int(ya) / scale, int(yb) / scale))
            straps.append({"rail": net.group(1), "x": int(xa) / scale, "width": width,
                           "low": low, "high": high})
    return straps


def generate_map(width, height, pad, rails_by):
    # Centre the largest grid of whole pads on the die, rails alternating by column, or along the
    # rows of every column
    columns = int((width - pad) // PITCH_UM) + 1
    rows = int((height - pad) // PITCH_UM) + 1
    first_x = round((width - (columns - 1) * PITCH_UM) / 2, 3)
    first_y = round((height - (rows - 1) * PITCH_UM) / 2, 3)
    pads = []
    for column in range(columns):
        for row in range(rows):
            rail = RAILS[(column + (row if rails_by == "rows" else 0)) % 2]
            name = f"BUMP_C{column:02d}_R{row:02d}"
            pads.append(Pad(name, rail, round(first_x + column * PITCH_UM, 3),
                            round(first_y + row * PITCH_UM, 3)))
    return pads


def read_map(path):
    pads = []
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != ["name", "rail", "x_um", "y_um"]:
        raise InputError(f"{path}: header must be name,rail,x_um,y_um, found {header}")
    for number, fields in enumerate(reader, start=2):
        if len(fields) != 4 or fields[1] not in RAILS:
            raise InputError(f"{path}: unreadable entry {number}: {','.join(fields)}")
        try:
            pads.append(Pad(fields[0], fields[1], float(fields[2]), float(fields[3])))
        except ValueError:
            raise InputError(f"{path}: unreadable entry {number}: {','.join(fields)}")
    if not pads:
        raise InputError(f"{path} holds no pads")
    return pads


def pad_columns(pads, pad):
    # Group pads whose x spans overlap, since one vertical strap can run under all of them
    columns = []
    for item in sorted(pads, key=lambda each: each.x):
        if columns and item.x - columns[-1][-1].x < pad:
            columns[-1].append(item)
        else:
            columns.append([item])
    return columns


def check_map(pads, width, height, pad, rails_by):
    errors = []
    half = pad / 2

    # Check every strap column for a single rail, or for rails alternating along its rows
    columns = pad_columns(pads, pad)
    for column in columns:
        counts = {rail: sum(1 for each in column if each.rail == rail) for rail in RAILS}
        if rails_by == "columns" and all(counts.values()):
            mixed = ", ".join(each.name for each in column[:4])
            errors.append(f"M9 strap at x = {column[0].x:.3f} um would carry pads of both rails "
                          f"(VDD {counts['VDD']}, VSS {counts['VSS']}: {mixed} ...)")
        if rails_by == "rows":
            ordered = sorted(column, key=lambda each: each.y)
            for lower, upper in zip(ordered, ordered[1:]):
                if lower.rail == upper.rail:
                    errors.append(f"pads {lower.name} and {upper.name} of the column at x = "
                                  f"{column[0].x:.3f} um stand next to each other on {lower.rail}")

    # Check that every pad lies inside the die
    for each in pads:
        if each.x - half < 0 or each.y - half < 0 or each.x + half > width or each.y + half > height:
            errors.append(f"pad {each.name} at ({each.x:.3f}, {each.y:.3f}) lies outside the "
                          f"die of {width:.3f} x {height:.3f} um")

    # Check that the rails' pad counts stay within one column of each other
    per_column = max(len(column) for column in columns)
    counts = {rail: sum(1 for each in pads if each.rail == rail) for rail in RAILS}
    if abs(counts["VDD"] - counts["VSS"]) > per_column:
        errors.append(f"rails are unbalanced: VDD {counts['VDD']} pads, VSS {counts['VSS']}, "
                      f"more than one column of {per_column} apart")
    return errors, columns


def summarize(columns, width, height):
    rows = sorted({each.y for column in columns for each in column})
    print(f"map: {len(columns)} columns x {len(rows)} rows on a die of {width:.3f} x {height:.3f} um")
    print(f"  first column x = {columns[0][0].x:.3f} um ({columns[0][0].rail}), "
          f"last column x = {columns[-1][0].x:.3f} um ({columns[-1][0].rail})")
    print(f"  rows y = {', '.join(f'{y:.3f}' for y in rows)} um")
    for rail in RAILS:
        own = [column[0].x for column in columns if any(each.rail == rail for each in column)]
        pads = sum(1 for column in columns for each in column if each.rail == rail)
        if not own:
            print(f"  {rail}: no pads")
            continue
        plural = "s" if len(own) != 1 else ""
        print(f"  {rail}: {pads} pads in {len(own)} column{plural}, outermost strap column "
              f"{min(own):.3f} um from the west edge and {width - max(own):.3f} um from the east edge")
    print(f"  outermost rows {rows[0]:.3f} um from the south edge and "
          f"{height - rows[-1]:.3f} um from the north edge")


def place_sources(columns, straps, pad, rails_by):
    # Put feed points on every own-rail strap under each pad, spread over the pad's height
    # Where every column carries both rails, the other rail's straps pass under a pad unconnected.
    errors = []
    sources = defaultdict(list)
    half = pad / 2
    offsets = set()
    for column in columns:
        for each in column:
            under = [strap for strap in straps
                     if strap["x"] + strap["width"] / 2 > each.x - half
                     and strap["x"] - strap["width"] / 2 < each.x + half]
            foreign = [strap for strap in under if strap["rail"] != each.rail]
            own = [strap for strap in under if strap["rail"] == each.rail
                   and each.x - half <= strap["x"] <= each.x + half
                   and strap["low"] <= each.y - half and strap["high"] >= each.y + half]
            if foreign and rails_by == "columns":
                errors.append(f"{each.rail} pad {each.name} at x = {each.x:.3f} um lies over a "
                              f"{foreign[0]['rail']} strap at x = {foreign[0]['x']:.3f} um")
                break
            if not own:
                near = sorted((strap for strap in straps if strap["rail"] == each.rail),
                              key=lambda strap: abs(strap["x"] - each.x))
                hint = f", the nearest is at x = {near[0]['x']:.3f} um" if near else ""
                errors.append(f"{each.rail} pad {each.name} at x = {each.x:.3f} um has no "
                              f"{each.rail} strap under it{hint}")
                break
            own.sort(key=lambda strap: strap["x"])
            offsets.add(tuple(round(strap["x"] - each.x, 3) for strap in own))
            for strap in own:
                for fraction in FEED_FRACTIONS:
                    sources[each.rail].append((strap["x"], round(each.y + fraction * pad, 3)))
    return errors, sources, offsets


def write_list(path, pads, origin):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/bump_map.py from {origin}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "rail", "x_um", "y_um"])
        for each in pads:
            writer.writerow([each.name, each.rail, f"{each.x:.3f}", f"{each.y:.3f}"])


def write_table(path, pads, pad, origin):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/bump_map.py from {origin}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "rail", "x_um", "y_um", "pad_um"])
        for each in pads:
            writer.writerow([each.name, each.rail, f"{each.x:.3f}", f"{each.y:.3f}", f"{pad:.3f}"])


def write_sources(path, sources, origin):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# Generated by scripts/bump_map.py from {origin}", "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write and check the bump map of the top.")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--def", dest="def_file", help="layout whose die outline and M9 straps are used")
    outline.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--bumps", help="check this bump list instead of generating one")
    parser.add_argument("--pad", type=float, default=PAD_UM, help="pad size in um")
    parser.add_argument("--rails-by", choices=("columns", "rows"), default="columns",
                        help="rails alternating by column, or along the rows of every column")
    parser.add_argument("--list", help="bump list to write (CSV)")
    parser.add_argument("--table", help="bump table with the pad size to write (CSV), for the hand-off")
    parser.add_argument("--sources", help="feed points to write (TOML), needs --def with an M9 grid")
    record_paths.add_options(parser)
    args = parser.parse_args()

    # Read the die outline and the grid
    try:
        recorder = record_paths.from_arguments(args)
        origin = args.bumps or args.def_file
        if origin:
            origin = recorder.path(origin)
            if recorder.note():
                origin += f" ({record_paths.BUILD_LABEL} is {recorder.note()})"
        if args.def_file:
            print(f"bump map: reading {args.def_file}")
            (width, height), straps = read_def(args.def_file)
            print(f"  die {width:.3f} x {height:.3f} um, {len(straps)} vertical M9 straps")
        else:
            (width, height), straps = args.die, []
        if args.bumps:
            print(f"bump map: reading {args.bumps}")
            pads = read_map(args.bumps)
        else:
            pads = generate_map(width, height, args.pad, args.rails_by)
            origin = origin or f"a die of {width} x {height} um"
    except (InputError, record_paths.PathError) as error:
        print(f"bump map: ERROR: {error}", file=sys.stderr)
        return 2

    # Check the map before anything is written
    print(f"bump map: checking {len(pads)} pads of {args.pad:g} um")
    errors, columns = check_map(pads, width, height, args.pad, args.rails_by)
    summarize(columns, width, height)
    if errors:
        for error in errors:
            print(f"bump map: FAIL: {error}", file=sys.stderr)
        return 1
    if args.rails_by == "rows":
        print("bump map: rails alternate along every column, every pad inside the die, rails balanced")
    else:
        print("bump map: every column is on one rail, every pad inside the die, rails balanced")

    # Write the bump list
    if args.list:
        write_list(Path(args.list), pads, origin)
        print(f"bump map: wrote {args.list}")
    if args.table:
        write_table(Path(args.table), pads, args.pad, origin)
        print(f"bump map: wrote {args.table}")

    # Place the feed points on the grid under the pads
    if args.sources:
        target = Path(args.sources)
        target.unlink(missing_ok=True)
        if not straps:
            print("bump map: FAIL: no M9 straps in the layout, so no feed points can be placed",
                  file=sys.stderr)
            return 1
        errors, sources, offsets = place_sources(columns, straps, args.pad, args.rails_by)
        if errors:
            for error in errors:
                print(f"bump map: FAIL: {error}", file=sys.stderr)
            return 1
        for pattern in sorted(offsets):
            print(f"  straps under a pad at {', '.join(f'{offset:+.3f}' for offset in pattern)} um "
                  f"from its centre")
        for rail in RAILS:
            print(f"  {rail}: {len(sources[rail])} feed points")
        write_sources(target, sources, origin)
        print(f"bump map: wrote {args.sources}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
