#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import sdc_compare

STREAM_INPUTS = ("in_valid", "in_data", "out_ready")
STREAM_OUTPUTS = ("in_ready", "out_valid", "out_data")
CLASSES = ("setup", "hold", "clock_to_output_late", "clock_to_output_early")

# An arc may differ from flat timing by at most this much (ps). The view's own rounding and the
# interpolation of its load tables stay under 1 ps, while 5 ps is an eighth of the 42 ps port skew
# that the specification allows, so a real fault shows well above it and costs little below it.
LIMIT_PS = 5.0

EDGE_UM = 0.001
MODES = ("func", "shift", "mbist")

# Mode files of both grades, and the clk period of each (ps)
# The fast grade's files differ from the standard grade's in the clk period and the bounds of one
# period alone, and in shift not at all.
STANDARD = "bkr_top"
FAST = "bkr_top_1250"
PERIODS = {"func": (841.75, 800.0), "shift": None, "mbist": (841.75, 800.0)}
CONSTRAINT_FILES = tuple(f"{grade}.{mode}.sdc" for grade in (STANDARD, FAST) for mode in MODES)


class CheckError(Exception):
    pass


def read_ports(netlist, module):
    # Expand the port declarations of one module into bits
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{netlist} has no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, low_high, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in (each.strip() for each in names.split(",")):
            if low_high:
                first, last = (int(value) for value in re.findall(r"\d+", low_high))
                for index in range(min(first, last), max(first, last) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{netlist}: module {module} declares no ports")
    return ports


def read_lef(path, macro):
    # Collect the size, pins and pin shapes of one macro
    size = None
    pins = {}
    pin = None
    port = None
    layer = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            pin = None
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            port = {"class": None}
        elif keyword == "CLASS" and port is not None:
            port["class"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable RECT")
            pin["shapes"].append((layer, rect, port["class"] if port else None))
        elif keyword == "END" and len(words) > 1 and words[1] in pins:
            pin = None
    if size is None:
        raise CheckError(f"{path} has no macro {macro} with a SIZE")
    return size, pins


def read_bumps(path):
    pads = {}
    lines = [line for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split(",") != ["name", "rail", "x_um", "y_um", "pad_um"]:
        raise CheckError(f"{path}: header must be name,rail,x_um,y_um,pad_um")
    for line in lines[1:]:
        name, rail, x, y, pad = line.split(",")
        half = float(pad) / 2
        square = tuple(round(value, 3) for value in
                       (float(x) - half, float(y) - half, float(x) + half, float(y) + half))
        pads.setdefault(rail, set()).add(square)
    return pads


def check_pins(label, lef, macro, netlist, bumps=None):
    # Hold the LEF's pins to the netlist's ports
    errors = []
    (width, height), pins = read_lef(lef, macro)
    ports = read_ports(netlist, macro)
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    for name in sorted(set(ports) - set(signals)):
        errors.append(f"{label}: port {name} has no pin in the LEF")
    for name in sorted(set(signals) - set(ports)):
        errors.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signals)):
        if signals[name]["direction"] != ports[name].upper():
            errors.append(f"{label}: pin {name} is {signals[name]['direction']}, "
                          f"the port is {ports[name]}")
        if not signals[name]["shapes"]:
            errors.append(f"{label}: pin {name} has no shape")
        for layer, (x0, y0, x1, y1), _ in signals[name]["shapes"]:
            inside = x0 >= -EDGE_UM and y0 >= -EDGE_UM and x1 <= width + EDGE_UM and y1 <= height + EDGE_UM
            edge = x0 <= EDGE_UM or y0 <= EDGE_UM or x1 >= width - EDGE_UM or y1 >= height - EDGE_UM
            if not inside or not edge:
                errors.append(f"{label}: pin {name} on {layer} at ({x0}, {y0}) is not on the die edge")
    print(f"  {label}: {len(signals)} signal pins against {len(ports)} ports, "
          f"supplies {', '.join(sorted(supplies)) or 'none'}")

    # Hold the supply pins to the bump table
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if rail not in supplies or supplies[rail]["use"] != use:
            errors.append(f"{label}: no {use} pin {rail}")
            continue
        if bumps is None:
            continue
        shapes = supplies[rail]["shapes"]
        layers = sorted({layer for layer, _, _ in shapes})
        if layers != ["M9"]:
            errors.append(f"{label}: {rail} has shapes on {', '.join(layers)}, not on M9 alone")
        if any(kind != "BUMP" for _, _, kind in shapes):
            errors.append(f"{label}: {rail} has ports that are not of class BUMP")
        drawn = {tuple(round(value, 3) for value in rect) for _, rect, _ in shapes}
        wanted = bumps.get(rail, set())
        for square in sorted(wanted - drawn):
            errors.append(f"{label}: {rail} bump pad {square} has no pin shape")
        for square in sorted(drawn - wanted):
            errors.append(f"{label}: {rail} pin shape {square} is no bump pad")
        print(f"  {label}: {rail} {len(drawn)} pad shapes on M9 against {len(wanted)} bumps")
    return errors


def write_wrapper(path, ports, top):
    # Give the view the top's ports, so the same constraints apply
    buses = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module {top} ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in buses)
    lines += [f"  bkr_top u_top ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run_timer(command, script, environment, log, check=True):
    print(f"  running {script}, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + [str(script)], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 and check:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{script} ended with status {status}: {' | '.join(tail)}")
    return status


def read_arcs(path):
    arcs = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("session "):
        raise CheckError(f"{path} has no session line")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or words[0] != "arc" or words[1] not in CLASSES:
            raise CheckError(f"{path}: unparsed line: {line}")
        arcs[(words[1], words[2], words[3])] = None if words[4] == "none" else float(words[4])
    return arcs


def expected_arcs(ports):
    # List the arcs that every stream port must have
    arcs = set()
    for bit, direction in ports.items():
        name = bit.split("[")[0]
        if name in STREAM_INPUTS and direction == "input":
            kinds = ("setup", "hold")
        elif name in STREAM_OUTPUTS and direction == "output":
            kinds = ("clock_to_output_late", "clock_to_output_early")
        else:
            continue
        arcs.update((kind, bit, edge) for kind in kinds for edge in ("rise", "fall"))
    return arcs


def compare_arcs(corner, flat, model, expected):
    # Report the worst difference of each class and every arc over the limit
    errors = [f"{corner}: {kind} arc {port} {edge} was not timed"
              for kind, port, edge in sorted(expected - set(flat))]
    worst = {}
    for key in sorted(set(flat) | set(model)):
        kind, port, edge = key
        if key not in flat or key not in model:
            errors.append(f"{corner}: {kind} arc {port} {edge} is in one session only")
            continue
        if flat[key] is None or model[key] is None:
            errors.append(f"{corner}: {kind} arc {port} {edge} has no path "
                          f"({'flat' if flat[key] is None else 'view'})")
            continue
        difference = model[key] - flat[key]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge, flat[key], model[key])
        if abs(difference) > LIMIT_PS:
            errors.append(f"{corner}: {kind} {port} {edge}: view {model[key]:.3f} ps, flat "
                          f"{flat[key]:.3f} ps, {difference:+.3f} ps over {LIMIT_PS:g}")
    rows = []
    for kind in CLASSES:
        if kind in worst:
            difference, port, edge, flat_value, model_value = worst[kind]
            count = sum(1 for key in flat if key[0] == kind)
            rows.append(f"{corner:6} {kind:22} {count:5} {difference:+9.3f}  {port} {edge} "
                        f"(flat {flat_value:.3f}, view {model_value:.3f})")
    return errors, rows


