#!/usr/bin/env python3
"""Cell count and Vt mix of a gate netlist."""

import argparse
import collections
import glob
import os
import re
import sys

import size_table

# ASAP7 cell names end in the flavour of their threshold voltage
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_SRAM", "SRAM"),
            ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))

# Physical-only cells carry no logic and are left out of the count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specify", "timescale"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"module\s+(" + IDENTIFIER + r")\s*(\(.*\))?\s*$", re.S)
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s*(#\s*\(.*?\)\s*)?(" + IDENTIFIER +
                      r")\s*(\[[^\]]*\]\s*)?\(.*\)\s*$", re.S)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Split the text at semicolons and endmodule, and keep the line of each statement."""
    line = 1
    start_line = 1
    current = []
    for token in re.split(r"(;|\bendmodule\b|\n)", text):
        if token == "\n":
            line += 1
            current.append(" ")
        elif token == ";":
            yield start_line, "".join(current).strip()
            current = []
            start_line = line
        elif token == "endmodule":
            if "".join(current).strip():
                raise NetlistError(f"line {line}: statement without a semicolon before endmodule")
            yield line, "endmodule"
            current = []
            start_line = line
        elif token:
            if not "".join(current).strip():
                start_line = line
            current.append(token)
    if "".join(current).strip():
        raise NetlistError(f"line {start_line}: text after the last statement")


def read_modules(path):
    """Return {module: Counter of instantiated cell or module names}."""
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())
    modules = {}
    name = None
    for line, statement in statements(text):
        if not statement:
            continue
        if statement == "endmodule":
            if name is None:
                raise NetlistError(f"line {line}: endmodule outside a module")
            name = None
            continue
        if statement.startswith("`"):
            continue
        if name is None:
            match = MODULE.match(statement)
            if not match:
                raise NetlistError(f"line {line}: expected a module, read: {statement[:80]}")
            name = match.group(1)
            if name in modules:
                raise NetlistError(f"line {line}: module {name} defined twice")
            modules[name] = collections.Counter()
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"line {line}: statement not understood: {statement[:80]}")
        modules[name][match.group(1)] += 1
    if name is not None:
        raise NetlistError(f"module {name} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def flatten(modules, top):
    """Count leaf cells under the top module, through every level of hierarchy."""
    totals = collections.Counter()

    def visit(module, factor, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for cell, count in modules[module].items():
            if cell in modules:
                visit(cell, factor * count, path + [module])
            else:
                totals[cell] += factor * count

    visit(top, 1, [])
    return totals


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"top module {wanted} is not in the netlist")
        return wanted
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"give --top, the netlist has {len(tops)} top modules: {' '.join(tops)}")
    return tops[0]


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return None


def sort_cells(totals):
    """Standard cells by flavour, macros by name, and the number of physical-only cells."""
    by_flavour = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for cell, count in totals.items():
        if cell.startswith(PHYSICAL):
            physical += count
            continue
        name = flavour(cell)
        if name:
            by_flavour[name] += count
        else:
            macros[cell] += count
    return by_flavour, macros, physical


# Kinds of placed cell by instance name, in the layout's own terms
def kind_of(name, first_stage):
    if size_table.SPARE.match(name):
        return "spares"
    if size_table.CLOCK_TREE.match(name):
        return "clock buffers"
    if name.startswith("scan_lockup_"):
        return "lockup latches"
    match = size_table.REPAIR.match(name)
    if match:
        return {"hold": "hold buffers", "eco_hold": "hold buffers", "rebuffer": "setup buffers",
                "split": "setup buffers", "input": "port buffers", "output": "port buffers",
                "port_buffer": "port buffers"}.get(match.group(1), "slew and length buffers")
    if name not in first_stage:
        return "logic added by repair"
    return "synthesized SLVT" if flavour(first_stage[name]) == "SLVT" else "resized to SLVT"


STAGE_KINDS = ["synthesized SLVT", "resized to SLVT", "logic added by repair", "setup buffers", "slew and length buffers",
               "port buffers", "hold buffers", "clock buffers", "lockup latches", "spares"]


def read_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    raise NetlistError(f"{path}: no complete COMPONENTS section")


# Count SLVT cells by kind in every stage layout of a folder
# Synthesis cells are those of the first stage, and a resized one had another flavour there. A cell turns SLVT at a stage when it is new there
# or had another flavour at the stage before.
def stage_counts(folder):
    stages = sorted(glob.glob(os.path.join(folder, "*_*.def")),
                    key=lambda path: int(re.match(r"(\d+)_", os.path.basename(path)).group(1)))
    stages = [path for path in stages if re.fullmatch(r"\d+_[a-z_]+\.def", os.path.basename(path))]
    if not stages:
        raise NetlistError(f"{folder}: no stage layouts N_name.def")
    first = previous = None
    print(f"{'stage':18}{'placed':>8}{'SLVT':>7}{'share':>8}{'turned':>8}{'left':>6}  SLVT by kind")
    for path in stages:
        components = {name: master for name, master in read_components(path).items()
                      if flavour(master) and not master.startswith(PHYSICAL)}
        if first is None:
            first = components
        by_kind = collections.Counter(kind_of(name, first) for name, master in components.items()
                                      if flavour(master) == "SLVT")
        turned = left = 0
        if previous is not None:
            turned = sum(1 for name, master in components.items() if flavour(master) == "SLVT"
                         and flavour(previous.get(name, "")) != "SLVT")
            left = sum(1 for name, master in previous.items() if flavour(master) == "SLVT"
                       and flavour(components.get(name, "")) != "SLVT")
        slvt = sum(by_kind.values())
        kinds = ", ".join(f"{kind} {by_kind[kind]}" for kind in STAGE_KINDS if by_kind[kind])
        stage = os.path.basename(path)[:-4]
        print(f"{stage:18}{len(components):>8}{slvt:>7}{100.0 * slvt / len(components):>7.1f}%{turned:>8}{left:>6}  {kinds}")
        previous = components
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--stages", metavar="FOLDER",
                        help="count SLVT cells by kind in each stage layout N_name.def of a layout folder")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--cells", action="store_true", help="also list every cell type")
    parser.add_argument("--max-slvt", type=float, metavar="PCT",
                        help="fail if SLVT cells exceed this share of the standard cells")
    args = parser.parse_args()
    if args.stages:
        try:
            return stage_counts(args.stages)
        except (OSError, NetlistError) as error:
            print(f"vt_mix: {error}", file=sys.stderr)
            return 2
    if not args.netlist:
        parser.error("give a netlist or --stages")

    try:
        modules = read_modules(args.netlist)
        top = find_top(modules, args.top)
        totals = flatten(modules, top)
    except (OSError, NetlistError) as error:
        print(f"vt_mix: {args.netlist}: {error}", file=sys.stderr)
        return 2

    by_flavour, macros, physical = sort_cells(totals)
    standard = sum(by_flavour.values())
    print(f"netlist {args.netlist}, top {top}")
    print(f"{'Vt':8}{'cells':>10}{'share':>9}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        share = 100.0 * by_flavour[name] / standard if standard else 0.0
        print(f"{name:8}{by_flavour[name]:>10}{share:>8.1f}%")
    print(f"{'total':8}{standard:>10}")
    for cell, count in sorted(macros.items()):
        print(f"macro {cell}: {count}")
    if physical:
        print(f"physical-only cells left out: {physical}")
    if args.cells:
        for cell, count in sorted(totals.items(), key=lambda item: (-item[1], item[0])):
            print(f"{count:>10}  {cell}")

    if standard == 0:
        print("vt_mix: no standard cell found", file=sys.stderr)
        return 2
    share = 100.0 * by_flavour["SLVT"] / standard
    print(f"SLVT share {share:.1f}% of {standard} standard cells")
    if args.max_slvt is not None:
        if share > args.max_slvt:
            print(f"FAIL: SLVT share {share:.1f}% is over {args.max_slvt:g}%")
            return 1
        print(f"PASS: SLVT share {share:.1f}% is within {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
