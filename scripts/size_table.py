#!/usr/bin/env python3
# Size table of the laid-out levels

import argparse
import collections
import glob
import os
import re
import sys

import record_paths


class SizeError(Exception):
    pass


def log(message):
    print(f"size table: {message}", flush=True)


# Groups that the layout adds, by instance name
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_(west|east|trunk|north|south)_|clk_core_(root|west|east)\d*$|clk_balance(_top|_partitions)?\d*$|clk_shadow_delay\d*$|clk_leaf_delay\d*$|clk_macro_|"
                        r"macro_clock_buffer_|port_leaf_)")
REPAIR = re.compile(r"^(hold|eco_hold|rebuffer|load_slew|max_length|input|output|split|wire|port_buffer)_?\d*$")
REPAIR_KINDS = {"hold": "hold buffers", "eco_hold": "hold buffers of the ECO", "rebuffer": "setup buffers", "split": "setup buffers",
                "load_slew": "slew and load buffers", "max_length": "wire length buffers",
                "wire": "wire length buffers", "input": "port buffers", "output": "port buffers",
                "port_buffer": "port buffers"}
GENERIC = re.compile(r"^(_\d+_|remap\d+|net\d+)$")
SPARE = re.compile(r"^spare_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")

# Units of each level by the first part of the instance name, and the functions inside them
# Every named instance must match a rule, so that a new unit shows up as an error here.
UNITS = {
    "bkr_top": [
        (r"u_parser\.(shadow_|g_segment\[|g_bound\[|u_gate_(scale|height|focus)\.)", "u_parser", "shadow configuration set"),
        (r"u_parser\.", "u_parser", "stream input, framing and error bits"),
        (r"u_evaluator\.((ramp|def)_(coef|start|exp)|focus|bound|ramp_scale)\[", "u_evaluator", "active configuration set"),
        (r"u_evaluator\.u_gate_(segments|ramp_coef|def_coef|bounds)\.", "u_evaluator", "active configuration set"),
        (r"u_evaluator\.", "u_evaluator", "curve evaluation and layer split"),
        (r"u_sequencer\.g_fifo\[", "u_sequencer", "pixel FIFO"),
        (r"u_sequencer\.", "u_sequencer", "slot, row and BIST grant control"),
        (r"u_compositor\.(divisor|remainder|quotient|double_total|out_remainder|digit|carry_bit|"
         r"zero_divisor|low_bits|overflow)", "u_compositor", "dividers"),
        (r"u_compositor\.(store|g_store\[)", "u_compositor", "output store"),
        (r"u_compositor\.", "u_compositor", "weights, products and output register"),
        (r"u_delay\.", "u_delay", "delay row control"),
        (r"u_mbist\.", "u_mbist", "delay macro BIST"),
        (r"u_tap\.", "u_tap", "test access port"),
        (r"(g_channel\[|first_sum_|second_sum_|bist_status\[|bist_done\[)", "channel", "channel registers"),
        (r"(rst_|layer_rst_n\[|u_rst_sync\.|u_rst_bypass\.|u_start_sync\.|g_status\[)", "reset",
         "reset tree and synchronisers"),
    ],
    "bkr_layer": [
        (r"g_bank\[", "g_bank", "ring bank controllers"),
        (r"u_scatter\.", "u_scatter", "scatter"),
        (r"u_prefix\.", "u_prefix", "row prefix sum"),
        (r"u_mbist\.", "u_mbist", "ring BIST and clear"),
        (r"(rst|start_q|col_q|row_q|flush_q|valid_q|color_q|share_q|radius_q|above_q|below_q|dither_q|"
         r"bist_start_q|sum_valid|sum_data|bist_done|bist_fail|bist_fail_bank|bist_fail_addr)(\[|\$)",
         "pins", "pin registers"),
    ],
}

MACRO_LABEL = {"bkr_top": "delay macros", "bkr_layer": "ring bank macros"}


# Read cell sizes and pin directions from LEF files
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"area": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


