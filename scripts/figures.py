#!/usr/bin/env python3
"""Figures of the targets table from the final layouts."""

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

import ir_sum
import record_paths
import vt_mix

LEVELS = {"partition": "bkr_layer", "top": "bkr_top"}

# Rows of the README's targets table, in its order
TARGETS = ["Core clock, partition", "Core clock, top", "Throughput", "Latency, ring read to east port", "Cells",
           "SRAM macros", "SLVT share", "Utilization", "Outline", "Channels", "Routing layers", "Static IR drop, partition",
           "Static IR drop, top", "Static IR drop, both levels", "DRC", "Coverage", "Mutants"]

# The drop sum scales both levels as make ir-sum does, with the workload as the peak
DROP_MARGIN = 1.25


class Missing(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def read_run(path, level, def_path):
    """A sign-off report, which must have been made from this very DEF."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise Missing(f"{path} is a run of {report.get('name')}, not {level}")
    try:
        digest = hashlib.sha256(pathlib.Path(def_path).read_bytes()).hexdigest()
    except OSError as error:
        raise Missing(f"cannot read {def_path}: {error}")
    signed = [name for name in report.get("inputs", {}) if name.endswith(f"/{level}/final.def")]
    if not signed or report["inputs"][signed[0]] != digest:
        raise Missing(f"{def_path} is not the final DEF that {path} signed off")
    report["path"] = str(path)
    report["def_digest"] = digest
    return report


def signoff_figure(report, name):
    """A figure of the report and the check that measured it."""
    for check, entry in report.get("checks", {}).items():
        if name in entry.get("figures", {}):
            value = entry["figures"][name].get("value")
            if isinstance(value, (int, float)) and not isinstance(value, bool):
                return value, f"report.json of {report['name']}, check {check}, {name}"
            raise Missing(f"figure {name} of {report['path']} is {value!r}")
    raise Missing(f"no figure {name} in {report['path']}")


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


def vt_figures(netlist, report):
    """Standard cells by flavour and blocks by name of a final netlist."""
    try:
        modules = vt_mix.read_modules(netlist)
        by_flavour, blocks, _ = vt_mix.sort_cells(vt_mix.flatten(modules, vt_mix.find_top(modules, None)))
    except (OSError, vt_mix.NetlistError) as error:
        raise Missing(f"{netlist}: {error}")
    standard = sum(by_flavour.values())
    if standard == 0:
        raise Missing(f"{netlist} holds no standard cell")
    placed, _ = signoff_figure(report, "placed_cells")
    if standard != placed:
        raise Missing(f"{netlist} holds {standard} standard cells, the sign-off run placed {placed}")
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


def collect(args, recorded):
    """Rows of target, level, figure, value and source."""
    rows = []
    runs = {}
    for name, level in LEVELS.items():
        def_path = f"{args.pnr}/{level}/final.def"
        report = read_run(getattr(args, f"{name}_report"), level, def_path)
        runs[name] = report
        print(f"figures: {name}: {report['path']}, SIGNOFF {report['verdict']}, {def_path}")

        def signoff(target, label, key, show):
            value, source = signoff_figure(report, key)
            rows.append((target, name, label, show(value), source))
            return value

        # Read the timing and clock figures
        clock = f"Core clock, {name}"
        signoff(clock, "worst setup slack", "setup_slack_ns", ps)
        signoff(clock, "worst hold slack", "hold_slack_ns", ps)
        signoff(clock, "clock latency", "clock_latency_ns", lambda v: f"{1000 * v:.1f} ps")
        signoff(clock, "clock skew", "clock_skew_ns", lambda v: f"{1000 * v:.1f} ps")
        signoff(clock, "port skew", "port_skew_ns", lambda v: f"{1000 * v:.1f} ps")

        # Count cells and Vt flavours
        by_flavour, blocks = vt_figures(f"{args.pnr}/{level}/final.v", report)
        report["vt"] = by_flavour
        report["blocks"] = blocks
        signoff("Cells", "placed cells", "placed_cells", lambda v: f"{v:,}")
        share = 100 * by_flavour["SLVT"] / sum(by_flavour.values())
        rows.append(("SLVT share", name, "SLVT share of standard cells",
                     f"{share:.1f}% ({by_flavour['SLVT']:,} of {sum(by_flavour.values()):,})",
                     f"scripts/vt_mix.py on {level}/final.v"))

        # Take utilization and channels from the floorplan check
        # The check rounds to 0.1%, and its sign-off measure must match the run's.
        floorplan = floorplan_figures(getattr(args, f"{name}_check"), def_path)
        report["floorplan"] = floorplan["verdict"]
        check = f"scripts/check_floorplan.tcl on {level}/final.def"
        area = "own cells and macros over the strips" if name == "top" else "cells and macros over the core"
        rows.append(("Utilization", name, f"project measure, {area}", f"{floorplan['project']:.1f}%", check))
        utilization = signoff("Utilization", "sign-off measure, all that is placed over the core", "utilisation_pct",
                              lambda v: f"{v:.1f}%")
        if abs(utilization - floorplan["signoff"]) > 0.051:
            raise Missing(f"the floorplan check gives {floorplan['signoff']}% over the core, "
                          f"the sign-off run {utilization:.2f}%")
        if name == "top":
            for channel in ("horizontal", "vertical"):
                if channel not in floorplan:
                    raise Missing(f"{args.top_check} gives no {channel} channel")
                rows.append(("Channels", name, f"{channel} channel between partitions",
                             f"{floorplan[channel]:.2f} um", check))
            width, source = signoff_figure(report, "die_width_um")
            height, _ = signoff_figure(report, "die_height_um")
            outline = f"{width:.1f} x {height:.1f} um ({width / height:.2f})"
            rows.append(("Outline", name, "die width x height", outline, f"{source}, die_height_um"))

        # List the signal layers that carry wire
        lengths = {int(key[13:-3]): key for key in report["figures"] if re.fullmatch(r"wire_length_M\d+_um", key)}
        if not lengths:
            raise Missing(f"no wire length by layer in {report['path']}")
        used = [f"M{metal}" for metal, key in sorted(lengths.items()) if signoff_figure(report, key)[0] > 0]
        first = lengths[min(lengths)]
        rows.append(("Routing layers", name, "signal layers with wire", f"{used[0]}-{used[-1]}" if used else "none",
                     signoff_figure(report, first)[1].replace(first, "wire_length_M*_um")))

        # Read power, drop and DRC
        drop = f"Static IR drop, {name}"
        signoff(drop, "power at the workload", "power_mw", lambda v: f"{v:.1f} mW")
        try:
            report["drops"] = ir_sum.drops(report)
        except ir_sum.Missing as error:
            raise Missing(f"{report['path']}: {error}")
        for rail, value in sorted(report["drops"].items()):
            rows.append((drop, name, f"drop on {rail}", f"{value:.2f}%",
                         f"report.json of {level}, check ir, drop/{rail}"))
        signoff("DRC", "DRC markers", "drc_violations", lambda v: f"{v:,}")

        # Add the testbench figures of the same run
        if name == "top":
            signoff("Throughput", "cycles a pixel", "bench_cycles_per_pixel", lambda v: f"{v:.4f}")
            signoff("Coverage", "lines", "lines_percent", lambda v: f"{v:.1f}%")
            signoff("Coverage", "branches", "branches_percent", lambda v: f"{v:.1f}%")
        signoff("Mutants", "mutants caught", "mutants_percent", lambda v: f"{v:.1f}%")
        signoff("Mutants", "control mutants caught", "control_mutants_percent", lambda v: f"{v:.1f}%")

    # Add up both levels
    partitions = runs["top"]["blocks"].get(LEVELS["partition"], 0)
    if partitions == 0:
        raise Missing(f"{args.pnr}/bkr_top/final.v instantiates no {LEVELS['partition']}")
    cells = {name: sum(run["vt"].values()) for name, run in runs.items()}
    total = partitions * cells["partition"] + cells["top"]
    rows.append(("Cells", "chip", "placed cells, every partition counted",
                 f"{partitions} x {cells['partition']:,} + {cells['top']:,} = {total:,}",
                 "both placed_cells figures"))
    memories = [run["blocks"].get("fakeram_256x64", 0) for run in runs.values()]
    rows.append(("SRAM macros", "chip", "fakeram_256x64 macros, every partition counted",
                 f"{partitions} x {memories[0]} + {memories[1]} = {partitions * memories[0] + memories[1]}",
                 "both final netlists through scripts/vt_mix.py"))
    slvt = partitions * runs["partition"]["vt"]["SLVT"] + runs["top"]["vt"]["SLVT"]
    rows.append(("SLVT share", "chip", "SLVT share of standard cells",
                 f"{100 * slvt / total:.1f}% ({slvt:,} of {total:,})",
                 "both final netlists through scripts/vt_mix.py"))
    rails = sorted(runs["partition"]["drops"])
    if rails != sorted(runs["top"]["drops"]):
        raise Missing(f"the levels' drops are on different rails: {rails}, {sorted(runs['top']['drops'])}")
    for rail in rails:
        summed = DROP_MARGIN * (runs["partition"]["drops"][rail] + runs["top"]["drops"][rail])
        rows.append(("Static IR drop, both levels", "chip", f"drop on {rail} at {DROP_MARGIN} x peak",
                     f"{summed:.2f}%", "both ir checks, summed as make ir-sum does"))
    to_pin, to_port = rtl_latency(args.rtl)
    rows.append(("Latency, ring read to east port", "chip", "cycles, ring read to out_valid",
                 f"{to_pin + to_port} ({to_pin} to the partition's pin, {to_port} to the port)",
                 f"assertions sum_latency in {recorded['rtl']}/bkr_layer.sv and port_latency in "
                 f"{recorded['rtl']}/bkr_top.sv "
                 "(RTL source, not the layout)"))
    rows.sort(key=lambda row: TARGETS.index(row[0]))
    return rows, runs


def write_table(path, rows, runs, commit, recorded):
    lines = [
        ".. Generated by scripts/figures.py; edit the generator or its inputs, not this file.",
        "",
        "============================",
        "Figures of the targets table",
        "============================",
        "",
        f"This file is generated by ``{recorded['command']}`` from the final layouts in ``{recorded['pnr']}`` and the",
        "whole sign-off runs made from them.",
        "",
    ]
    if recorded["note"]:
        lines += [f"``{record_paths.BUILD_LABEL}`` is {recorded['note']}.", ""]
    lines.append(f"- Commit: {commit}")
    for name, run in runs.items():
        lines.append(f"- {name.capitalize()} run: ``{recorded[name]}``, SIGNOFF {run['verdict']}, "
                     f"sign-off version {run['version']}, final.def sha256 {run['def_digest'][:12]}, "
                     f"floorplan check {run['floorplan']}")
    lines += ["", "Slacks are the worst of every mode and corner, and the clock latency is the mean arrival at SS.",
              "The drop of each level is static at the workload's power, and their sum is scaled to "
              f"{DROP_MARGIN} times it.",
              "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [("Target", "Level", "Figure", "Value", "Source")] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    pathlib.Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-report", default="build/signoff/layer_full/report.json")
    parser.add_argument("--top-report", default="build/signoff/top_full/report.json")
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
    path_options = ["--partition-report", "--top-report", "--partition-check", "--top-check", "--pnr", "--rtl",
                    "--out", "--build-root"]
    try:
        recorder = record_paths.from_arguments(args)
        recorded = {"pnr": recorder.path(args.pnr), "rtl": recorder.path(args.rtl),
                    "partition": recorder.path(args.partition_report), "top": recorder.path(args.top_report),
                    "command": args.command or recorder.command("scripts/figures.py", sys.argv[1:], path_options)}
        recorded["note"] = recorder.note()
    except record_paths.PathError as error:
        print(f"figures: FAIL {error}")
        return 1

    try:
        rows, runs = collect(args, recorded)
        commit = git_state()
    except Missing as error:
        print(f"figures: FAIL {error}")
        return 1
    write_table(args.out, rows, runs, commit, recorded)
    for row in rows:
        print(f"figures: {row[0]:32} {row[1]:10} {row[2]:55} {row[3]}")
    print(f"figures: wrote {len(rows)} figures to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
