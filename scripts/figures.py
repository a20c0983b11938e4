#!/usr/bin/env python3
"""Figures of the targets table from the final layouts, at both speed grades."""

import argparse
import hashlib
import json
import math
import pathlib
import re
import subprocess
import sys
import tomllib

import ir_sum
import record_paths
import vt_mix

LEVELS = {"partition": "bkr_layer", "top": "bkr_top"}

# Both grades are signed off on the same layout of each level
GRADES = ["standard", "fast"]
GRADE_OPTION = {"standard": "", "fast": "_1250"}

# Rows of the README's targets table, in its order
TARGETS = ["Core clock, partition", "Core clock, top", "Throughput", "Latency, ring read to east port", "Cells",
           "SRAM macros", "SLVT share", "Utilization", "Outline", "Channels", "Routing layers", "Static IR drop, partition",
           "Static IR drop, top", "Static IR drop, both levels", "DRC", "Coverage", "Mutants"]

# The drop sum scales both levels as make ir-sum does, with the workload as the peak
DROP_MARGIN = 1.25
IR_SUM = {"standard": "make ir-sum", "fast": "make ir-sum-1250"}


class Missing(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"cannot read {path}: {error}")


def read_config(path):
    """Name and functional clk period of a sign-off configuration, through its included files."""
    config = read_toml(path)
    name = config.get("name") or pathlib.Path(path).stem
    periods = set()
    pending = [path]
    while pending:
        current = pending.pop()
        data = read_toml(current)
        for clock in data.get("timing", {}).get("clock", []):
            if clock.get("name") == "clk" and "func" in clock.get("modes", []):
                if not isinstance(clock.get("period_ns"), (int, float)):
                    raise Missing(f"the functional clk of {current} has no period_ns")
                periods.add(float(clock["period_ns"]))
        included = data.get("include", [])
        pending += [included] if isinstance(included, str) else included
    if len(periods) != 1:
        raise Missing(f"{path} and its included files give {len(periods)} functional clk periods, not one")
    return {"path": str(path), "name": name, "period_ns": periods.pop()}


def read_run(path, level, def_path, config):
    """A whole sign-off run of this configuration, which must have been made from this very DEF."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")
    report["path"] = str(path)
    if report.get("top") != level:
        raise Missing(f"{path} is a run of {report.get('top')}, not {level}")
    if report.get("name") != config["name"]:
        raise Missing(f"{path} is a run of the configuration {report.get('name')}, not {config['name']} "
                      f"of {config['path']}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        raise Missing(f"{path} has the verdict {report.get('verdict')!r}, not that of a whole run")
    try:
        digest = hashlib.sha256(pathlib.Path(def_path).read_bytes()).hexdigest()
    except OSError as error:
        raise Missing(f"cannot read {def_path}: {error}")
    signed = [name for name in report.get("inputs", {}) if name.endswith(f"/{level}/final.def")]
    if not signed or report["inputs"][signed[0]] != digest:
        raise Missing(f"{def_path} is not the final DEF that {path} signed off")
    report["def_digest"] = digest

    # Check the grade by the period that the run timed
    period, _ = signoff_figure(report, "period_clk_ns")
    if abs(period - config["period_ns"]) > 1e-6:
        raise Missing(f"{path} times clk at {1000 * period:g} ps, and {config['path']} at "
                      f"{1000 * config['period_ns']:g} ps")
    report["period_ns"] = period
    return report


def signoff_figure(report, name):
    """A figure of the report and the check that measured it."""
    for check, entry in report.get("checks", {}).items():
        if name in entry.get("figures", {}):
            value = entry["figures"][name].get("value")
            if isinstance(value, (int, float)) and not isinstance(value, bool):
                return value, check
            raise Missing(f"figure {name} of {report['path']} is {value!r}")
    raise Missing(f"no figure {name} in {report['path']}")


def run_source(runs, check, key):
    names = list(dict.fromkeys(run["name"] for run in runs))
    return f"report.json of {' and '.join(names)}, check {check}, {key}"


def counted_partition_power(top, partition):
    """Check that the top's run counts each partition with the power of this grade's partition run."""
    pattern = re.compile(rf"each {LEVELS['partition']} counts with the ([\d.]+) mW of its own run")
    counted = [match.group(1) for match in map(pattern.search, top["checks"].get("power", {}).get("notes", []))
               if match]
    if len(counted) != 1:
        raise Missing(f"{top['path']} gives no power of its partitions' own run")
    power, _ = signoff_figure(partition, "power_mw")
    if power <= 0:
        raise Missing(f"{partition['path']} gives a power of {power} mW")
    # The note gives four significant digits, so allow half a unit of the fourth.
    if abs(float(counted[0]) - power) > 0.5 * 10 ** (math.floor(math.log10(power)) - 3) + 1e-9:
        raise Missing(f"{top['path']} counts each partition with {counted[0]} mW, and {partition['path']} "
                      f"gives {power:.4f} mW, so the top did not read this grade's partition run")


def floorplan_figures(log_path, def_path):
    """Utilization and channels from the floorplan check's log of the final DEF."""
    text = read_text(log_path)
    checked = re.search(r"^checking \S+ in (\S+)$", text, re.M)
    if not checked or pathlib.Path(checked.group(1)).resolve() != pathlib.Path(def_path).resolve():
        raise Missing(f"{log_path} is not a floorplan check of {def_path}")
    verdict = re.search(r"^check_floorplan: (PASS|FAIL)", text, re.M)
    if not verdict:
        raise Missing(f"{log_path} has no verdict, so the check did not finish")
    found = {"verdict": verdict.group(1)}
    patterns = {"project": r"^utilization: project ([0-9.]+)%", "signoff": r"^utilization: .*signoff ([0-9.]+)%",
                "horizontal": r"horizontal channel ([0-9.]+) um$", "vertical": r"vertical channel ([0-9.]+) um$"}
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if match:
            found[name] = float(match.group(1))
    if "project" not in found or "signoff" not in found:
        raise Missing(f"{log_path} gives no utilization")
    return found


