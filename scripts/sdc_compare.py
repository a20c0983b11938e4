#!/usr/bin/env python3
# Constraint views compared

import argparse
import hashlib
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

import record_paths

NUMBER = re.compile(r"^[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?$")
GETTERS = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_nets": "net",
           "get_clocks": "clock", "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin"}
TIMER_PREFIX = "## timer: "
TOLERANCE = 1e-6


class ViewError(Exception):
    pass


def statements(path):
    # Join continued lines, and keep the line each statement begins on
    lines = Path(path).read_text().splitlines()
    pending = None
    start = 0
    for number, line in enumerate(lines, start=1):
        if pending is None:
            if line.startswith(TIMER_PREFIX):
                yield number, "timer_" + line[len(TIMER_PREFIX):].strip()
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            pending = ""
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = None
    if pending is not None:
        raise ViewError(f"{path}:{start}: statement continues past the end of the file")


def group_end(text, index, where):
    # Find the end of a braced or bracketed group, as Tcl nests them
    closing = "}" if text[index] == "{" else "]"
    index += 1
    while index < len(text):
        character = text[index]
        if character == closing:
            return index + 1
        if character == "{":
            depth = 1
            index += 1
            while index < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                break
            continue
        if character == "[":
            index = group_end(text, index, where)
            continue
        index += 1
    raise ViewError(f"{where}: unbalanced {closing}")


def split_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "{[":
            end = group_end(text, index, where)
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
        words.append(text[index:end])
        index = end
    return words


def objects(word, where):
    # Turn [get_ports {a}] or [list [get_ports {a}] ...] into sorted object names
    inner = split_words(word[1:-1].strip(), where)
    if not inner:
        raise ViewError(f"{where}: empty command {word}")
    if inner[0] == "list":
        found = []
        for element in inner[1:]:
            if not element.startswith("["):
                raise ViewError(f"{where}: unparsed list element {element}")
            found += objects(element, where)
        return sorted(found)
    if inner[0] not in GETTERS:
        raise ViewError(f"{where}: unparsed object query {word}")
    names = []
    for element in inner[1:]:
        if element.startswith("-"):
            raise ViewError(f"{where}: object query with an option, {word}")
        names += element.strip("{}").split()
    if not names:
        raise ViewError(f"{where}: object query names nothing, {word}")
    return sorted(f"{GETTERS[inner[0]]}:{name}" for name in names)


def records(path):
    # Expand every statement into records of one object each, with its numbers set apart
    found = []
    for line, text in statements(path):
        where = f"{path}:{line}"
        words = split_words(text, where)
        command = words[0]
        if not re.match(r"^[a-z_]+$", command):
            raise ViewError(f"{where}: unparsed statement {text[:80]}")
        slots = []
        role = "value"
        for word in words[1:]:
            if word.startswith("["):
                slots.append(("objects", role, objects(word, where)))
            elif word.startswith("{") and word.endswith("}"):
                parts = word[1:-1].split()
                if parts and all(NUMBER.match(part) for part in parts):
                    slots.append(("numbers", role, [float(part) for part in parts]))
                else:
                    slots.append(("text", role, word[1:-1]))
            elif NUMBER.match(word):
                slots.append(("numbers", role, [float(word)]))
            else:
                slots.append(("text", role, word))
            role = word if word.startswith("-") and not NUMBER.match(word) else "value"
        choices = [slot[2] if slot[0] == "objects" else [None] for slot in slots]
        for chosen in itertools.product(*choices):
            key = [command]
            values = []
            for (kind, role, content), name in zip(slots, chosen):
                if kind == "objects":
                    key.append(name)
                elif kind == "numbers":
                    key.append("{" + " ".join("#" for _ in content) + "}" if len(content) > 1 else "#")
                    values += [(role, number) for number in content]
                else:
                    key.append(content)
            found.append({"key": " ".join(key), "values": values, "line": line, "command": command})
    if not found:
        raise ViewError(f"{path} holds no constraints")
    return found


def clock_period(view, name):
    periods = [value for record in view for role, value in record["values"]
               if record["command"] == "create_clock" and f"-name {name} " in record["key"] + " "
               and role == "-period"]
    if len(periods) != 1:
        raise ViewError(f"expected one create_clock of {name}, found {len(periods)}")
    return periods[0]


def same(first, second):
    return abs(first - second) <= TOLERANCE * max(1.0, abs(first), abs(second))


def allowed_change(record, role, before, after, period):
    # Only the core clock's period and the bounds written as one period may move with the grade
    if period is None:
        return None
    standard, fast = period
    if record["command"] == "create_clock" and record["key"].startswith("create_clock -name clk ") \
            and role == "-period" and same(before, standard) and same(after, fast):
        return "clk period"
    if record["command"] == "timer_clock" and record["key"].startswith("timer_clock clk "):
        if role == "-period" and same(before, standard) and same(after, fast):
            return "clk period"
        if role == "-waveform" and same(before * fast, after * standard):
            return "clk waveform, in proportion to the period"
    if record["command"] == "set_max_delay" and role == "value" and same(before, standard) \
            and same(after, fast):
        return "bound of one clk period"
    return None


