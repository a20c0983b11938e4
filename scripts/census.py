#!/usr/bin/env python3
# Layout census of one build

import argparse
import collections
import csv
import glob
import hashlib
import io
import json
import os
import re
import shlex
import sys

import size_table

LEVELS = ["bkr_layer", "bkr_top"]
PARTITION = "bkr_layer"
MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "FF"]
MACRO_POWER = {"bkr_layer": "ring bank macros", "bkr_top": "four partitions and delay macros"}

# Cell classes in the size table's own terms
REPAIR_KINDS = list(dict.fromkeys(size_table.REPAIR_KINDS.values()))
CLASSES = (["logic units", "clock tree"] + REPAIR_KINDS + [f"{kind} on scan paths" for kind in REPAIR_KINDS]
           + ["lockup latches", "spare cells"])
SPARE_FIGURES = ["spare cells", "spare flops", "spare cells in use"]
UNIT_GROUPS = {level: {unit for _, unit, _ in rules} for level, rules in size_table.UNITS.items()}

LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_")
BUFFER = re.compile(r"^(BUF|HB)")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class CensusError(Exception):
    pass


def log(message):
    print(f"census: {message}", flush=True)


# Kit LEF views of the standard cells and the SRAM
def kit_cells(kit):
    if not kit:
        raise CensusError("no kit folder: give --kit, or set PLATFORM_DIR or FLOW_HOME")
    paths = sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(kit, "lef", "fakeram_256x64.lef"))
    for path in paths:
        if not os.path.isfile(path):
            raise CensusError(f"missing LEF {path}")
    if len(paths) < 2:
        raise CensusError(f"no standard cell LEF under {kit}/lef")
    cells = size_table.read_lef(paths)
    log(f"read {len(cells)} cells from {len(paths)} LEF files under {kit}")
    return cells


# Take the partition's pins from its own final netlist and its area from its die
# This keeps the census to one build, so that a stale abstract can't stand in for the partition.
def partition_cell(pnr):
    netlist = os.path.join(pnr, PARTITION, "final.v")
    layout = os.path.join(pnr, PARTITION, "final.def")
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"^\s*module\s+{PARTITION}\b(.*?)\bendmodule", text, re.S | re.M)
    if not header:
        raise CensusError(f"{netlist}: no module {PARTITION}")
    pins = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([\w$]+)\s*;", header.group(1), re.M):
        pins[name] = direction.upper()
    if not pins:
        raise CensusError(f"{netlist}: module {PARTITION} declares no ports")

    units = die = None
    with open(layout) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise CensusError(f"{layout}: cannot read '{line.strip()}'")
                die = numbers
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise CensusError(f"{layout}: no UNITS or DIEAREA ahead of COMPONENTS")
    area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    log(f"{PARTITION}: {len(pins)} ports from {netlist}, {area:,.1f} um2 from {layout}")
    return {"area": area, "pins": pins}


# Read a sign-off report made from this very DEF
def read_report(path, level, layout):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CensusError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise CensusError(f"{path} is a run of {report.get('name')}, not {level}")
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    signed = [name for name in report.get("inputs", {}) if name.endswith(f"/{level}/final.def")]
    if not signed or report["inputs"][signed[0]] != digest:
        raise CensusError(f"{layout} is not the final DEF that {path} signed off")
    report["path"] = path
    log(f"{level}: {path}, SIGNOFF {report.get('verdict')}, sign-off version {report.get('version')}, "
        f"final.def sha256 {digest[:12]}")
    return report


def figure(report, name):
    for entry in report.get("checks", {}).values():
        if name in entry.get("figures", {}):
            value = entry["figures"][name].get("value")
            if isinstance(value, (int, float)) and not isinstance(value, bool):
                return value
            raise CensusError(f"figure {name} of {report['path']} is {value!r}")
    raise CensusError(f"no figure {name} in {report['path']}")