def vt_figures(netlist, runs):
    """Standard cells by flavour and blocks by name of a final netlist."""
    try:
        modules = vt_mix.read_modules(netlist)
        by_flavour, blocks, _ = vt_mix.sort_cells(vt_mix.flatten(modules, vt_mix.find_top(modules, None)))
    except (OSError, vt_mix.NetlistError) as error:
        raise Missing(f"{netlist}: {error}")
    standard = sum(by_flavour.values())
    if standard == 0:
        raise Missing(f"{netlist} holds no standard cell")
    for run in runs:
        placed, _ = signoff_figure(run, "placed_cells")
        if standard != placed:
            raise Missing(f"{netlist} holds {standard} standard cells, {run['path']} placed {placed}")
    return by_flavour, blocks


def rtl_latency(rtl):
    """Cycles from the ring read to the east port, as the RTL assertions hold them."""
    layer = read_text(f"{rtl}/bkr_layer.sv")
    top = read_text(f"{rtl}/bkr_top.sv")
    to_pin = re.search(r"sum_latency:\s*assert property\b.*?\$past\(read_seen,\s*(\d+)\)", layer, re.S)
    to_port = re.search(r"port_latency:\s*assert property\b.*?\$past\(layer_sum_valid\[k\],\s*(\w+)\)", top, re.S)
    if not to_pin or not to_port:
        raise Missing(f"no sum_latency assertion in {rtl}/bkr_layer.sv or no port_latency one in {rtl}/bkr_top.sv")
    port = to_port.group(1)
    if not port.isdigit():
        value = re.search(rf"localparam\s+int\s+{port}\s*=\s*(\d+)\s*;", top)
        if not value:
            raise Missing(f"no value of {port} in {rtl}/bkr_top.sv")
        port = value.group(1)
    return int(to_pin.group(1)), int(port)


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout
        dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Missing(f"no commit: {error}")
    return commit.strip() + (", dirty tree" if dirty.strip() else "")


def ps(value):
    return f"{1000 * value:+.1f} ps"


def add(rows, target, level, label, shown, sources, graded):
    """One row for both grades, or one for each where the figure depends on the grade or differs."""
    if not graded and shown["standard"] == shown["fast"]:
        rows.append((target, level, "both", label, shown["standard"], sources["both"]))
        return
    if not graded:
        print(f"figures: {level} {label} differs between the grades: {shown['standard']} and {shown['fast']}")
    for grade in GRADES:
        rows.append((target, level, grade, label, shown[grade], sources[grade]))