def check_timing(args, corner, liberty, work, ports, flat_cache=True, flat_work=None):
    # Time the stream ports flat and through the view, with the same constraints
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": args.platform, "ARCS_CORNER": corner,
        "FLAT_LAYER_OUT": args.layer_out, "FLAT_TOP_OUT": args.top_out,
    })
    flat_work = flat_work or work
    flat_result = flat_work / f"flat_{corner}" / "arcs.txt"
    if not (flat_cache and flat_result.is_file()):
        environment.update({"ARCS_SIDE": "flat", "ARCS_RESULT": str(flat_result),
                            "FLAT_DIR": str(flat_result.parent)})
        flat_result.parent.mkdir(parents=True, exist_ok=True)
        run_timer(args.timer, args.arcs_script, environment, flat_work / f"flat_{corner}.log")
    wrapper = work / "wrapper.v"
    write_wrapper(wrapper, ports, "bkr_top_view")
    model_result = work / f"view_{corner}_{Path(liberty).stem}" / "arcs.txt"
    environment.update({"ARCS_SIDE": "model", "ARCS_RESULT": str(model_result),
                        "ARCS_LIBERTY": str(liberty), "ARCS_WRAPPER": str(wrapper),
                        "ARCS_WRAPPER_TOP": "bkr_top_view"})
    run_timer(args.timer, args.arcs_script, environment, work / f"view_{corner}_{Path(liberty).stem}.log")
    return compare_arcs(corner, read_arcs(flat_result), read_arcs(model_result), expected_arcs(ports))


