#!/usr/bin/env python3
# Clock gating coverage of final netlists

import argparse
import re
import sys
from collections import Counter, defaultdict

import record_paths

KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
SPARE = re.compile(r"^spare_")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}

TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))",
    re.S,
)
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
COPY_INDEX = re.compile(r"\[\d+\](?=\.)")


class Failure(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                break
            line += text.count("\n", position, match.start(match.lastindex))
            kind = ("name", "name", "number", "mark")[match.lastindex - 1]
            value = match.group(match.lastindex)
            if match.lastindex == 1:
                value = value[1:]
            self.items.append((kind, value, line))
            line += text.count("\n", match.start(match.lastindex), match.end())
            position = match.end()
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            wanted = value if value is not None else kind or "a token"
            found = "the end of the file" if item[0] == "end" else f"'{item[1]}'"
            raise Failure(f"line {item[2]}: expected {wanted}, found {found}")
        self.index += 1
        return item

    def at(self, value):
        item = self.peek()
        return item[0] == "mark" and item[1] == value


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_range(tokens):
    if not tokens.at("["):
        return None
    tokens.take("mark", "[")
    high = int(tokens.take("number")[1])
    tokens.take("mark", ":")
    low = int(tokens.take("number")[1])
    tokens.take("mark", "]")
    return high, low


def read_expression(tokens):
    if tokens.at("{"):
        tokens.take("mark", "{")
        nets = read_expression(tokens)
        while tokens.at(","):
            tokens.take("mark", ",")
            nets += read_expression(tokens)
        tokens.take("mark", "}")
        return nets
    kind, value, _ = tokens.peek()
    if kind == "number":
        tokens.take()
        return [None]
    name = tokens.take("name")[1]
    if tokens.at("["):
        tokens.take("mark", "[")
        index = tokens.take("number")[1]
        tokens.take("mark", "]")
        return [f"{name}[{index}]"]
    return [name]


def parse_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    tokens = Tokens(strip_comments(text))
    if not tokens.items:
        raise Failure(f"{path} is empty")
    try:
        return read_module(tokens)
    except Failure as failure:
        raise Failure(f"{path} {failure}")


def read_module(tokens):
    modules = []
    inputs = set()
    instances = []
    aliases = {}
    while tokens.peek()[0] != "end":
        kind, word, line = tokens.take("name")
        if word == "module":
            modules.append(tokens.take("name")[1])
            if tokens.at("("):
                tokens.take("mark", "(")
                while not tokens.at(")"):
                    tokens.take()
                tokens.take("mark", ")")
            tokens.take("mark", ";")
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            bits = read_range(tokens)
            names = [tokens.take("name")[1]]
            while tokens.at(","):
                tokens.take("mark", ",")
                names.append(tokens.take("name")[1])
            tokens.take("mark", ";")
            if word == "input":
                for name in names:
                    inputs.add(name)
                    if bits:
                        step = 1 if bits[0] >= bits[1] else -1
                        for bit in range(bits[1], bits[0] + step, step):
                            inputs.add(f"{name}[{bit}]")
        elif word == "assign":
            left = read_expression(tokens)
            tokens.take("mark", "=")
            right = read_expression(tokens)
            tokens.take("mark", ";")
            if len(left) != len(right):
                raise Failure(f"line {line}: assign of unequal widths")
            for target, source in zip(left, right):
                aliases[target] = source
        else:
            name = tokens.take("name")[1]
            pins = {}
            tokens.take("mark", "(")
            while not tokens.at(")"):
                tokens.take("mark", ".")
                pin = tokens.take("name")[1]
                tokens.take("mark", "(")
                pins[pin] = [] if tokens.at(")") else read_expression(tokens)
                tokens.take("mark", ")")
                if tokens.at(","):
                    tokens.take("mark", ",")
            tokens.take("mark", ")")
            tokens.take("mark", ";")
            instances.append((word, name, pins, line))

    if len(modules) != 1:
        raise Failure(f"holds {len(modules)} modules, not one")
    return modules[0], inputs, instances, aliases


def register_group(instance):
    name = SYNTHESIS_SUFFIX.sub("", instance)
    name = BIT_INDEX.sub("", name)
    return COPY_INDEX.sub("[*]", name)


def trace_level(path):
    module, inputs, instances, aliases = parse_netlist(path)

    # Index the drivers of every net
    drivers = {}
    for cell, name, pins, line in instances:
        if not KIT_CELL.search(cell):
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net in drivers:
                        raise Failure(f"{path}: net {net} has two drivers, {drivers[net][1]} and {name}")
                    if net is not None:
                        drivers[net] = (cell, name, pins)

    # Walk each register's clock back to a gate or a port
    flops = []
    gate_cells = {name: cell for cell, name, pins, line in instances if GATE.search(cell)}
    for cell, name, pins, line in instances:
        if not SEQUENTIAL.search(cell) or not KIT_CELL.search(cell):
            continue
        clock_nets = pins.get("CLK")
        if not clock_nets or clock_nets[0] is None:
            raise Failure(f"{path} line {line}: {name} ({cell}) has no clock net")
        net = clock_nets[0]
        gate = None
        hops = 0
        while net not in inputs:
            if net in aliases:
                net = aliases[net]
            elif net in drivers:
                driver_cell, driver, driver_pins = drivers[net]
                if GATE.search(driver_cell):
                    gate = gate or driver
                elif not (BUFFER.search(driver_cell) or INVERTER.search(driver_cell)):
                    raise Failure(f"{path}: the clock of {name} passes {driver} ({driver_cell}), "
                                  "which is neither buffer, inverter nor clock gate")
                source = driver_pins.get("CLK" if GATE.search(driver_cell) else "A")
                if not source or source[0] is None:
                    raise Failure(f"{path}: {driver} ({driver_cell}) on the clock of {name} has no input net")
                net = source[0]
            else:
                raise Failure(f"{path}: clock net {net} of {name} has no driver")
            hops += 1
            if net is None or hops > 1000:
                raise Failure(f"{path}: the clock of {name} does not reach a port")
        flops.append((name, gate, net))

    # Set the spare flops apart, each in use once its D is no longer tied
    used = {}
    for cell, name, pins, line in instances:
        if SPARE.match(name) and SEQUENTIAL.search(cell) and KIT_CELL.search(cell):
            data = [aliases.get(net, net) for net in pins.get("D", []) if net is not None]
            used[name] = not all(net in drivers and TIE.search(drivers[net][0]) for net in data)
    spares = [(name, gate, root, used[name]) for name, gate, root in flops if name in used]
    flops = [flop for flop in flops if flop[0] not in used]

    if not flops:
        raise Failure(f"{path}: no registers found")
    return module, flops, gate_cells, spares


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_power(path, flops):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        raise Failure(f"{path}: expected a header with instance, cell and total_w")
    column = lines[0].split("\t").index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[column])
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number}: cannot read '{line}'")
    missing = [name for name, gate, root in flops if name not in power]
    if missing:
        raise Failure(f"{path}: no power for {len(missing)} flops of the netlist, such as {missing[0]}")
    return {name: power[name] for name, gate, root in flops}