def collect(args, recorded):
    """Rows of target, level, grade, figure, value and source."""
    rows = []
    runs = {}
    layouts = {}
    for name, level in LEVELS.items():
        def_path = f"{args.pnr}/{level}/final.def"
        grades = {}
        for grade in GRADES:
            config = read_config(getattr(args, f"{name}_config{GRADE_OPTION[grade]}"))
            report = read_run(getattr(args, f"{name}_report{GRADE_OPTION[grade]}"), level, def_path, config)
            grades[grade] = report
            print(f"figures: {name}, {grade} grade: {report['path']}, {report['name']} at "
                  f"{1000 * report['period_ns']:g} ps, SIGNOFF {report['verdict']}, {def_path}")
        runs[name] = grades
        both = list(grades.values())

        def signoff(target, label, key, show, graded=False):
            values = {}
            shown = {}
            sources = {}
            for grade, report in grades.items():
                values[grade], check = signoff_figure(report, key)
                shown[grade] = show(values[grade])
                sources[grade] = run_source([report], check, key)
            sources["both"] = run_source(both, check, key)
            add(rows, target, name, label, shown, sources, graded)
            return values

        def fixed(target, label, value, source):
            rows.append((target, name, "both", label, value, source))

        # Read the timing and clock figures
        clock = f"Core clock, {name}"
        signoff(clock, "worst setup slack", "setup_slack_ns", ps, graded=True)
        signoff(clock, "worst hold slack", "hold_slack_ns", ps, graded=True)
        signoff(clock, "clock latency", "clock_latency_ns", lambda v: f"{1000 * v:.1f} ps")
        signoff(clock, "clock skew", "clock_skew_ns", lambda v: f"{1000 * v:.1f} ps")
        signoff(clock, "port skew", "port_skew_ns", lambda v: f"{1000 * v:.1f} ps")

        # Count cells and Vt flavours
        by_flavour, blocks = vt_figures(f"{args.pnr}/{level}/final.v", both)
        signoff("Cells", "placed cells", "placed_cells", lambda v: f"{v:,}")
        share = 100 * by_flavour["SLVT"] / sum(by_flavour.values())
        fixed("SLVT share", "SLVT share of standard cells",
              f"{share:.1f}% ({by_flavour['SLVT']:,} of {sum(by_flavour.values()):,})",
              f"scripts/vt_mix.py on {level}/final.v")

        # Take utilization and channels from the floorplan check
        # The check rounds to 0.1%, and its sign-off measure must match each run's.
        floorplan = floorplan_figures(getattr(args, f"{name}_check"), def_path)
        layouts[name] = {"vt": by_flavour, "blocks": blocks, "floorplan": floorplan["verdict"],
                         "def_digest": grades["standard"]["def_digest"]}
        check = f"scripts/check_floorplan.tcl on {level}/final.def"
        area = "own cells and macros over the strips" if name == "top" else "cells and macros over the core"
        fixed("Utilization", f"project measure, {area}", f"{floorplan['project']:.1f}%", check)
        utilization = signoff("Utilization", "sign-off measure, all that is placed over the core", "utilisation_pct",
                              lambda v: f"{v:.1f}%")
        for grade, value in utilization.items():
            if abs(value - floorplan["signoff"]) > 0.051:
                raise Missing(f"the floorplan check gives {floorplan['signoff']}% over the core, "
                              f"the {grade} grade's run {value:.2f}%")
        if name == "top":
            for channel in ("horizontal", "vertical"):
                if channel not in floorplan:
                    raise Missing(f"{args.top_check} gives no {channel} channel")
                fixed("Channels", f"{channel} channel between partitions", f"{floorplan[channel]:.2f} um", check)
            shown = {}
            sources = {}
            for grade, report in grades.items():
                width, measured_by = signoff_figure(report, "die_width_um")
                height, _ = signoff_figure(report, "die_height_um")
                shown[grade] = f"{width:.1f} x {height:.1f} um ({width / height:.2f})"
                sources[grade] = run_source([report], measured_by, "die_width_um and die_height_um")
            sources["both"] = run_source(both, measured_by, "die_width_um and die_height_um")
            add(rows, "Outline", name, "die width x height", shown, sources, False)

        # List the signal layers that carry wire
        shown = {}
        sources = {}
        for grade, report in grades.items():
            lengths = {int(key[13:-3]): key for key in report["figures"] if re.fullmatch(r"wire_length_M\d+_um", key)}
            if not lengths:
                raise Missing(f"no wire length by layer in {report['path']}")
            used = [f"M{metal}" for metal, key in sorted(lengths.items()) if signoff_figure(report, key)[0] > 0]
            shown[grade] = f"{used[0]}-{used[-1]}" if used else "none"
            measured_by = signoff_figure(report, lengths[min(lengths)])[1]
            sources[grade] = run_source([report], measured_by, "wire_length_M*_um")
        sources["both"] = run_source(both, measured_by, "wire_length_M*_um")
        add(rows, "Routing layers", name, "signal layers with wire", shown, sources, False)

        # Read power, drop and DRC
        drop = f"Static IR drop, {name}"
        signoff(drop, "power at the workload", "power_mw", lambda v: f"{v:.1f} mW", graded=True)
        drops = {}
        for grade, report in grades.items():
            try:
                drops[grade] = ir_sum.drops(report)
            except ir_sum.Missing as error:
                raise Missing(f"{report['path']}: {error}")
        if sorted(drops["standard"]) != sorted(drops["fast"]):
            raise Missing(f"the {name}'s grades have drops on different rails: {sorted(drops['standard'])}, "
                          f"{sorted(drops['fast'])}")
        for rail in sorted(drops["standard"]):
            add(rows, drop, name, f"drop on {rail}", {grade: f"{drops[grade][rail]:.2f}%" for grade in GRADES},
                {grade: f"report.json of {grades[grade]['name']}, check ir, drop/{rail}" for grade in GRADES},
                True)
        layouts[name]["drops"] = drops
        signoff("DRC", "DRC markers", "drc_violations", lambda v: f"{v:,}")

        # Add the testbench figures of the same runs
        if name == "top":
            signoff("Throughput", "cycles a pixel", "bench_cycles_per_pixel", lambda v: f"{v:.4f}")
            signoff("Coverage", "lines", "lines_percent", lambda v: f"{v:.1f}%")
            signoff("Coverage", "branches", "branches_percent", lambda v: f"{v:.1f}%")
        signoff("Mutants", "mutants caught", "mutants_percent", lambda v: f"{v:.1f}%")
        signoff("Mutants", "control mutants caught", "control_mutants_percent", lambda v: f"{v:.1f}%")

    # Check that each grade's top counts its partitions with the same grade's partition run
    for grade in GRADES:
        counted_partition_power(runs["top"][grade], runs["partition"][grade])

    # Add up both levels
    partitions = layouts["top"]["blocks"].get(LEVELS["partition"], 0)
    if partitions == 0:
        raise Missing(f"{args.pnr}/bkr_top/final.v instantiates no {LEVELS['partition']}")
    cells = {name: sum(layout["vt"].values()) for name, layout in layouts.items()}
    total = partitions * cells["partition"] + cells["top"]
    rows.append(("Cells", "chip", "both", "placed cells, every partition counted",
                 f"{partitions} x {cells['partition']:,} + {cells['top']:,} = {total:,}",
                 "both levels' placed_cells figures"))
    memories = [layout["blocks"].get("fakeram_256x64", 0) for layout in layouts.values()]
    rows.append(("SRAM macros", "chip", "both", "fakeram_256x64 macros, every partition counted",
                 f"{partitions} x {memories[0]} + {memories[1]} = {partitions * memories[0] + memories[1]}",
                 "both final netlists through scripts/vt_mix.py"))
    slvt = partitions * layouts["partition"]["vt"]["SLVT"] + layouts["top"]["vt"]["SLVT"]
    rows.append(("SLVT share", "chip", "both", "SLVT share of standard cells",
                 f"{100 * slvt / total:.1f}% ({slvt:,} of {total:,})",
                 "both final netlists through scripts/vt_mix.py"))
    rails = sorted(layouts["partition"]["drops"]["standard"])
    if rails != sorted(layouts["top"]["drops"]["standard"]):
        raise Missing(f"the levels' drops are on different rails: {rails}, "
                      f"{sorted(layouts['top']['drops']['standard'])}")
    for rail in rails:
        for grade in GRADES:
            summed = DROP_MARGIN * (layouts["partition"]["drops"][grade][rail] + layouts["top"]["drops"][grade][rail])
            rows.append(("Static IR drop, both levels", "chip", grade, f"drop on {rail} at {DROP_MARGIN} x peak",
                         f"{summed:.2f}%", f"both ir checks of the {grade} grade, summed as {IR_SUM[grade]} does"))
    to_pin, to_port = rtl_latency(args.rtl)
    rows.append(("Latency, ring read to east port", "chip", "both", "cycles, ring read to out_valid",
                 f"{to_pin + to_port} ({to_pin} to the partition's pin, {to_port} to the port)",
                 f"assertions sum_latency in {recorded['rtl']}/bkr_layer.sv and port_latency in "
                 f"{recorded['rtl']}/bkr_top.sv "
                 "(RTL source, not the layout)"))
    rows.sort(key=lambda row: TARGETS.index(row[0]))
    return rows, runs, layouts


