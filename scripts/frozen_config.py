#!/usr/bin/env python3
# Frozen check configuration of a metal-only change

import argparse
import json
import sys
import tomllib
from pathlib import Path

REPLACED = ("files", "frozen")


def fail(message):
    print(f"frozen_config: FAIL: {message}")
    sys.exit(1)


def table_name(line):
    text = line.strip()
    if text.startswith("["):
        return text.strip("[]").strip()
    return None


# Drop the replaced tables, with the comment lines right above their headers
def strip_tables(lines):
    kept = []
    skipping = False
    for line in lines:
        name = table_name(line)
        if name is not None:
            skipping = name in REPLACED
            if skipping:
                while kept and kept[-1].lstrip().startswith("#"):
                    kept.pop()
        if not skipping:
            kept.append(line)
    while kept and not kept[-1].strip():
        kept.pop()
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--start", required=True, help="the base layout's final DEF")
    parser.add_argument("--changed", required=True, help="the changed layout's final DEF")
    parser.add_argument("--keep", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check the inputs
    for path in (args.config, args.start, args.changed):
        if not Path(path).is_file():
            fail(f"no file {path}")
    for path in (args.start, args.changed):
        if not path.endswith(".def"):
            fail(f"{path} is not a DEF")
    try:
        base = tomllib.loads(Path(args.config).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.config} does not parse: {error}")
    if "files" not in base:
        fail(f"{args.config} has no [files] table")

    # Take the base configuration without its layout and its own frozen table
    lines = strip_tables(Path(args.config).read_text().splitlines())
    files = dict(base["files"])
    files["def"] = args.changed
    gds = Path(args.changed).with_suffix(".gds")
    if gds.is_file():
        files["gds"] = str(gds)
    else:
        files.pop("gds", None)

    # Name the changed layout and the base it must keep
    lines += ["", f"# Written by make frozen from {args.config}", "[files]"]
    lines += [f"{key} = {json.dumps(value)}" for key, value in files.items()]
    lines += [
        "",
        "[frozen]",
        f"start = {json.dumps(args.start)}",
        f"keep = {json.dumps(args.keep)}",
        'reason = "a metal-only change: every cell of the base keeps its master and place, and only the nets '
        'that the change touches are routed again"',
    ]
    text = "\n".join(lines) + "\n"

    # Read the result back before it is used
    try:
        written = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        fail(f"the written configuration does not parse: {error}")
    if written["frozen"]["start"] != args.start or written["files"]["def"] != args.changed:
        fail("the written configuration does not name the given layouts")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"frozen_config: {args.out} checks {args.changed} against {args.start}, keeping {' '.join(args.keep)}")


if __name__ == "__main__":
    main()