# Read the instances of a flat netlist with one module
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise SizeError(f"{path}: expected one module, found {len(modules)}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) == "assign":
            raise SizeError(f"{path}: cannot read statement '{statement[:80]}'")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            bits = [bit.strip() for bit in connection.strip("{}").split(",") if bit.strip()]
            pins[pin] = bits
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise SizeError(f"{path}: no instances")
    return modules[0], instances


# Count the physical cells of a DEF that the netlist leaves out
def read_def_physical(path, netlist_names):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name not in netlist_names:
                    counts[words[2]] += 1
    if not inside:
        raise SizeError(f"{path}: no COMPONENTS section")
    return counts


def classify_physical(master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fillers"
    raise SizeError(f"physical cell {master} is neither a tap nor a filler")


# Give every logic cell without a name of its own the function of the registers it feeds
# A cell takes the function that most of its loads have, through other such cells and through
# the layout's buffers. A cell that feeds only ports takes the function of its drivers.
def attribute(instances, cells, named):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = cells[master]["pins"]
        for pin, bits in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise SizeError(f"{name}: {master} has no pin {pin}")
            for bit in bits:
                if direction == "OUTPUT":
                    drivers[bit] = name
                else:
                    loads[bit].append(name)
    outputs = {name: [bit for pin, bits in pins.items() if cells[master]["pins"][pin] == "OUTPUT" for bit in bits]
               for name, (master, pins) in instances.items()}
    inputs = {name: [bit for pin, bits in pins.items() if cells[master]["pins"][pin] != "OUTPUT" for bit in bits]
              for name, (master, pins) in instances.items()}

    decided = dict(named)
    state = {}
    for start in instances:
        if start in decided:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "open":
                votes = collections.Counter()
                for bit in outputs[name]:
                    for load in loads[bit]:
                        if decided.get(load):
                            votes[decided[load]] += 1
                decided[name] = min(votes, key=lambda key: (-votes[key], key)) if votes else None
                state[name] = "done"
                stack.pop()
                continue
            if state.get(name) == "done":
                stack.pop()
                continue
            state[name] = "open"
            for bit in outputs[name]:
                for load in loads[bit]:
                    if load not in decided and load not in state:
                        stack.append(load)

    # Cells with no load of known function look at their drivers instead
    for _ in range(64):
        changed = False
        for name in instances:
            if decided.get(name) is None:
                votes = collections.Counter(decided[drivers[bit]] for bit in inputs[name]
                                            if bit in drivers and decided.get(drivers[bit]))
                if votes:
                    decided[name] = min(votes, key=lambda key: (-votes[key], key))
                    changed = True
        if not changed:
            break
    return decided


# Tell the spare cells that a metal change has connected from those still tied off
# A spare flop stays on its chain and clock leaf either way, so only its D input tells. Any other
# spare is in use once an input leaves its tie cell or its output gets a load.
def spare_functions(instances, cells, spares):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if cells[master]["pins"].get(pin) == "OUTPUT":
                    drivers[bit] = master
                else:
                    loads[bit].append(name)

    def tied(bit):
        return drivers.get(bit, "").startswith("TIE") or re.fullmatch(r"\d*'[bh][01]", bit) is not None

    functions = {}
    for name in spares:
        master, pins = instances[name]
        inputs = {pin: bits for pin, bits in pins.items() if cells[master]["pins"][pin] != "OUTPUT"}
        outputs = [bit for pin, bits in pins.items() if cells[master]["pins"][pin] == "OUTPUT" for bit in bits]
        if FLOP.match(master):
            used = not all(tied(bit) for bit in inputs.get("D", []))
            kind = "scan flops"
        elif master.startswith("TIE"):
            used = any(not SPARE.match(load) for bit in outputs for load in loads[bit])
            kind = "logic and tie cells"
        else:
            used = any(loads[bit] for bit in outputs) or not all(tied(bit) for bits in inputs.values() for bit in bits)
            kind = "logic and tie cells"
        functions[name] = f"{kind} in use" if used else kind
    return functions


def unit_of(level, name):
    for pattern, unit, function in UNITS[level]:
        if re.match(pattern, name):
            return (unit, function)
    return None


def size_level(level, netlist_path, def_path, cells):
    module, instances = read_netlist(netlist_path)
    if module != level:
        raise SizeError(f"{netlist_path}: module {module}, expected {level}")
    log(f"{level}: {len(instances)} instances in {netlist_path}")
    for name, (master, _) in instances.items():
        if master not in cells or cells[master]["area"] is None:
            raise SizeError(f"{netlist_path}: cell {master} of {name} is in no LEF")

    # Sort the instances into groups by name
    groups = {}
    named = {}
    for name, (master, _) in instances.items():
        if master == "bkr_layer":
            groups[name] = ("partitions", "")
        elif master.startswith("fakeram"):
            groups[name] = (MACRO_LABEL[level], "")
        elif SPARE.match(name):
            groups[name] = ("spare cells", "")
        elif CLOCK_TREE.match(name):
            groups[name] = ("clock tree", "")
        elif name.startswith("scan_lockup_"):
            groups[name] = ("scan", "lockup latches")
        elif REPAIR.match(name):
            groups[name] = ("repair", REPAIR_KINDS[REPAIR.match(name).group(1)])
        elif GENERIC.match(name) or master.startswith("TIE"):
            continue
        else:
            found = unit_of(level, name)
            if found is None:
                raise SizeError(f"{netlist_path}: instance {name} belongs to no known unit")
            named[name] = found
    log(f"{level}: {len(named)} instances named by unit, {len(instances) - len(named) - len(groups)} by connection")

    # Repair buffers whose loads are only scan inputs and scan outputs serve the scan chains
    scan_nets = set()
    for master, pins in instances.values():
        scan_nets.update(pins.get("SI", []))
    scan_nets.update(f"scan_out[{bit}]" for bit in range(32))
    chain = {}
    for name, (master, pins) in instances.items():
        if groups.get(name, ("",))[0] == "repair":
            chain[name] = [bit for pin, bits in pins.items()
                           if cells[master]["pins"][pin] == "OUTPUT" for bit in bits]
    feeds = collections.defaultdict(set)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if cells[master]["pins"][pin] != "OUTPUT":
                for bit in bits:
                    feeds[bit].add((name, pin))
    scan_only = {}

    def serves_scan(name, seen):
        if name in scan_only:
            return scan_only[name]
        if name in seen:
            return False
        seen.add(name)
        result = bool(chain[name])
        for bit in chain[name]:
            if not feeds[bit]:
                result = result and bit in scan_nets
                continue
            for load, pin in feeds[bit]:
                if pin == "SI":
                    continue
                if load in chain and serves_scan(load, seen):
                    continue
                result = False
        scan_only[name] = result
        return result

    for name in chain:
        if serves_scan(name, set()):
            groups[name] = ("scan", groups[name][1] + " on scan paths")

    # Split the spare cells into flops and the rest, each used or not
    spares = [name for name, group in groups.items() if group[0] == "spare cells"]
    for name, function in spare_functions(instances, cells, spares).items():
        groups[name] = ("spare cells", function)
    log(f"{level}: {len(spares)} spare cells")

    # Attribute the unnamed logic
    decided = attribute(instances, cells, named)
    rows = collections.OrderedDict()
    unattributed = 0
    for name, (master, _) in instances.items():
        key = groups.get(name) or decided.get(name)
        if key is None:
            key = ("unattributed", "")
            unattributed += 1
        count, area = rows.get(key, (0, 0.0))
        rows[key] = (count + 1, area + cells[master]["area"])
    if unattributed:
        log(f"{level}: {unattributed} cells reach no named cell and stay unattributed")
    if not spares:
        rows[("spare cells", "")] = (0, 0.0)

    # Add the taps and fillers from the layout
    for master, count in read_def_physical(def_path, instances).items():
        if master not in cells:
            raise SizeError(f"{def_path}: cell {master} is in no LEF")
        key = (classify_physical(master), "")
        previous, area = rows.get(key, (0, 0.0))
        rows[key] = (previous + count, area + count * cells[master]["area"])
    return rows


# Order of the rows: units of the design first, then the layout's groups
LAYOUT_GROUPS = ["clock tree", "repair", "scan", "spare cells", "unattributed"]
SPARE_FUNCTIONS = ["", "scan flops", "scan flops in use", "logic and tie cells", "logic and tie cells in use"]
OUTSIDE_GROUPS = ["partitions", "delay macros", "ring bank macros", "taps", "fillers"]


def format_rows(level, rows):
    placed = sum(count for key, (count, _) in rows.items() if key[0] not in OUTSIDE_GROUPS)
    placed_area = sum(area for key, (_, area) in rows.items() if key[0] not in OUTSIDE_GROUPS)
    order = [key for key in rows if key[0] not in LAYOUT_GROUPS + OUTSIDE_GROUPS]
    unit_order = [unit for _, unit, _ in UNITS[level]]
    order.sort(key=lambda key: (unit_order.index(key[0]), -rows[key][0]))
    for group in LAYOUT_GROUPS + OUTSIDE_GROUPS:
        if group == "spare cells":
            order += sorted((key for key in rows if key[0] == group), key=lambda key: SPARE_FUNCTIONS.index(key[1]))
            continue
        order += sorted((key for key in rows if key[0] == group), key=lambda key: -rows[key][0])

    lines = [f".. list-table:: {level}", "   :header-rows: 1", "   :widths: 22 38 14 14 12", "",
             "   * - Unit or group", "     - Function", "     - Cells", "     - Area (um2)", "     - Share of cells"]
    for key in order:
        count, area = rows[key]
        share = f" {100.0 * count / placed:.1f}%" if key[0] not in OUTSIDE_GROUPS else ""
        function = f" {key[1]}" if key[1] else ""
        lines += [f"   * - {key[0]}", f"     -{function}", f"     - {count:,}", f"     - {area:,.1f}", f"     -{share}"]
    lines += ["   * - placed cells", "     -", f"     - {placed:,}", f"     - {placed_area:,.1f}", "     - 100%"]

    # Give the design's own size once spares are placed
    spare = sum(count for key, (count, _) in rows.items() if key[0] == "spare cells")
    spare_area = sum(area for key, (_, area) in rows.items() if key[0] == "spare cells")
    if spare:
        lines += ["   * - design cells", "     - placed cells less spare cells", f"     - {placed - spare:,}",
                  f"     - {placed_area - spare_area:,.1f}", f"     - {100.0 * (placed - spare) / placed:.1f}%"]
    return lines, placed, placed_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME:NETLIST:DEF",
                        help="a level, its final netlist and its final layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, glob patterns allowed")
    parser.add_argument("--source", required=True, help="where the netlists come from, for the header")
    parser.add_argument("--notes", help="hand-written text appended after the tables")
    parser.add_argument("--title", default="Jyvaskyla-BKR sizes", help="the table's title")
    parser.add_argument("--out", required=True)
    record_paths.add_options(parser)
    arguments = parser.parse_args()

    # Name the inputs as the record will, and refuse a path that it cannot name
    recorder = record_paths.from_arguments(arguments)
    command = recorder.command("scripts/size_table.py", sys.argv[1:], ["--lef", "--notes", "--out", "--build-root"],
                               split_options=["--level"])
    note = recorder.note()

    paths = sorted(path for pattern in arguments.lef for path in glob.glob(pattern))
    if not paths:
        raise SizeError(f"no LEF file matches {arguments.lef}")
    cells = read_lef(paths)
    log(f"read {len(cells)} cells from {len(paths)} LEF files")

    tables = []
    spares = 0
    for entry in arguments.level:
        try:
            level, netlist, layout = entry.split(":")
        except ValueError:
            raise SizeError(f"--level {entry}: give NAME:NETLIST:DEF")
        if level not in UNITS:
            raise SizeError(f"unknown level {level}")
        rows = size_level(level, netlist, layout, cells)
        spares += sum(count for key, (count, _) in rows.items() if key[0] == "spare cells")
        lines, placed, placed_area = format_rows(level, rows)
        log(f"{level}: {placed} placed cells, {placed_area:.1f} um2")
        tables.append((level, recorder.path(netlist), lines))

    rule = "=" * max(21, len(arguments.title) + 2)
    text = [".. Generated by scripts/size_table.py (make size-table), do not edit.", f".. Command: {command}", "",
            rule, arguments.title, rule, "",
            f"Cells and area of each level by unit, from the final netlists of {arguments.source}.",
            "Area is each cell's LEF size. The units follow the instance names, and logic cells that",
            "synthesis named only by number count with the registers they feed. Clock tree, repair and",
            "scan are the buffers that the layout added, scan being the repair buffers that feed only",
            "scan inputs. Placed cells leave out the macros, partitions, taps and fillers, as the",
            "sign-off count does.", ""]
    if spares:
        text[-1:] = ["Spare cells are the layout's ``spare_*`` instances, flops included. They count in placed",
                     "cells and in no unit, and design cells leave them out. A spare flop is in use once its D",
                     "input is no longer tied, and any other spare once its output has a load.", ""]
    if note:
        text.insert(2, f".. {record_paths.BUILD_LABEL} is {note}")
    for level, netlist, lines in tables:
        text += [level, "=" * len(level), "", f"From ``{netlist}``.", ""] + lines + [""]
    if arguments.notes:
        with open(arguments.notes) as handle:
            text += [handle.read().rstrip(), ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    log(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SizeError, record_paths.PathError, OSError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
