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
import sys

import record_paths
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
SPARE_POWER_FIGURES = {
    "bkr_layer": ["spare cell power (uW)", "spare flop power (uW)"],
    "bkr_top": ["spare cell power at the top (uW)", "spare flop power at the top (uW)",
                "power of the top's spare cells in use (uW)", "spare cell power of the four partitions (uW)",
                "spare cell power, top and partitions (uW)"],
}
BYPASS_FIGURES = ["bypass registers", "bypass gates", "bypass register power (uW)", "bypass gate power (uW)",
                  "bypass logic power (uW)"]
# Builds from before the spare cells and the bypass have none of these figures
CLOCK_FIGURES = ["latest insertion delay of the timing view at SS (ps)",
                 "latest insertion delay of the timing view at FF (ps)",
                 "balance gap after the step at SS (ps)", "balance gap after the step at FF (ps)"]
HOP_FIGURES = ["scan hops of the design's flops", "scan hold repair and latches on the design's flops",
               "scan hops of the spare flops", "scan hold repair and latches on the spare flops' hops"]
# The 1.25 GHz grade's figures carry this tag before their unit, and builds of one grade have none
FAST_GRADE = ", 1.25 GHz grade"
NEW_FIGURES = (SPARE_FIGURES + [name for names in SPARE_POWER_FIGURES.values() for name in names] + BYPASS_FIGURES
               + CLOCK_FIGURES + HOP_FIGURES)
UNIT_GROUPS = {level: {unit for _, unit, _ in rules} for level, rules in size_table.UNITS.items()}

# Bypass logic rule
# The bypass logic is the registers below, which exist only for the depth-of-field bypass, and
# every gate in the fan-in cone of their D pins whose outputs feed nothing but that cone and those
# D pins. A register is found by the name that synthesis keeps from the RTL, less the suffix that
# it appends ($_DFF_P_ and the like), and must be in the netlist exactly once. Bit 92 is the top
# bit of a FIFO entry, the one that holds the bypass. Gates that the bypass shares with other
# logic, such as the register decode, and the selects behind the registers' outputs are left out.
BYPASS_REGISTERS = (["u_parser.shadow_bypass", "u_evaluator.bypass", "u_evaluator.bypass_late",
                     "u_evaluator.result_bypass"]
                    + [f"u_sequencer.g_fifo[{entry}].entry[92]" for entry in range(4)]
                    + ["u_sequencer.delay_word[42]", "u_delay.word[42]", "u_delay.read_word[42]",
                       "u_delay.sharp_word[42]", "u_compositor.sharp_early[42]", "u_compositor.use_sharp"])

LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|D[HL]Lx|ICG)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_TABLES = {}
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
    if report.get("top") != level:
        raise CensusError(f"{path} is a run of {report.get('top')}, not {level}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        raise CensusError(f"{path} has the verdict {report.get('verdict')!r}, not that of a whole run")
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    # A changed top is signed off from its own folder, beside the base layout that it was made from
    folder = os.path.basename(os.path.dirname(os.path.realpath(layout)))
    signed = [name for name in report.get("inputs", {}) if name.endswith(f"/{folder}/final.def")]
    if not signed or report["inputs"][signed[0]] != digest:
        raise CensusError(f"{layout} is not the final DEF that {path} signed off")
    report["path"] = path
    try:
        period = f"clk at {1000 * figure(report, 'period_clk_ns'):g} ps"
    except CensusError:
        period = "no clk period"
    log(f"{level}: {path}, configuration {report.get('name')}, {period}, SIGNOFF {report.get('verdict')}, "
        f"sign-off version {report.get('version')}, final.def sha256 {digest[:12]}")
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


# Split the scan hops into those of the design's flops and those of the spare flops
# A hop runs from a register's output to the SI pin of the next flop, or to the D pin of a lockup
# latch, through repair buffers alone. A hop with a spare flop at either end is a spare hop. Each
# hold buffer and lockup latch is counted once, on the first hop that it serves.
def scan_hops(instances, cells):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            continue
        for pin, bits in pins.items():
            if cells[master]["pins"].get(pin) == "OUTPUT":
                for bit in bits:
                    drivers[bit] = name
    ends = []
    for name, (master, pins) in instances.items():
        if size_table.FLOP.match(master) and "SI" in pins:
            ends += [(name, bit) for bit in pins["SI"]]
        elif LATCH.match(master) and name.startswith("scan_lockup_"):
            ends += [(name, bit) for bit in pins.get("D", [])]
    counts = {"design": [0, 0, 0], "spare": [0, 0, 0]}
    counted = set()
    for end, bit in ends:
        buffers = []
        start = drivers.get(bit)
        while start is not None and size_table.REPAIR.match(start):
            buffers.append(start)
            inputs = [value for pin, value in instances[start][1].items()
                      if cells[instances[start][0]]["pins"].get(pin) != "OUTPUT"]
            if len(inputs) != 1 or len(inputs[0]) != 1:
                raise CensusError(f"repair buffer {start} on the scan hop into {end} has no single input")
            start = drivers.get(inputs[0][0])
        if start is None:
            continue
        spare = size_table.SPARE.match(start) or size_table.SPARE.match(end)
        kind = "spare" if spare else "design"
        counts[kind][0] += 1
        for buffer in buffers:
            if buffer in counted:
                continue
            counted.add(buffer)
            if size_table.REPAIR.match(buffer).group(1) in ("hold", "eco_hold"):
                counts[kind][1] += 1
        for latch in (start, end):
            if latch.startswith("scan_lockup_") and latch not in counted:
                counted.add(latch)
                counts[kind][2] += 1
    return counts


# Read the balance step's gap after the step from the top's clock tree log
BALANCE_AFTER = re.compile(r"^balance: gap ([-+0-9.]+) ps at SS, ([-+0-9.]+) ps at FF after the step$", re.M)


def balance_gaps(path):
    if not os.path.exists(path):
        raise CensusError(f"no clock tree log {path}")
    with open(path) as handle:
        found = BALANCE_AFTER.findall(handle.read())
    if len(found) != 1:
        raise CensusError(f"{path}: expected one line of the gap after the balance step, found {len(found)}")
    return [float(value) for value in found[0]]


# Read the view's latest insertion delay at its smallest input slew, mean of rise and fall
def view_insertion(path, pin="clk"):
    if not os.path.exists(path):
        raise CensusError(f"no timing view {path}")
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    at = text.find("timing_type : max_clock_tree_path", start)
    if start < 0 or at < 0:
        raise CensusError(f"{path}: no max_clock_tree_path on pin {pin}")
    values = []
    for edge in ("cell_rise", "cell_fall"):
        match = re.compile(edge + r'\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"').search(text, at)
        if not match:
            raise CensusError(f"{path}: unreadable {edge} of max_clock_tree_path")
        values.append(float(match.group(1).split(",")[0]))
    return sum(values) / 2


# Read the power of every instance from the run's own table, in watts
# The total column must be the sum of the other three, so a table with other columns or units fails.
def read_power(report):
    path = os.path.join(os.path.dirname(report["path"]), "power", "instances.tsv")
    if path in POWER_TABLES:
        return POWER_TABLES[path]
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise CensusError(f"{path}: columns {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != len(POWER_COLUMNS) or len(values) != 4 or fields[0] in power:
                raise CensusError(f"{path}: cannot read line {number}: {line.strip()[:100]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise CensusError(f"{path}: line {number}: total is not internal + switching + leakage")
            power[fields[0]] = (fields[1], values[3])
    if not power:
        raise CensusError(f"{path}: no instances")

    # Hold the standard cells' sum to the run's own figure
    cells = 1000 * sum(total for cell, total in power.values() if STANDARD_CELL.search(cell))
    signed = figure(report, "power_mw") - figure(report, "macro_power_mw")
    if abs(cells - signed) > 0.005:
        raise CensusError(f"{path}: standard cells sum to {cells:.4f} mW, {report['path']} gives {signed:.4f} mW")
    log(f"read {len(power)} instances from {path}, standard cells {cells:.3f} mW as the run gives")
    POWER_TABLES[path] = power
    return power


def power_of(names, power, path):
    missing = [name for name in names if name not in power]
    if missing:
        raise CensusError(f"{path}: no power for {len(missing)} instances, such as {missing[0]}")
    return 1e6 * sum(power[name][1] for name in names)


# Sum the spare cells' power, flops and those in use apart
def spare_power(level, instances, cells, power, path):
    spares = [name for name in instances if size_table.SPARE.match(name)]
    functions = size_table.spare_functions(instances, cells, spares)
    total = power_of(spares, power, path)
    flops = power_of([name for name in spares if size_table.FLOP.match(instances[name][0])], power, path)
    used = power_of([name for name in spares if functions[name].endswith(" in use")], power, path)
    log(f"{level}: {len(spares)} spare cells draw {total:.2f} uW, {flops:.2f} uW of it in flops, {used:.2f} uW in use")
    return total, flops, used


# Check that the top's run counts each partition as one block with its own run's power
# The top's table then holds no cell inside a partition, so the partitions' spares come from the
# partition's own table, once for each instance.
def partition_blocks(instances, power, report, layer_report, path):
    blocks = [name for name, (master, _) in instances.items() if master == PARTITION]
    if not blocks:
        raise CensusError(f"{path}: no {PARTITION} instance")
    missing = [name for name in blocks if name not in power]
    if missing:
        raise CensusError(f"{path}: no row for the partition {missing[0]}")
    prefixes = tuple(name + separator for name in blocks for separator in "/.")
    inside = [name for name in power if name.startswith(prefixes)]
    if inside:
        raise CensusError(f"{path}: holds cells inside the partitions, such as {inside[0]}, and the census "
                          f"takes each partition from its own run")
    counted = counted_partition_power(report, layer_report)
    log(f"{report['path']}: each of {len(blocks)} partitions counts as a block with {counted} mW of its own run")
    return len(blocks)


# Check that the top's run counts each partition with the power of the given partition run
def counted_partition_power(report, layer_report):
    pattern = re.compile(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    counted = [float(match.group(1)) for match in map(pattern.search, notes) if match]
    partition_mw = figure(layer_report, "power_mw")
    if len(counted) != 1 or abs(counted[0] - partition_mw) > 0.005:
        raise CensusError(f"{report['path']} does not count each {PARTITION} with the {partition_mw:.2f} mW "
                          f"of {layer_report['path']}")
    return counted[0]


# Read the registers of the bypass from a table of register and instance
# A metal change keeps its registers in spare flops and reused registers, whose names are not the RTL's.
def read_bypass_map(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(line for line in handle if line.strip() and not line.startswith("#")))
    if not rows or rows[0] != ["register", "instance"]:
        raise CensusError(f"{path}: no header register,instance")
    mapping = {}
    for row in rows[1:]:
        if len(row) != 2 or row[0] not in BYPASS_REGISTERS or row[0] in mapping:
            raise CensusError(f"{path}: cannot read row {row}")
        mapping[row[0]] = row[1]
    missing = [register for register in BYPASS_REGISTERS if register not in mapping]
    if missing:
        raise CensusError(f"{path}: no instance for the bypass register {missing[0]}")
    log(f"read the instances of {len(mapping)} bypass registers from {path}")
    return mapping


def output_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", text, re.M):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return ports


# Find the bypass logic by its rule and sum its power
def bypass_logic(netlist, instances, cells, power, path, mapping):
    by_name = collections.defaultdict(list)
    for name in instances:
        by_name[name.split("$", 1)[0]].append(name)
    registers = {}
    for register in BYPASS_REGISTERS:
        held = ([mapping[register]] if mapping[register] in instances else []) if mapping else by_name[register]
        if len(held) != 1:
            raise CensusError(f"{netlist}: the bypass register {register} is "
                              f"{'missing' if not held else f'held by {len(held)} instances'}")
        master, pins = instances[held[0]]
        if not size_table.FLOP.match(master) or not pins.get("D"):
            raise CensusError(f"{netlist}: the bypass register {register} is {held[0]}, a {master} without D")
        registers[register] = held[0]

    # Index the drivers and loads of every net
    drivers = {}
    loads = collections.defaultdict(set)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if cells[master]["pins"].get(pin) == "OUTPUT":
                    drivers[bit] = name
                else:
                    loads[bit].add((name, pin))
    ports = output_ports(netlist)

    def outputs(name):
        master, pins = instances[name]
        return [bit for pin, bits in pins.items() if cells[master]["pins"].get(pin) == "OUTPUT" for bit in bits]

    def inputs(name):
        master, pins = instances[name]
        return [bit for pin, bits in pins.items() if cells[master]["pins"].get(pin) != "OUTPUT" for bit in bits]

    def gate(name):
        master = instances[name][0]
        return STANDARD_CELL.search(master) and not SEQUENTIAL.match(master)

    # Gather the gates in front of the D pins, up to registers, macros and ports
    ends = {(instance, "D") for instance in registers.values()}
    front = set()
    stack = [drivers[bit] for instance in registers.values() for bit in instances[instance][1]["D"] if bit in drivers]
    while stack:
        name = stack.pop()
        if name in front or not gate(name):
            continue
        front.add(name)
        stack += [drivers[bit] for bit in inputs(name) if bit in drivers]

    # Keep the gates that feed only the cone and the D pins, until no more join
    cone = set()
    changed = True
    while changed:
        changed = False
        for name in front - cone:
            if all(bit not in ports and all(load in ends or load[0] in cone for load in loads[bit])
                   for bit in outputs(name)):
                cone.add(name)
                changed = True

    # Report each register with the cone gates behind it
    for register, instance in registers.items():
        behind = set()
        stack = [drivers[bit] for bit in instances[instance][1]["D"] if bit in drivers]
        while stack:
            name = stack.pop()
            if name in cone and name not in behind:
                behind.add(name)
                stack += [drivers[bit] for bit in inputs(name) if bit in drivers]
        log(f"bypass {register:32} {instance:36} {power_of([instance], power, path):8.3f} uW, "
            f"{len(behind)} gates behind it {power_of(behind, power, path):8.3f} uW")
    register_power = power_of(registers.values(), power, path)
    gate_power = power_of(cone, power, path)
    log(f"bypass: {len(registers)} registers {register_power:.2f} uW, {len(cone)} gates of their own "
        f"{gate_power:.2f} uW, of {len(front)} gates in front of them")
    return len(registers), len(cone), register_power, gate_power


# Power and slack of one run, the figures that depend on the grade
def grade_figures(level, report):
    total_power = figure(report, "power_mw")
    macro_power = figure(report, "macro_power_mw")
    clock_power = figure(report, "clock_power_mw")
    figures = [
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


def fast_name(name):
    return re.sub(r" \((ps|mW|uW|%)\)$", FAST_GRADE + r" (\1)", name)


def count_level(level, pnr, cells, report, layer_report, bypass_map, views, fast=None):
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

    # Split the scan repair between the design's flops and the spare flops
    # The design's share is the scan repair and latches above less what the spare hops carry.
    hops = scan_hops(instances, cells)
    spare_share = hops["spare"][1] + hops["spare"][2]
    scan_total = (counts["hold buffers on scan paths"] + counts["hold buffers of the ECO on scan paths"]
                  + in_chains)
    figures += [
        ("scan hops of the design's flops", hops["design"][0]),
        ("scan hold repair and latches on the design's flops", scan_total - spare_share),
        ("scan hops of the spare flops", hops["spare"][0]),
        ("scan hold repair and latches on the spare flops' hops", spare_share),
    ]
    for kind in ("design", "spare"):
        log(f"{level}: {hops[kind][0]} {kind} scan hops carry {hops[kind][1]} hold buffers and {hops[kind][2]} latches")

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
    if level == PARTITION:
        for corner, view in (("SS", "slow"), ("FF", "fast")):
            path = os.path.join(views, f"{PARTITION}_{view}.lib")
            figures.append((f"latest insertion delay of the timing view at {corner} (ps)", view_insertion(path)))
    else:
        gaps = balance_gaps(os.path.join(pnr, level, "7_clock_tree.log"))
        figures += [(f"balance gap after the step at {corner} (ps)", gap) for corner, gap in zip(CORNERS, gaps)]
    standard = grade_figures(level, report)
    if fast is None:
        figures += standard
    else:
        # Put each figure of the 1.25 GHz grade under the standard grade's
        # The clock figures come from the standard grade's run, and where the other run differs it is logged.
        for key in ("clock_latency_ns", "clock_skew_ns"):
            if abs(figure(report, key) - figure(fast["report"], key)) > 5e-5:
                log(f"{level}: {key} is {1000 * figure(report, key):.1f} ps in {report['path']} and "
                    f"{1000 * figure(fast['report'], key):.1f} ps in {fast['report']['path']}; the census gives the first")
        for (name, value), (_, fast_value) in zip(standard, grade_figures(level, fast["report"])):
            figures += [(name, value), (fast_name(name), fast_value)]
        if level != PARTITION:
            counted = counted_partition_power(fast["report"], fast["layer_report"])
            log(f"{fast['report']['path']}: each partition counts with {counted} mW of its own run")

    # Take the power of the spare cells and of the bypass logic from the run's instance table
    power = read_power(report)
    table = os.path.join(os.path.dirname(report["path"]), "power", "instances.tsv")
    spares, spare_flops, spares_used = spare_power(level, instances, cells, power, table)
    if level == PARTITION:
        figures += [("spare cell power (uW)", spares), ("spare flop power (uW)", spare_flops)]
        return figures
    partitions = partition_blocks(instances, power, report, layer_report, table)
    partition_power = read_power(layer_report)
    layer_table = os.path.join(os.path.dirname(layer_report["path"]), "power", "instances.tsv")
    _, layer_instances = size_table.read_netlist(os.path.join(pnr, PARTITION, "final.v"))
    layer_spares, _, _ = spare_power(PARTITION, layer_instances, cells, partition_power, layer_table)
    log(f"{level}: the partitions' spares are {partitions} x {layer_spares:.2f} uW from {layer_table}")
    figures += [
        ("spare cell power at the top (uW)", spares),
        ("spare flop power at the top (uW)", spare_flops),
        ("power of the top's spare cells in use (uW)", spares_used),
        ("spare cell power of the four partitions (uW)", partitions * layer_spares),
        ("spare cell power, top and partitions (uW)", spares + partitions * layer_spares),
    ]
    if bypass_map is None:
        log(f"{level}: bypass logic left out")
        return figures
    registers, gates, register_power, gate_power = bypass_logic(netlist, instances, cells, power, table, bypass_map)
    figures += [
        ("bypass registers", registers),
        ("bypass gates", gates),
        ("bypass register power (uW)", register_power),
        ("bypass gate power (uW)", gate_power),
        ("bypass logic power (uW)", register_power + gate_power),
    ]
    return figures


# Formats by the unit in the figure's name
def unit_of(name):
    match = re.search(r"\((ps|mW|uW|%)\)$", name)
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
    if unit == "uW":
        return f"{value:,.1f}"
    return f"{value:.1f}"


def change(name, before, after):
    if before is None:
        return ""
    unit = unit_of(name)
    difference = float(stored(name, after)) - float(stored(name, before))
    if unit in ("ps", "%"):
        text = f"{difference:+.1f}"
    elif unit == "uW":
        text = f"{difference:+,.1f}"
    else:
        text = f"{int(difference):+,}" if unit == "count" else f"{difference:+,.2f}"
    if float(text.replace(",", "")) == 0:
        return "0"
    if unit in ("ps", "%"):
        return text
    if before and difference:
        text += f" ({100 * difference / before:+.1f}%)"
    return text


def write_csv(path, results, label, command, note):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/census.py with: {command}\n")
        if note:
            handle.write(f"# {record_paths.BUILD_LABEL} is {note}\n")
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
    # Builds from before the spare cells and the bypass have no such figures, which stay blank rather than zero
    table = {}
    for level, figures in results.items():
        table[level] = []
        for name, value in figures:
            if (level, name) not in values and name not in NEW_FIGURES and FAST_GRADE not in name:
                raise CensusError(f"{level}: figure '{name}' is missing from build {label}")
            if (level, name) not in values:
                log(f"{level}: build {label} has no figure '{name}', left blank")
            table[level].append((name, values.get((level, name)), value))
    return table


def write_rst(path, results, label, command, note, compared, before_label):
    lines = [f".. Generated by scripts/census.py with: {command}"]
    if note:
        lines.append(f".. {record_paths.BUILD_LABEL} is {note}")
    lines.append("")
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
    parser.add_argument("--layer-report-1250", help="report.json of the partition's whole run at the 1.25 GHz grade, "
                        "on the same layout")
    parser.add_argument("--top-report-1250", help="report.json of the top's whole run at the 1.25 GHz grade")
    parser.add_argument("--label", required=True, help="name of the build in the tables, such as a release")
    kit = os.environ.get("PLATFORM_DIR")
    if not kit and os.environ.get("FLOW_HOME"):
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    parser.add_argument("--kit", default=kit, help="ASAP7 platform folder with lef/")
    parser.add_argument("--rst", help="write the tables in reStructuredText")
    parser.add_argument("--csv", help="write one row per level and figure")
    parser.add_argument("--before", help="census CSV of an earlier build, to set beside this one")
    parser.add_argument("--views", default="build/views", help="folder of the partition's timing views")
    parser.add_argument("--bypass-map", help="CSV of register,instance for a top whose bypass registers have "
                        "other names, such as a metal change's spare flops")
    parser.add_argument("--without-bypass", action="store_true",
                        help="leave out the bypass logic, for a top from before the bypass was in the RTL")
    record_paths.add_options(parser)
    arguments = parser.parse_args()

    # Name the inputs as the records will, so that a path they cannot name fails before the long part
    recorder = record_paths.from_arguments(arguments)
    path_options = ["--pnr", "--views", "--layer-report", "--top-report", "--layer-report-1250", "--top-report-1250",
                    "--kit", "--rst", "--csv", "--before", "--bypass-map", "--build-root"]
    command = recorder.command("scripts/census.py", sys.argv[1:], path_options)
    fast_reports = [arguments.layer_report_1250, arguments.top_report_1250]
    if any(fast_reports) and not all(fast_reports):
        raise CensusError("give both --layer-report-1250 and --top-report-1250, or neither")
    for path in [arguments.pnr, arguments.views, arguments.layer_report, arguments.top_report, arguments.kit] + \
            [path for path in fast_reports if path]:
        recorder.path(path)
    note = recorder.note()

    # Read the earlier build first, so that a bad file fails before the long part
    before = read_csv(arguments.before) if arguments.before else None

    cells = kit_cells(arguments.kit)
    cells[PARTITION] = partition_cell(arguments.pnr)

    if arguments.without_bypass and arguments.bypass_map:
        raise CensusError("give --bypass-map or --without-bypass, not both")
    bypass_map = None if arguments.without_bypass else (read_bypass_map(arguments.bypass_map) if arguments.bypass_map else {})

    results = {}
    paths = {"bkr_layer": arguments.layer_report, "bkr_top": arguments.top_report}
    reports = {level: read_report(paths[level], level, os.path.join(arguments.pnr, level, "final.def")) for level in LEVELS}
    fast = None
    if all(fast_reports):
        fast = {level: read_report(path, level, os.path.join(arguments.pnr, level, "final.def"))
                for level, path in zip(LEVELS, fast_reports)}
    else:
        log("no runs of the 1.25 GHz grade given, so the census gives the standard grade alone")
    for level in LEVELS:
        grade = {"report": fast[level], "layer_report": fast[PARTITION]} if fast else None
        results[level] = count_level(level, arguments.pnr, cells, reports[level], reports[PARTITION], bypass_map,
                                      arguments.views, grade)

    compared = compare(results, before) if before else None
    for level in LEVELS:
        if compared:
            for name, old, new in compared[level]:
                log(f"{level:9} {name:50} {shown(name, old):>10} {shown(name, new):>10} {change(name, old, new)}")
        else:
            for name, value in results[level]:
                log(f"{level:9} {name:50} {shown(name, value):>10}")

    if arguments.csv:
        write_csv(arguments.csv, results, arguments.label, command, note)
    if arguments.rst:
        write_rst(arguments.rst, results, arguments.label, command, note, compared, before[0] if before else None)
    log("done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CensusError, size_table.SizeError, record_paths.PathError, OSError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