def check_constraints(args, work, root=None, read=True):
    # Read each mode's written constraints on both netlists, without the sign-off helper
    errors = []
    root = root or Path(args.dir) / args.top_folder
    present = []
    for name in CONSTRAINT_FILES:
        sdc = root / name
        if not sdc.is_file() or sdc.stat().st_size == 0:
            errors.append(f"constraints: {sdc} is missing")
            continue
        present.append(name)
        if re.search(r"^\s*source\b|/opt/signoff|at_mean_arrival", sdc.read_text(), re.M):
            errors.append(f"constraints: {sdc.name} still sources a file or calls the sign-off helper")
        if not read:
            continue
        label = sdc.name[:-len(".sdc")]
        environment = dict(os.environ, PLATFORM_DIR=args.platform, FLAT_LAYER_OUT=args.layer_out,
                           FLAT_TOP_OUT=args.top_out, FLAT_DIR=str(work / f"sdc_{label}"),
                           CONSTRAINTS_FILE=str(sdc))
        log = work / f"sdc_{label}.log"
        status = run_timer(args.timer, args.constraints_script, environment, log, check=False)
        text = log.read_text()
        # The kit's own Liberty warns of timing groups on output pins, which concern no constraint.
        messages = [line for line in text.splitlines()
                    if re.match(r"(Error|Warning)", line) and "timing group from output port" not in line]
        if status != 0 or messages or "with 2 clocks" not in text:
            errors.append(f"constraints: {sdc.name} does not read cleanly (status {status}): "
                          f"{' | '.join(messages[:3]) or text.splitlines()[-1:]}")
        else:
            print(f"  constraints: {sdc.name} read on both netlists, two clocks, no warning")

    # Hold each fast mode to its standard mode
    for mode in MODES:
        standard, fast = f"{STANDARD}.{mode}.sdc", f"{FAST}.{mode}.sdc"
        if standard not in present or fast not in present:
            continue
        try:
            _, _, allowed, failed = sdc_compare.compare(root / standard, root / fast, PERIODS[mode])
        except (sdc_compare.ViewError, OSError) as error:
            failed = [str(error)]
            allowed = []
        errors += [f"constraints: {fast} against {standard}: {fault}" for fault in failed]
        if not failed:
            print(f"  constraints: {fast} differs from {standard} in {len(allowed)} allowed constraints")
    return errors


def spoil_liberty(source, target, pin, kind):
    # Raise one constraint table of one pin by 20 ps
    text = Path(source).read_text()
    start = text.find(f'pin("{pin}")')
    group = text.find(f"timing_type : {kind};", start)
    table = text.find("rise_constraint(", group)
    values = text.find("values(", table)
    closing = text.find(");", values)
    if min(start, group, table, values, closing) < 0:
        raise CheckError(f"{source}: no {kind} table of {pin} to spoil")
    raised = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 20:g}",
                    text[values + len("values("):closing])
    Path(target).write_text(text[:values + len("values(")] + raised + text[closing:])


def drop_pin(source, target, pin):
    lines = Path(source).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.split() == ["PIN", pin])
    end = next(index for index, line in enumerate(lines) if line.split() == ["END", pin])
    Path(target).write_text("".join(lines[:start] + lines[end + 1:]))


