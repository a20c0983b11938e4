#!/usr/bin/env python3
# Narrow top floorplan check on bad layouts

import argparse
import os
import re
import shlex
import subprocess
import sys

# Row and M4 track pitch in nm
ROW = 270
TRACK = 48


class CaseError(Exception):
    pass


def log(message):
    print(f"check-narrow-selftest: {message}", flush=True)


def set_die(text, width=None, height=None):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise CaseError("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    x1 = x0 + width if width else x1
    y1 = y0 + height if height else y1
    return text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;" + text[match.end():]


def move_instance(text, name, dx=0, dy=0, orient=None):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.M)
    match = pattern.search(text)
    if not match:
        raise CaseError(f"no instance {name}")
    x = int(match.group(2)) + dx
    y = int(match.group(3)) + dy
    new = f"{match.group(1)}{x} {y}{match.group(4)}{orient or match.group(5)}"
    return text[:match.start()] + new + text[match.end():]


def move_pin(text, name, x, y):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET [^;]*?(?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CaseError(f"no pin {name}")
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(2)}" + text[match.end():]


def swap_master(text, old, new):
    text, count = re.subn(r"^(\s*- \S+ )" + re.escape(old) + r"( \+ )", r"\g<1>" + new + r"\g<2>", text, flags=re.M)
    if count == 0:
        raise CaseError(f"no instance of {old}")
    return text


def die_height(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    return int(match.group(4)) - int(match.group(2))


def macro(index):
    return rf"u_delay.g_row\[{index}\].u_sram.u_macro"


# Each case makes one fault and names the messages that the check must print for it
CASES = {
    "abutted_pairs": (
        lambda text: move_instance(move_instance(text, "u_layer2", dy=-36 * ROW), "u_layer3", dy=-36 * ROW),
        [r"FAIL: u_layer2: [1-9]\d* M4 pins off the tracks", r"FAIL: middle channel 0\.00 rows",
         r"FAIL: channel between u_layer1 and u_layer2 0\.00 um"]),
    "wide_die": (
        lambda text: set_die(text, width=280000),
        [r"FAIL: die width 280\.000 um, slot at most 270 um"]),
    "tall_die": (
        lambda text: set_die(text, height=550000),
        [r"FAIL: die area 14\d{4} um2, goal at most 140000 um2"]),
    "wide_channel": (
        lambda text: move_instance(set_die(text, height=die_height(text) + 4 * ROW), "u_layer3", dy=4 * ROW),
        [r"FAIL: channel between u_layer2 and u_layer3 10\.80 um, at most 10\.0 um"]),
    "layer_not_mirrored": (
        lambda text: move_instance(text, "u_layer1", orient="N"),
        [r"FAIL: u_layer1 is R0, wanted MX"]),
    "layer_out_of_column": (
        lambda text: move_instance(text, "u_layer2", dx=45 * TRACK),
        [r"FAIL: partitions stand at x = 12\.960, 15\.120 um"]),
    "macro_mirrored": (
        lambda text: move_instance(text, macro(0), orient="FN"),
        [r"FAIL: macro u_delay\.g_row\S+ is MY, allowed R0"]),
    "macro_off_edge": (
        lambda text: move_instance(text, macro(5), dx=-2160),
        [r"FAIL: delay macros end at x = 253\.908, 256\.068 um"]),
    "dense_strips": (
        lambda text: swap_master(text, "SDFHx1_ASAP7_75t_L", "SDFHx4_ASAP7_75t_L"),
        [r"FAIL: utilization \d+\.\d% within -2\.0 4\.0 of 54%"]),
    "clock_on_south": (
        lambda text: move_pin(text, "clk", 6480, 12),
        [r"  clk on 'south', wanted 'west'", r"FAIL: 1 pins off their side"]),
    "clock_off_middle": (
        lambda text: move_pin(text, "clk", 42, die_height(text) // 2 - 20016),
        [r"FAIL: clk 2\d\.\d\d um from the middle of the west edge"]),
    "test_pin_under_partition": (
        lambda text: move_pin(text, "tdo", 100020, 42),
        [r"  tdo at x 100\.008 um lies along a partition's south edge", r"FAIL: 1 pins off their side"]),
    "output_beside_macro": (
        lambda text: move_pin(text, "out_valid", 256026, 100020),
        [r"  out_valid at y 100\.008 um stands beside delay macro u_delay\.g_row\S+", r"FAIL: 1 pins off their side"]),
}


def run_check(command, layout, path):
    log(f"checking {layout}, log in {path}")
    with open(path, "w") as handle:
        status = subprocess.run(shlex.split(command) + [f"CHECK_DEF={layout}"], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(path) as handle:
        return status, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the narrow top's placed or final DEF")
    parser.add_argument("--out", required=True, help="folder for the bad layouts and the logs")
    parser.add_argument("--check", required=True, help="command that checks the DEF given as CHECK_DEF=PATH")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="run only these cases")
    parser.add_argument("--keep", action="store_true", help="keep the bad layouts")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.layout) as handle:
        text = handle.read()
    # Keep to the units that the cases' sizes are written in
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        raise CaseError(f"{arguments.layout} is not in units of 1 nm")

    # Run the layout as built, so that every message below is seen to come from a case's fault
    status, good = run_check(arguments.check, arguments.layout, os.path.join(arguments.out, "as_built.log"))
    if "check_floorplan:" not in good:
        raise CaseError(f"the check did not finish on {arguments.layout} (exit {status})")
    log(f"as built: {good.strip().splitlines()[-1]}")

    failures = 0
    for name in arguments.case or CASES:
        edit, expected = CASES[name]
        layout = os.path.join(arguments.out, f"{name}.def")
        with open(layout, "w") as handle:
            handle.write(edit(text))
        status, output = run_check(arguments.check, layout, os.path.join(arguments.out, f"{name}.log"))
        if not arguments.keep:
            os.remove(layout)
        faults = []
        if status == 0 or "check_floorplan: FAIL" not in output:
            faults.append(f"exit {status} without check_floorplan: FAIL")
        for message in expected:
            if not re.search(message, output, re.M):
                faults.append(f"no line matches '{message}'")
            elif re.search(message, good, re.M):
                faults.append(f"'{message}' is printed for the layout as built too")
        # Show the findings, the first few pins of a long list
        findings = [line for line in output.splitlines() if line.startswith("FAIL") or line.startswith("  ")]
        pins = [line for line in findings if line.startswith("  ")]
        for line in findings:
            if not line.startswith("  ") or line in pins[:5]:
                print(f"    {line}", flush=True)
        if len(pins) > 5:
            print(f"    ({len(pins) - 5} more pins)", flush=True)
        if faults:
            failures += 1
            log(f"{name}: FAIL, {'; '.join(faults)}")
        else:
            log(f"{name}: rejected as expected")
    if failures:
        log(f"FAIL, {failures} cases not rejected as expected")
        return 1
    log(f"PASS, {len(arguments.case or CASES)} cases rejected")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaseError, OSError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
