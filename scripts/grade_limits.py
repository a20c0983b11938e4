#!/usr/bin/env python3
# Limits files against their source

import argparse
import math
import sys
import tomllib

FAST_PERIOD_NS = 0.8
CLOCK_RATIO = 1250 / 1188
TIMED_MODES = {"func", "mbist"}
MACRO_POWER = ("power", "macro_mw", "fakeram_256x64")

failures = []

# Names of the two files in the messages, the fast grade's by default
names = {"source": "locked", "other": "fast"}


def fail(key, message):
    failures.append(key)
    print(f"grade_limits: FAIL {key}: {message}")


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"grade_limits: FAIL {path}: {error}")
        sys.exit(1)


def name(path):
    text = ""
    for part in path:
        text += f"[{part}]" if isinstance(part, int) else (f".{part}" if text else part)
    return text


def same(locked, fast):
    if isinstance(locked, list) and isinstance(fast, list):
        return len(locked) == len(fast) and all(same(a, b) for a, b in zip(locked, fast))
    return type(locked) is type(fast) and locked == fast


# Find the keys that may differ, with their stated values
# The power estimate scales with the clock and is rounded up to 0.01 mW. The small offset keeps an
# exact product such as 1.25 from rounding up by a float error.
def allowed_keys(locked):
    allowed = {}
    covered = set()
    for index, clock in enumerate(locked.get("timing", {}).get("clock", [])):
        modes = set(clock.get("modes", []))
        if clock.get("name") == "clk" and modes and modes <= TIMED_MODES and "period_ns" in clock:
            allowed[("timing", "clock", index, "period_ns")] = FAST_PERIOD_NS
            covered |= modes
    for mode in sorted(TIMED_MODES - covered):
        fail(f"timing.clock clk {mode}", "the locked file has no clk entry for this mode alone")

    value = locked
    for part in MACRO_POWER:
        value = value.get(part) if isinstance(value, dict) else None
    if isinstance(value, (int, float)):
        allowed[MACRO_POWER] = math.ceil(value * CLOCK_RATIO * 100 - 1e-6) / 100
    else:
        fail(name(MACRO_POWER), "missing in the locked file")
    return allowed


# Walk both files key by key
def compare(locked, fast, path, allowed, seen):
    if path in allowed:
        seen.add(path)
        stated = allowed[path]
        if not isinstance(fast, (int, float)) or isinstance(fast, bool) or abs(fast - stated) > 1e-9:
            fail(name(path), f"is {fast!r}, stated {stated!r} ({names['source']} {locked!r})")
        else:
            print(f"grade_limits: {name(path)} {locked!r} -> {fast!r} as stated")
        return 1
    if isinstance(locked, dict) and isinstance(fast, dict):
        count = 0
        for key in locked:
            if key not in fast:
                fail(name(path + (key,)), f"missing in the {names['other']} file")
                if path + (key,) in allowed:
                    seen.add(path + (key,))
                continue
            count += compare(locked[key], fast[key], path + (key,), allowed, seen)
        for key in fast:
            if key not in locked:
                fail(name(path + (key,)), f"only in the {names['other']} file")
        return count
    if isinstance(locked, list) and isinstance(fast, list) and any(isinstance(item, dict) for item in locked + fast):
        if len(locked) != len(fast):
            fail(name(path), f"{len(fast)} entries, {names['source']} {len(locked)}")
        count = 0
        for index, (old, new) in enumerate(zip(locked, fast)):
            count += compare(old, new, path + (index,), allowed, seen)
        return count
    if not same(locked, fast):
        fail(name(path), f"is {fast!r}, {names['source']} {locked!r}")
    return 1


def main():
    parser = argparse.ArgumentParser(
        description="Compare a fast grade limits file with its locked file, or a copy with its source.")
    parser.add_argument("--locked", help="locked limits of the standard grade")
    parser.add_argument("--fast", help="fast grade limits, which differ from --locked only as stated")
    parser.add_argument("--source", help="limits file that --copy must equal")
    parser.add_argument("--copy", help="limits file whose every key and value equal --source's")
    args = parser.parse_args()
    if bool(args.locked and args.fast) == bool(args.source and args.copy) or \
            (args.locked or args.fast) and (args.source or args.copy):
        parser.error("give either --locked and --fast, or --source and --copy")

    # A copy may differ from its source in its comments alone
    if args.copy:
        names.update(source="source", other="copy")
        print(f"grade_limits: {args.copy} against {args.source}, every key equal")
        source = load(args.source)
        copy = load(args.copy)
        count = compare(source, copy, (), {}, set())
        print(f"grade_limits: {count} values compared, none allowed to differ")
        checked = args.copy
    else:
        print(f"grade_limits: {args.fast} against {args.locked}")
        locked = load(args.locked)
        fast = load(args.fast)
        allowed = allowed_keys(locked)
        seen = set()
        count = compare(locked, fast, (), allowed, seen)
        for path in allowed.keys() - seen:
            fail(name(path), "not reached in the fast file")
        print(f"grade_limits: {count} values compared, {len(allowed)} of them allowed to differ")
        checked = args.fast

    if failures:
        print(f"grade_limits: FAIL, {len(failures)} {'key differs' if len(failures) == 1 else 'keys differ'} in {checked}")
        return 1
    print(f"grade_limits: PASS {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