# Read every statement of a netlist in full
# The size table's reader skips a pin connection that it cannot parse, which would drop a load
# from the scan path trace without a word, so each statement is checked here first.
def check_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if ";" not in text or "endmodule" not in text:
        raise CensusError(f"{path}: no module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statements = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        statements += 1
        if statement.split()[0] in ("input", "output", "inout", "wire"):
            if not re.fullmatch(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)", statement):
                raise CensusError(f"{path}: cannot read declaration '{statement[:80]}'")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or CONNECTION.sub("", match.group(3)).replace(",", "").strip():
            raise CensusError(f"{path}: cannot read statement '{' '.join(statement.split())[:100]}'")
    log(f"read all {statements} statements of {path}")


# Sort the size table's rows into the census classes
def classify(level, rows, netlist):
    counts = dict.fromkeys(CLASSES, 0)
    for (group, function), (count, _) in rows.items():
        if group in size_table.OUTSIDE_GROUPS:
            continue
        if group in UNIT_GROUPS[level]:
            name = "logic units"
        elif group == "unattributed":
            log(f"{level}: {count} unattributed logic cells count as logic units")
            name = "logic units"
        elif group == "clock tree":
            name = "clock tree"
        elif group == "spare cells":
            name = "spare cells"
        elif group in ("repair", "scan") and function in counts:
            name = function
        else:
            raise CensusError(f"{netlist}: size table group '{group}, {function}' fits no census class")
        counts[name] += count
    return counts


# Count latches, and those whose output reaches only scan inputs and scan-out ports
# A partition's scan_in pin counts as a scan input here, so that a latch at the top
# in front of a partition's chain is found too.
def latches(instances, cells):
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        directions = cells[master]["pins"]
        outputs[name] = []
        for pin, bits in pins.items():
            if directions.get(pin) == "OUTPUT":
                outputs[name] += bits
            else:
                for bit in bits:
                    loads[bit].append((name, pin))

    def reaches_scan(name, seen):
        if not outputs[name]:
            return False
        for bit in outputs[name]:
            if not loads[bit] and not SCAN_OUT.match(bit):
                return False
            for load, pin in loads[bit]:
                master = instances[load][0]
                if pin == "SI" or (master == PARTITION and pin == "scan_in"):
                    continue
                through = BUFFER.match(master) or size_table.REPAIR.match(load)
                if not through or load in seen:
                    return False
                seen.add(load)
                if not reaches_scan(load, seen):
                    return False
        return True

    found = [name for name, (master, _) in instances.items() if LATCH.match(master)]
    in_chains = [name for name in found if reaches_scan(name, {name})]
    return len(found), len(in_chains)


def count_level(level, pnr, cells, report):
    netlist = os.path.join(pnr, level, "final.v")
    layout = os.path.join(pnr, level, "final.def")
    check_netlist(netlist)
    rows = size_table.size_level(level, netlist, layout, cells)
    counts = classify(level, rows, netlist)

    # Check the total against the sign-off count
    placed = sum(counts.values())
    signed = figure(report, "placed_cells")
    if placed != signed:
        raise CensusError(f"{level}: the classes hold {placed} placed cells, {report['path']} placed_cells is {signed}")
    log(f"{level}: {placed} placed cells, as the sign-off run counts")

    figures = [(name, counts[name]) for name in CLASSES]
    figures.append(("placed cells", placed))

    # Split the repair by path
    figures += [
        ("hold repair on functional paths, ECO included", counts["hold buffers"] + counts["hold buffers of the ECO"]),
        ("hold repair on scan paths, ECO included",
         counts["hold buffers on scan paths"] + counts["hold buffers of the ECO on scan paths"]),
        ("setup repair on functional paths", counts["setup buffers"]),
        ("setup repair on scan paths", counts["setup buffers on scan paths"]),
    ]

    # Count the lockup latches
    _, instances = size_table.read_netlist(netlist)
    total, in_chains = latches(instances, cells)
    figures += [("lockup latches in scan chains", in_chains), ("latch cells", total)]
    log(f"{level}: {in_chains} latches in scan chains, {total} latch cells")

    # Count the spare flops and the spares in use, both inside the spare cells
    spare_rows = {function: count for (group, function), (count, _) in rows.items() if group == "spare cells"}
    flops = sum(count for function, count in spare_rows.items() if function.startswith("scan flops"))
    used = sum(count for function, count in spare_rows.items() if function.endswith(" in use"))
    figures += [("spare flops", flops), ("spare cells in use", used)]
    log(f"{level}: {counts['spare cells']} spare cells, {flops} of them flops, {used} in use")

    # Take clock, power and slack from the sign-off run
    figures += [
        ("mean clock latency at SS (ps)", 1000 * figure(report, "clock_latency_ns")),
        ("clock skew (ps)", 1000 * figure(report, "clock_skew_ns")),
    ]
    total_power = figure(report, "power_mw")
    macro_power = figure(report, "macro_power_mw")
    clock_power = figure(report, "clock_power_mw")
    figures += [
        ("power at the peak workload (mW)", total_power),
        (f"macro power, {MACRO_POWER[level]} (mW)", macro_power),
        ("standard cell power, total less macros (mW)", total_power - macro_power),
        ("clock network power (mW)", clock_power),
        ("clock network share of the total (%)", 100 * clock_power / total_power),
        ("clock network share of standard cell power (%)", 100 * clock_power / (total_power - macro_power)),
        ("leakage power (mW)", figure(report, "leakage_power_mw")),
    ]
    for check, title in (("setup", "worst setup slack"), ("hold", "worst hold slack")):
        for corner in CORNERS:
            worst = min(figure(report, f"{check}_slack_{mode}_{corner}_ns") for mode in MODES)
            figures.append((f"{title} at {corner} (ps)", 1000 * worst))
    return figures


# Formats by the unit in the figure's name
def unit_of(name):
    match = re.search(r"\((ps|mW|%)\)$", name)
    return match.group(1) if match else "count"


def stored(name, value):
    unit = unit_of(name)
    if unit == "count":
        return str(int(value))
    return f"{value:.4f}"


def shown(name, value):
    if value is None:
        return "not counted"
    unit = unit_of(name)
    if unit == "count":
        return f"{int(value):,}"
    if unit == "mW":
        return f"{value:,.2f}"
    return f"{value:.1f}"


def change(name, before, after):
    if before is None:
        return ""
    unit = unit_of(name)
    difference = float(stored(name, after)) - float(stored(name, before))
    if unit in ("ps", "%"):
        text = f"{difference:+.1f}"
    else:
        text = f"{int(difference):+,}" if unit == "count" else f"{difference:+,.2f}"
    if float(text.replace(",", "")) == 0:
        return "0"
    if unit in ("ps", "%"):
        return text
    if before and difference:
        text += f" ({100 * difference / before:+.1f}%)"
    return text


def write_csv(path, results, label, command):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/census.py with: {command}\n")
        handle.write(f"# Label: {label}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "figure", "value"])
        for level, figures in results.items():
            for name, value in figures:
                writer.writerow([level, name, stored(name, value)])
    log(f"wrote {path}")


def read_csv(path):
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    label = None
    for line in lines:
        match = re.match(r"#\s*Label:\s*(.+)$", line)
        if match:
            label = match.group(1).strip()
    if not label:
        raise CensusError(f"{path}: no '# Label:' line")
    rows = list(csv.reader(io.StringIO("\n".join(line for line in lines if not line.startswith("#")))))
    if not rows or rows[0] != ["level", "figure", "value"]:
        raise CensusError(f"{path}: no header level,figure,value")
    values = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or (row[0], row[1]) in values:
            raise CensusError(f"{path}: cannot read row {number}: {row}")
        try:
            values[(row[0], row[1])] = float(row[2])
        except ValueError:
            raise CensusError(f"{path}: row {number} has no number: {row}")
    log(f"read {len(values)} figures of build {label} from {path}")
    return label, values


def compare(results, before):
    label, values = before
    names = {(level, name) for level, figures in results.items() for name, _ in figures}
    for key in sorted(set(values) - names):
        raise CensusError(f"{key[0]}: figure '{key[1]}' of build {label} is missing here")
    # Builds from before the spare cells have no spare figures, which stay blank rather than zero
    table = {}
    for level, figures in results.items():
        table[level] = []
        for name, value in figures:
            if (level, name) not in values and name not in SPARE_FIGURES:
                raise CensusError(f"{level}: figure '{name}' is missing from build {label}")
            if (level, name) not in values:
                log(f"{level}: build {label} has no figure '{name}', left blank")
            table[level].append((name, values.get((level, name)), value))
    return table


def write_rst(path, results, label, command, compared, before_label):
    lines = [f".. Generated by scripts/census.py with: {command}", ""]
    for level in results:
        columns = ["Figure"] + ([before_label, label, "Change"] if compared else [label])
        widths = "50 16 16 18" if compared else "60 20"
        lines += [f".. list-table:: {level}", "   :header-rows: 1", f"   :widths: {widths}", ""]
        lines += ["   * - " + columns[0]] + [f"     - {column}" for column in columns[1:]]
        if compared:
            for name, old, new in compared[level]:
                lines += [f"   * - {name}", f"     - {shown(name, old)}", f"     - {shown(name, new)}",
                          f"     - {change(name, old, new)}"]
        else:
            for name, value in results[level]:
                lines += [f"   * - {name}", f"     - {shown(name, value)}"]
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="folder with bkr_layer/ and bkr_top/, each with final.v and final.def")
    parser.add_argument("--layer-report", required=True, help="report.json of the partition's whole sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's whole sign-off run")
    parser.add_argument("--label", required=True, help="name of the build in the tables, such as a release")
    kit = os.environ.get("PLATFORM_DIR")
    if not kit and os.environ.get("FLOW_HOME"):
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    parser.add_argument("--kit", default=kit, help="ASAP7 platform folder with lef/")
    parser.add_argument("--rst", help="write the tables in reStructuredText")
    parser.add_argument("--csv", help="write one row per level and figure")
    parser.add_argument("--before", help="census CSV of an earlier build, to set beside this one")
    arguments = parser.parse_args()
    command = " ".join(shlex.quote(word) for word in ["scripts/census.py"] + sys.argv[1:])

    # Read the earlier build first, so that a bad file fails before the long part
    before = read_csv(arguments.before) if arguments.before else None

    cells = kit_cells(arguments.kit)
    cells[PARTITION] = partition_cell(arguments.pnr)

    results = {}
    reports = {"bkr_layer": arguments.layer_report, "bkr_top": arguments.top_report}
    for level in LEVELS:
        report = read_report(reports[level], level, os.path.join(arguments.pnr, level, "final.def"))
        results[level] = count_level(level, arguments.pnr, cells, report)

    compared = compare(results, before) if before else None
    for level in LEVELS:
        if compared:
            for name, old, new in compared[level]:
                log(f"{level:9} {name:50} {shown(name, old):>10} {shown(name, new):>10} {change(name, old, new)}")
        else:
            for name, value in results[level]:
                log(f"{level:9} {name:50} {shown(name, value):>10}")

    if arguments.csv:
        write_csv(arguments.csv, results, arguments.label, command)
    if arguments.rst:
        write_rst(arguments.rst, results, arguments.label, command, compared, before[0] if before else None)
    log("done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CensusError, size_table.SizeError, OSError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