def describe(record):
    values = iter(value for _, value in record["values"])
    return re.sub(r"#", lambda _: f"{next(values):g}", record["key"])


def numbers(record):
    return " ".join(f"{value:g}" for _, value in record["values"])


def compare(standard_path, fast_path, period):
    # Pair the records of both views by key, and classify every difference
    standard_view = records(standard_path)
    fast_view = records(fast_path)
    if period is not None:
        for label, view, expected in (("first", standard_view, period[0]), ("second", fast_view, period[1])):
            found = clock_period(view, "clk")
            if not same(found, expected):
                raise ViewError(f"the {label} view's clk period is {found:g}, expected {expected:g}")
    grouped = {}
    for side, view in ((0, standard_view), (1, fast_view)):
        for record in view:
            grouped.setdefault(record["key"], ([], []))[side].append(record)
    allowed = []
    failed = []
    for key in sorted(grouped):
        before_list, after_list = (sorted(side, key=lambda record: [value for _, value in record["values"]])
                                   for side in grouped[key])
        for before, after in itertools.zip_longest(before_list, after_list):
            if after is None:
                failed.append(f"only in the first view (line {before['line']}): {describe(before)}")
                continue
            if before is None:
                failed.append(f"only in the second view (line {after['line']}): {describe(after)}")
                continue
            reasons = set()
            faults = []
            for (role, first), (_, second) in zip(before["values"], after["values"]):
                if same(first, second):
                    if period is not None and before["command"] == "set_max_delay" and role == "value" \
                            and same(first, period[0]) and not same(period[0], period[1]):
                        faults.append(f"{first:g} kept, a bound of one clk period must become {period[1]:g}")
                    continue
                reason = allowed_change(before, role, first, second, period)
                if reason:
                    reasons.add(reason)
                else:
                    faults.append(f"{role} {first:g} -> {second:g}")
            where = f"lines {before['line']} and {after['line']}"
            if faults:
                failed.append(f"{describe(before)}: {', '.join(faults)} ({where})")
            elif reasons:
                allowed.append(f"{describe(before)}: {numbers(before)} -> {numbers(after)}, "
                               f"{' and '.join(sorted(reasons))} ({where})")
    return len(standard_view), len(fast_view), allowed, failed