def read_views(root, folder):
    # Read the ports and bumps that the checks of the views need
    for path in [root / folder / "bkr_top.v", root / folder / "bkr_top.lef",
                 root / folder / "bkr_top.bumps.csv", root / "bkr_layer" / "bkr_layer.v",
                 root / "bkr_layer" / "bkr_layer.lef"]:
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"missing {path}")
    return read_ports(root / folder / "bkr_top.v", "bkr_top"), read_bumps(root / folder / "bkr_top.bumps.csv")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of bkr_top and bkr_layer.")
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    parser.add_argument("--work", default="build/handoff_check", help="working folder")
    parser.add_argument("--timer", required=True, help="timer command line, given the script last")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--layer-out", required=True, help="sign-off output of the partition")
    parser.add_argument("--top-out", required=True, help="sign-off output of the top")
    parser.add_argument("--top-folder", default="bkr_top",
                        help="folder of the top's views in the hand-off folder, such as the narrow top's")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--arcs-script", default="scripts/port_arcs.tcl")
    parser.add_argument("--constraints-script", default="scripts/read_constraints.tcl")
    parser.add_argument("--report", help="file to write the result table to")
    parser.add_argument("--selftest", action="store_true",
                        help="check a missing mode file, a spoilt Liberty and a LEF without a pin, which must fail")
    args = parser.parse_args()

    root = Path(args.dir)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    liberty_of = {"SS": "slow", "TT": "typical", "FF": "fast"}
    folder = args.top_folder
    top_netlist = root / folder / "bkr_top.v"
    try:
        if args.selftest:
            return selftest(args, root, work, liberty_of)
        ports, bumps = read_views(root, folder)
        errors = []
        rows = []
        print("handoff check: pins of the LEF views against the netlists")
        errors += check_pins(folder, root / folder / "bkr_top.lef", "bkr_top", top_netlist, bumps)
        errors += check_pins("bkr_layer", root / "bkr_layer" / "bkr_layer.lef", "bkr_layer",
                             root / "bkr_layer" / "bkr_layer.v")

        print("handoff check: stream port arcs of the top's Liberty against flat timing")
        for corner in args.corners:
            liberty = root / folder / f"bkr_top_{liberty_of[corner]}.lib"
            found, table = check_timing(args, corner, liberty, work, ports, flat_cache=False)
            errors += found
            rows += table

        print("handoff check: standalone constraints of each mode")
        errors += check_constraints(args, work)
    except (CheckError, OSError, StopIteration, ValueError) as error:
        print(f"handoff check: FAIL: {error}", file=sys.stderr)
        return 1

    header = f"{'corner':6} {'arc class':22} {'arcs':>5} {'worst':>9}  (view less flat, ps)"
    table = "\n".join([header] + rows)
    print(table)
    if args.report:
        verdict = "FAIL" if errors else "PASS"
        subject = "bkr_top's Liberty" if folder == "bkr_top" else f"the Liberty of bkr_top in {folder}"
        Path(args.report).write_text(
            "# Written by scripts/handoff_check.py (make handoff)\n"
            f"Stream port arcs of {subject} against flat timing of both netlists\n"
            f"Limit {LIMIT_PS:g} ps on every arc. {verdict}\n\n{table}\n"
            + "".join(f"\n{error}" for error in errors) + "\n")
    for error in errors:
        print(f"handoff check: FAIL: {error}", file=sys.stderr)
    if errors:
        print(f"handoff check: FAIL, {len(errors)} faults")
        return 1
    print("handoff check: PASS, pins, bumps, stream arcs within "
          f"{LIMIT_PS:g} ps at {' and '.join(args.corners)}, and constraints")
    return 0


def selftest(args, root, work, liberty_of):
    # Leave out one mode file, spoil one arc and drop one pin, and expect each to be found
    failures = 0
    copies = work / "selftest" / "constraints"
    shutil.rmtree(copies, ignore_errors=True)
    copies.mkdir(parents=True)
    dropped = f"{FAST}.mbist.sdc"
    folder = args.top_folder
    for name in CONSTRAINT_FILES:
        if name != dropped and (root / folder / name).is_file():
            shutil.copy(root / folder / name, copies / name)
    print(f"handoff selftest: {dropped} left out of {copies}, must be rejected")
    errors = check_constraints(args, work / "selftest", root=copies, read=False)
    for error in errors:
        print(f"  found: {error}")
    if errors != [f"constraints: {copies / dropped} is missing"]:
        print("handoff selftest: FAIL, the missing mode file was not found alone")
        failures += 1

    ports, bumps = read_views(root, folder)
    corner = args.corners[0]
    bad_liberty = work / "selftest" / f"bkr_top_{liberty_of[corner]}.lib"
    bad_liberty.parent.mkdir(parents=True, exist_ok=True)
    spoil_liberty(root / folder / bad_liberty.name, bad_liberty, "in_data[0]", "setup_rising")
    print(f"handoff selftest: setup of in_data[0] raised by 20 ps in {bad_liberty}, must be rejected")
    errors, _ = check_timing(args, corner, bad_liberty, work / "selftest", ports, flat_work=work)
    for error in errors:
        print(f"  found: {error}")
    if not any("setup in_data[0] rise" in error for error in errors):
        print("handoff selftest: FAIL, the spoilt arc was not found")
        failures += 1

    bad_lef = work / "selftest" / "bkr_top.lef"
    drop_pin(root / folder / "bkr_top.lef", bad_lef, "in_data[5]")
    print(f"handoff selftest: pin in_data[5] dropped from {bad_lef}, must be rejected")
    errors = check_pins(folder, bad_lef, "bkr_top", root / folder / "bkr_top.v", bumps)
    for error in errors:
        print(f"  found: {error}")
    if errors != [f"{folder}: port in_data[5] has no pin in the LEF"]:
        print("handoff selftest: FAIL, the missing pin was not found alone")
        failures += 1

    if failures:
        return 1
    print("handoff selftest: PASS, every bad view rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