def report(path, recorded, power_path, min_flops):
    module, flops, gate_cells, spares = trace_level(path)
    print(f"gating: {module} from {recorded}")
    power = read_power(power_path, flops + [spare[:3] for spare in spares]) if power_path else None

    # Coverage
    gated = sum(1 for name, gate, root in flops if gate)
    share = 100.0 * gated / len(flops)
    print(f"  flops {len(flops)}, behind a gate {gated} ({share:.1f}%), gates {len(gate_cells)}")
    for root, count in sorted(Counter(root for name, gate, root in flops).items()):
        behind = sum(1 for name, gate, port in flops if port == root and gate)
        print(f"  clock port {root}: {count} flops, {behind} behind a gate")
    if power:
        for label, selected in (("behind a gate", True), ("without a gate", False)):
            values = [power[name] for name, gate, root in flops if bool(gate) == selected]
            if values:
                print(f"  flop power {label}: {1e3 * sum(values):.3f} mW, "
                      f"{1e6 * sum(values) / len(values):.2f} uW a flop")

    # Spare flops
    line = f"  spare flops {len(spares)}"
    if spares:
        line += (f", in use {sum(1 for spare in spares if spare[3])}, "
                 f"behind a gate {sum(1 for spare in spares if spare[1])}")
        if power:
            line += f", {1e6 * sum(power[spare[0]] for spare in spares):.1f} uW"
    print(line)

    # Flops of each gate
    per_gate = Counter(gate for name, gate, root in flops if gate)
    print(f"  {'gate':60s} {'cell':26s} flops")
    for gate in sorted(gate_cells, key=natural):
        label = gate[:-len(".u_icg")] if gate.endswith(".u_icg") else gate
        print(f"  {label:60s} {gate_cells[gate]:26s} {per_gate.get(gate, 0):5d}")

    # Register groups without a gate
    # The copies of a generate loop share their enable logic, so they count as one group.
    groups = defaultdict(lambda: {"flops": 0, "gated": 0, "copies": set(), "power": 0.0})
    for name, gate, root in flops:
        group = groups[register_group(name)]
        group["flops"] += 1
        group["gated"] += 1 if gate else 0
        group["copies"].add(tuple(COPY_INDEX.findall(name)))
        group["power"] += power[name] if power else 0.0
    large = sorted((item for item in groups.items() if item[1]["flops"] > min_flops),
                   key=lambda item: (-item[1]["flops"], natural(item[0])))
    ungated = [item for item in large if item[1]["gated"] == 0]
    print(f"  register groups: {len(groups)}, over {min_flops} flops without a gate: {len(ungated)}")
    for group, figures in large:
        if figures["gated"] == figures["flops"]:
            continue
        state = "ungated" if figures["gated"] == 0 else f"partly ({figures['gated']} gated)"
        line = f"    {state:8s} {group:48s} {figures['flops']:5d} flops, {len(figures['copies'])} copies"
        if power:
            line += f", {1e6 * figures['power']:.1f} uW"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Clock gating coverage of final netlists")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of one level")
    parser.add_argument("--power", action="append", default=[],
                        help="instance power table of the same level's sign-off run, one for each netlist")
    parser.add_argument("--min-flops", type=int, default=64, help="list ungated groups larger than this")
    record_paths.add_options(parser)
    args = parser.parse_args()

    try:
        if args.power and len(args.power) != len(args.netlist):
            raise Failure(f"{len(args.netlist)} netlists but {len(args.power)} power tables")
        recorder = record_paths.from_arguments(args)
        recorded = [recorder.path(path) for path in args.netlist]
        if recorder.note():
            print(f"gating: {record_paths.BUILD_LABEL} is {recorder.note()}")
        for index, path in enumerate(args.netlist):
            report(path, recorded[index], args.power[index] if args.power else None, args.min_flops)
    except (Failure, record_paths.PathError) as failure:
        print(f"gating: FAIL {failure}")
        return 1
    print("gating: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