def run_compare(args):
    period = None
    if args.period:
        match = re.match(r"^([0-9.]+):([0-9.]+)$", args.period)
        if not match:
            print(f"sdc_compare: FAIL, --period must be STANDARD:FAST in ps, not {args.period}")
            return 1
        period = (float(match.group(1)), float(match.group(2)))
    rule = (f"only the clk period and bounds of one period, {period[0]:g} -> {period[1]:g} ps"
            if period else "no difference")
    print(f"sdc_compare: {args.label}: {args.first} against {args.second}, {rule}")
    try:
        first_count, second_count, allowed, failed = compare(args.first, args.second, period)
        error = None
    except (ViewError, OSError) as problem:
        first_count = second_count = 0
        allowed, failed, error = [], [], str(problem)
    for line in allowed:
        print(f"  allowed: {line}")
    for line in failed:
        print(f"  FAIL: {line}")
    if error:
        print(f"  FAIL: {error}")
    verdict = "FAIL" if failed or error else "PASS"
    result = {"label": args.label, "first": args.first, "second": args.second, "rule": rule,
              "records": [first_count, second_count], "allowed": allowed,
              "failed": failed + ([error] if error else []), "verdict": verdict}
    if args.result:
        Path(args.result).parent.mkdir(parents=True, exist_ok=True)
        Path(args.result).write_text(json.dumps(result, indent=1) + "\n")
    print(f"sdc_compare: {args.label}: {verdict}, {first_count} and {second_count} records, "
          f"{len(allowed)} allowed differences, {len(result['failed'])} faults")
    return 0 if verdict == "PASS" else 1


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def run_record(args):
    # Gather the results into the run record
    recorder = record_paths.from_arguments(args)
    head = git("rev-parse", "--short", "HEAD")
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    results = []
    missing = []
    for path in args.results:
        if not Path(path).is_file():
            missing.append(path)
            continue
        results.append(json.loads(Path(path).read_text()))
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            missing.append(netlist)
    if missing:
        print(f"sdc_compare: FAIL, missing {' '.join(missing)}")
        return 1

    title = "Constraints of both grades, release 1.4"
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        ".. Written by scripts/sdc_compare.py (make grade-sdc), do not edit.", "",
        "The fast grade's mode files set the core clock to 800 ps and read the standard grade's mode",
        "files, which take their period from it. A fast mode must therefore hold exactly the standard",
        "mode's constraints, with only the clk period and the bounds written as one clk period (the reset",
        "bound and the clk/tck crossing bounds) moved from 841.75 ps to 800 ps. The standard grade's mode",
        "files in turn must hold exactly release 1.3's constraints (commit 33f30a7). Both are checked on",
        "what the timer holds after reading each file, not on the text.", "",
        "Each mode file was read by OpenSTA on the synthesized netlist with the kit's slow Liberty, and",
        "written back with ``write_sdc`` (scripts/sdc_view.tcl). The clocks' waveforms and the port",
        "budgets' reference, which the written file does not show, are added to it. The comparison",
        "(scripts/sdc_compare.py) expands every constraint to one port, pin or clock and pairs them by",
        "command, options and object, so a changed value or an added or lost constraint is named.", "",
        f"The record was written at commit {head}{' with uncommitted changes' if dirty else ''}, "
        f"with the views in {recorder.path(args.views)}.", "",
        "Netlists", "========", "",
        ".. list-table::", "   :header-rows: 1", "",
        "   * - Netlist", "     - sha256 (first 16)",
    ]
    for netlist in args.netlist:
        lines += [f"   * - {recorder.path(netlist)}", f"     - {digest(netlist)}"]
    lines += [
        "", "The top's views read both netlists, so that no partition is a black box.", "",
        "Commands", "========", "", "::", "",
        "   make grade-sdc",
        "   PLATFORM_DIR=... SDC_VIEW_LEVEL=LEVEL SDC_VIEW_NETLISTS=NETLISTS SDC_VIEW_SDC=FILE \\",
        "     SDC_VIEW_OUT=VIEW sta -threads 1 -no_splash -exit scripts/sdc_view.tcl",
        "   python3 scripts/sdc_compare.py compare FIRST SECOND [--period 841.75:800]", "",
        "Results", "=======", "",
        ".. list-table::", "   :header-rows: 1", "",
        "   * - Comparison", "     - Rule", "     - Records", "     - Allowed", "     - Faults", "     - Result",
    ]
    for result in results:
        lines += [f"   * - {result['label']}", f"     - {result['rule']}",
                  f"     - {result['records'][0]} and {result['records'][1]}",
                  f"     - {len(result['allowed'])}", f"     - {len(result['failed'])}",
                  f"     - {result['verdict']}"]
    lines += ["", "Differences", "===========", ""]
    for result in results:
        if not result["allowed"] and not result["failed"]:
            continue
        lines += [f"{result['label']}::", ""]
        lines += [f"   allowed: {line}" for line in result["allowed"]]
        lines += [f"   FAIL: {line}" for line in result["failed"]]
        lines.append("")
    lines += ["Every comparison not listed here found no difference at all.", ""]
    lines += [
        "Not checked", "===========", "",
        "The netlists have no clock tree, so the sign-off helper that the common files source gave",
        "``-clock clk`` (and ``-clock tck`` at the top) with no reference pin, and every port budget",
        "counts from the ideal clock edge in these views. On a routed layout the helper names the",
        "register nearest the mean clock arrival, and that pin was not compared here. The hand-off writes",
        "its mode files from the routed top, where the pin is set.", "",
        "Only the slow corner's Liberty was read, since no constraint names a corner. Synthesis and the",
        "layout flow read the same mode files with their own readers, which these views do not cover.", "",
        "``make grade-sdc-selftest`` reads the cases in tests/cases/sdc, each of which must fail.", "",
    ]
    Path(args.out).write_text("\n".join(lines))
    failed = [result["label"] for result in results if result["verdict"] != "PASS"]
    print(f"sdc_compare: wrote {args.out}, {len(results)} comparisons, "
          f"{'FAIL in ' + ', '.join(failed) if failed else 'every one passed'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare constraint views written by scripts/sdc_view.tcl.")
    commands = parser.add_subparsers(dest="command", required=True)
    pair = commands.add_parser("compare", help="compare two views")
    pair.add_argument("first", help="view of the standard grade, or of the earlier release")
    pair.add_argument("second", help="view of the fast grade, or of this release")
    pair.add_argument("--period", help="STANDARD:FAST clk period in ps; without it no difference is allowed")
    pair.add_argument("--label", default="views", help="name of the comparison in the output")
    pair.add_argument("--result", help="JSON file for the record")
    record = commands.add_parser("record", help="write the run record from the results")
    record.add_argument("--out", required=True)
    record.add_argument("--views", required=True, help="folder of the views")
    record.add_argument("--netlist", nargs="+", required=True)
    record.add_argument("--results", nargs="+", required=True)
    record_paths.add_options(record)
    args = parser.parse_args()
    if args.command == "compare":
        return run_compare(args)
    return run_record(args)


if __name__ == "__main__":
    sys.exit(main())