def write_table(path, rows, runs, layouts, commit, recorded):
    lines = [
        ".. Generated by scripts/figures.py; edit the generator or its inputs, not this file.",
        "",
        "============================",
        "Figures of the targets table",
        "============================",
        "",
        f"This file is generated by ``{recorded['command']}`` from the final layouts in ``{recorded['pnr']}`` and the",
        "whole sign-off runs made from them at both speed grades.",
        "",
    ]
    if recorded["note"]:
        lines += [f"``{record_paths.BUILD_LABEL}`` is {recorded['note']}.", ""]
    lines.append(f"- Commit: {commit}")
    for name, grades in runs.items():
        layout = layouts[name]
        for grade, run in grades.items():
            lines.append(f"- {name.capitalize()} run, {grade} grade: ``{recorded[(name, grade)]}``, configuration "
                         f"{run['name']} at {1000 * run['period_ns']:g} ps, SIGNOFF {run['verdict']}, "
                         f"sign-off version {run['version']}, final.def sha256 {layout['def_digest'][:12]}, "
                         f"floorplan check {layout['floorplan']}")
    lines += ["", "Slacks are the worst of every mode and corner, and the clock latency is the mean arrival at SS.",
              "The drop of each level is static at the workload's power, and their sum is scaled to "
              f"{DROP_MARGIN} times it.",
              "Both grades are signed off on the same layout of each level. A figure that depends on the clock",
              "period is given at each grade, and one that both grades' runs give alike is given once.",
              "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [("Target", "Level", "Grade", "Figure", "Value", "Source")] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    pathlib.Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-report", default="build/signoff/layer_full/report.json")
    parser.add_argument("--top-report", default="build/signoff/top_full/report.json")
    parser.add_argument("--partition-report-1250", default="build/signoff/layer_full_1250/report.json",
                        help="report.json of the partition's whole run at the 1.25 GHz grade")
    parser.add_argument("--top-report-1250", default="build/signoff/top_full_1250/report.json",
                        help="report.json of the top's whole run at the 1.25 GHz grade")
    parser.add_argument("--partition-config", default="signoff/bkr_layer.toml",
                        help="configuration that the partition's standard grade run must come from")
    parser.add_argument("--top-config", default="signoff/bkr_top.toml")
    parser.add_argument("--partition-config-1250", default="signoff/bkr_layer_1250.toml")
    parser.add_argument("--top-config-1250", default="signoff/bkr_top_1250.toml")
    parser.add_argument("--partition-check", default="build/figures/check_bkr_layer.log",
                        help="log of scripts/check_floorplan.tcl on the partition's final DEF")
    parser.add_argument("--top-check", default="build/figures/check_bkr_top.log",
                        help="log of scripts/check_floorplan.tcl on the top's final DEF")
    parser.add_argument("--pnr", default="build/pnr", help="folder of the final layouts, LEVEL/final.def and final.v")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="runs/figures.rst")
    parser.add_argument("--command", help="command named in the header, this one by default")
    record_paths.add_options(parser)
    args = parser.parse_args()

    # Name every path as the record will, and refuse a path that it cannot name
    path_options = ["--partition-report", "--top-report", "--partition-report-1250", "--top-report-1250",
                    "--partition-config", "--top-config", "--partition-config-1250", "--top-config-1250",
                    "--partition-check", "--top-check", "--pnr", "--rtl", "--out", "--build-root"]
    try:
        recorder = record_paths.from_arguments(args)
        recorded = {"pnr": recorder.path(args.pnr), "rtl": recorder.path(args.rtl),
                    "command": args.command or recorder.command("scripts/figures.py", sys.argv[1:], path_options)}
        for name in LEVELS:
            for grade in GRADES:
                recorded[(name, grade)] = recorder.path(getattr(args, f"{name}_report{GRADE_OPTION[grade]}"))
        recorded["note"] = recorder.note()
    except record_paths.PathError as error:
        print(f"figures: FAIL {error}")
        return 1

    try:
        rows, runs, layouts = collect(args, recorded)
        commit = git_state()
    except Missing as error:
        print(f"figures: FAIL {error}")
        return 1
    write_table(args.out, rows, runs, layouts, commit, recorded)
    for row in rows:
        print(f"figures: {row[0]:32} {row[1]:10} {row[2]:9} {row[3]:55} {row[4]}")
    print(f"figures: wrote {len(rows)} figures to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
