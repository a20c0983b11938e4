#!/usr/bin/env python3
# Tables of the repair buffers' causes

import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from size_table import UNITS  # noqa: E402

LEVELS = ("bkr_layer", "bkr_top")
ECO_MARGIN = 8.0
FLOW_MARGIN = 5.0
SETUP_MARGIN = 10.0
SKEW_BINS = (-20, -10, -5, 0, 3, 7, 10, 15, 20, 30, 50)
FANOUT_BINS = (1, 2, 4, 8, 16, 32, 64, 256, 1024)


class CauseError(Exception):
    pass


def log(message):
    print(f"hold causes: {message}", flush=True)


def read_table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CauseError(f"missing table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CauseError(f"{path} has no rows")
    return rows


def number(text):
    return None if text in ("-", "", None) else float(text)


def unit_of(level, pin):
    if "/" not in pin:
        return "port"
    inst = pin.rsplit("/", 1)[0]
    for pattern, unit, _ in UNITS[level]:
        if re.match(pattern, inst):
            return "g_bank[*]" if unit == "g_bank" else unit
    if re.match(r"^(_\d+_|remap\d+|net\d+)$", inst):
        return "glue logic"
    return "other"


def bin_label(value, edges):
    if value < edges[0]:
        return f"< {edges[0]}"
    for low, high in zip(edges, edges[1:]):
        if value < high:
            return f"{low} to {high}"
    return f">= {edges[-1]}"


def bin_order(edges):
    return [f"< {edges[0]}"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + [f">= {edges[-1]}"]


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    tenth = values[len(values) // 10]
    ninetieth = values[(len(values) * 9) // 10]
    return (f"median {statistics.median(values):.1f}, 10% {tenth:.1f}, 90% {ninetieth:.1f}, "
            f"range {values[0]:.1f} to {values[-1]:.1f} ps (n {len(values)})")


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def short(pin):
    pin = pin.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_SDFF_PP0_", "").replace("$_SDFFE_PP0P_", "")
    return pin


# Scan hops
def hop_section(level, folder):
    hops = read_table(folder, "hops.tsv")
    stripped = {row["endpoint"]: number(row["slack"]) for row in read_table(folder, "hold_stripped.tsv")}
    lines = [f"Scan hops of {level}", ""]
    flops = []
    for hop in hops:
        if hop["launch_kind"] != "register" or number(hop["launch_early"]) is None or number(hop["capture_late"]) is None:
            continue
        if hop["capture"] not in stripped:
            raise CauseError(f"{level}: hop {hop['capture']} not timed without buffers")
        hop["skew"] = number(hop["capture_late"]) - number(hop["launch_early"]) + number(hop["crpr"])
        hop["bare"] = stripped[hop["capture"]]
        hop["holds"] = int(hop["hold_buffers"])
        hop["same"] = hop["launch_leaf"] == hop["capture_leaf"]
        flops.append(hop)
    with_buffers = [hop for hop in flops if hop["holds"]]
    lines.append(f"hops {len(hops)}, flop to flop {len(flops)}, with hold buffers {len(with_buffers)}, "
                 f"hold buffers on hops {sum(int(hop['hold_buffers']) for hop in hops)}, "
                 f"other repair cells on hops {sum(int(hop['repair_cells']) - int(hop['hold_buffers']) for hop in hops)}, "
                 f"through a logic cell {sum(hop['launch'] != hop['startpoint'] for hop in flops)}")

    # Measure the flop figures on bare same-leaf hops
    bare_same = [hop for hop in flops if hop["same"] and hop["repair_cells"] == "0" and hop["launch"] == hop["startpoint"]]
    lines.append("clock to QN at FF, early derate, bare same-leaf hops: "
                 + spread([number(hop["clock_to_output"]) for hop in bare_same]))
    lines.append("SI hold check at FF: " + spread([number(hop["si_hold"]) for hop in bare_same]))
    lines.append("CRPR credit on those hops: " + spread([-number(hop["crpr"]) for hop in bare_same]))
    lines.append("hold slack as built on those hops: " + spread([number(hop["slack"]) for hop in bare_same]))
    lines.append("slack plus effective skew without buffers, all flop hops: "
                 + spread([hop["bare"] + hop["skew"] for hop in flops]))

    # Count same-leaf hops against the repair margins
    limits = (15.0, ECO_MARGIN, FLOW_MARGIN, 0.0)
    for label, group in (("same-leaf hops", [hop for hop in flops if hop["same"]]),
                         ("hops across leaves", [hop for hop in flops if not hop["same"]])):
        under = ", ".join(f"{sum(hop['bare'] < limit for hop in group)} under {limit:g} ps" for limit in limits)
        lines.append(f"{label} {len(group)}, {sum(hop['holds'] > 0 for hop in group)} with hold buffers; "
                     f"without buffers {under}, least {min(hop['bare'] for hop in group):.1f} ps")
    lines.append(f"hops with hold buffers {len(with_buffers)}, without them "
                 + ", ".join(f"{sum(hop['bare'] >= limit for hop in with_buffers)} keep {limit:g} ps"
                             for limit in (15.0, ECO_MARGIN, FLOW_MARGIN, 0.0))
                 + f", the {sum(hop['holds'] for hop in with_buffers if hop['bare'] >= ECO_MARGIN)} buffers of those "
                 f"keeping {ECO_MARGIN:g} ps")
    lines.append("")

    # Spread the hops over the effective skew
    counts = collections.OrderedDict((label, [0] * 7) for label in bin_order(SKEW_BINS))
    for hop in flops:
        entry = counts[bin_label(hop["skew"], SKEW_BINS)]
        entry[0] += 1
        entry[1] += hop["holds"] > 0
        entry[2] += hop["holds"]
        for index, limit in enumerate(limits):
            entry[3 + index] += hop["bare"] < limit
    rows = [[label] + entry for label, entry in counts.items() if entry[0]]
    lines += table(["skew (ps)", "hops", "buffered", "buffers"] + [f"bare < {limit:g}" for limit in limits], rows)
    lines.append("")

    # Take a sample across the skew
    sample = []
    for group in (with_buffers, [hop for hop in flops if not hop["holds"]]):
        group = sorted(group, key=lambda hop: hop["skew"])
        picks = [group[(index * (len(group) - 1)) // 19] for index in range(20)] if len(group) >= 20 else group
        sample += picks
    rows = []
    for hop in sample:
        rows.append([short(hop["startpoint"].rsplit("/", 1)[0]), short(hop["capture"].rsplit("/", 1)[0]),
                     f"{number(hop['launch_early']):.1f}", f"{number(hop['capture_late']):.1f}",
                     f"{hop['skew']:.1f}", "yes" if hop["same"] else "no", hop["hold_buffers"],
                     f"{number(hop['slack']):.1f}", f"{hop['bare']:.1f}"])
    lines += table(["launch", "capture", "launch (ps)", "capture (ps)", "skew", "same leaf", "buffers", "slack",
                    "bare slack"], rows)
    lines.append("")
    return lines


# Functional hold buffers
def functional_section(level, folder):
    rows = read_table(folder, "functional.tsv")
    stripped = {row["endpoint"]: number(row["slack"]) for row in read_table(folder, "hold_stripped.tsv")}
    lines = [f"Functional hold buffers of {level}: {len(rows)}", ""]
    classes = collections.OrderedDict()
    examples = collections.defaultdict(list)
    skews = collections.defaultdict(list)
    for row in rows:
        start, end = row["start_kind"], row["end_kind"]
        if start == "-":
            kind = "no hold path within 150 ps"
        elif start == "port" or end == "port":
            kind = "port to register" if start == "port" else "register to port"
        elif start == "partition":
            kind = "partition to top register"
        elif end == "partition":
            kind = "top register to partition"
        elif end == "macro":
            kind = "register to macro"
        else:
            kind = "register to register"
        ends = [] if row["endpoint_list"] == "-" else row["endpoint_list"].split(",")
        bare = [stripped.get(pin) for pin in ends]
        if any(value is None for value in bare):
            raise CauseError(f"{level}: endpoint of {row['buffer']} not timed without buffers")
        least = min(bare) if bare else None
        entry = classes.setdefault(kind, [0, 0, 0])
        entry[0] += 1
        entry[1] += least is not None and least >= ECO_MARGIN
        entry[2] += least is not None and least >= FLOW_MARGIN
        if number(row["launch_early"]) is not None and number(row["capture_late"]) is not None:
            skew = number(row["capture_late"]) - number(row["launch_early"]) + number(row["crpr"])
            skews[kind].append(skew)
            row["skew"] = f"{skew:.1f}"
        else:
            row["skew"] = "-"
        row["bare"] = "-" if least is None else f"{least:.1f}"
        examples[kind].append(row)
    table_rows = [[kind, count, needless, loose] for kind, (count, needless, loose) in classes.items()]
    total = [sum(entry[index] for entry in classes.values()) for index in range(3)]
    table_rows.append(["all", *total])
    lines += table(["class (worst hold path through the buffer)", "buffers", f"bare >= {ECO_MARGIN:g}",
                    f"bare >= {FLOW_MARGIN:g}"], table_rows)
    lines.append("")
    for kind, values in skews.items():
        lines.append(f"effective skew, {kind}: {spread(values)}")
    lines.append("")
    picked = []
    for kind, group in examples.items():
        group = sorted(group, key=lambda row: number(row["slack"]) if row["slack"] != "-" else 1e9)
        picked += [(kind, row) for row in group[:2]]
    rows = [[kind, row["buffer"], short(row["startpoint"]), short(row["endpoint"]), row["slack"], row["skew"],
             row["hold_check"], row["bare"]] for kind, row in picked]
    lines += table(["class", "buffer", "start", "end", "slack", "skew", "hold check", "bare slack"], rows)
    lines.append("")
    return lines


# Setup buffers
def setup_section(level, folder):
    rows = read_table(folder, "setup.tsv")
    removed_path = os.path.join(folder, "setup_remove.txt")
    removed = set(open(removed_path).read().split()) if os.path.isfile(removed_path) else set()
    stripped = {row["endpoint"]: number(row["slack"]) for row in read_table(folder, "setup_stripped.tsv")}
    lines = [f"Setup buffers of {level}: {len(rows)}", ""]
    groups = collections.Counter()
    units = collections.Counter()
    paths = collections.Counter()
    fanouts = collections.Counter()
    broadcast = []
    for row in rows:
        kind = re.sub(r"_?\d+$", "", row["buffer"])
        cell = "inverter" if row["master"].startswith(("INV", "CKINV")) else "buffer"
        groups[(kind, cell)] += 1
        driver = unit_of(level, row["driver"])
        sinks = collections.Counter()
        for item in row["sink_units"].split(","):
            if not item:
                continue
            name, count = item.rsplit(":", 1)
            sinks["port" if name == "port" else unit_of(level, name + ("x/A" if name.endswith(".") else "/A"))] += int(count)
        ends = [] if row["endpoint_list"] == "-" else row["endpoint_list"].split(",")
        start = "no timed path" if row["startpoint"] == "-" else unit_of(level, row["startpoint"])
        finish = "+".join(sorted({unit_of(level, pin) for pin in ends})) or "no timed path"
        load = "+".join(sorted(sinks)) if len(sinks) <= 2 else f"{len(sinks)} units"
        units[(kind, driver, load)] += 1
        paths[(kind, start, finish)] += 1
        fanouts[(kind, bin_label(int(row["driver_fanout"]), FANOUT_BINS))] += 1
        if driver == "u_scatter" and finish == "g_bank[*]":
            broadcast.append(row)
    lines += table(["kind", "cell", "count"], [[kind, cell, count] for (kind, cell), count in sorted(groups.items())])
    lines.append("")
    lines += table(["kind", "driver unit", "load units", "count"],
                   [[kind, driver, load, count] for (kind, driver, load), count in
                    sorted(units.items(), key=lambda item: -item[1])[:25]])
    lines.append("")
    lines += table(["kind", "worst path from", "to", "count"],
                   [[kind, start, finish, count] for (kind, start, finish), count in
                    sorted(paths.items(), key=lambda item: -item[1])[:25]])
    lines.append("")
    order = bin_order(FANOUT_BINS)
    lines += table(["kind", "driver net fanout", "count"],
                   [[kind, label, count] for (kind, label), count in
                    sorted(fanouts.items(), key=lambda item: (item[0][0], order.index(item[0][1])))])
    lines.append("")
    slacks = [number(row["slack"]) for row in broadcast if number(row["slack"]) is not None]
    lines.append(f"scatter to bank broadcast (driven from u_scatter, timed into the banks): {len(broadcast)} setup "
                 f"buffers ({sum(row['master'].startswith(('INV', 'CKINV')) for row in broadcast)} inverters, "
                 f"{sum(row['buffer'] in removed for row in broadcast)} in the trial), "
                 f"worst SS slack through them: {spread(slacks)}")
    drivers = collections.Counter(re.sub(r"\[\d+\]", "[*]", row["driver"].rsplit("/", 1)[0]) for row in broadcast)
    lines.append("their drivers: " + ", ".join(f"{name} {count}" for name, count in drivers.most_common(6)))
    lines.append("")

    # Judge each buffer by the endpoints under it with the trial set taken off
    verdict = collections.Counter()
    for row in rows:
        kind = re.sub(r"_?\d+$", "", row["buffer"])
        ends = [] if row["endpoint_list"] == "-" else row["endpoint_list"].split(",")
        bare = [stripped.get(pin) for pin in ends if pin in stripped]
        least = min(bare) if bare else None
        tried = row["buffer"] in removed
        if not tried:
            state = "kept in the trial"
        elif not ends:
            state = "taken off, no timed path"
        elif least is not None and least >= SETUP_MARGIN:
            state = f"taken off, slack >= {SETUP_MARGIN:g} ps"
        elif least is not None and least >= 0:
            state = "taken off, setup met"
        else:
            state = "taken off, setup missed"
        verdict[(kind, state)] += 1
    settled = os.path.exists(os.path.join(folder, "setup_settled.txt"))
    lines.append(f"setup trial of {len(removed)} buffers: "
                 + ("no limit or path broken in its last round" if settled else "NOT SETTLED, its last round broke a limit or path"))
    lines += table(["kind", "trial", "count"], [[kind, state, count] for (kind, state), count in sorted(verdict.items())])
    lines.append("")
    return lines


# Pick the setup buffers that the trial takes off
def candidates(folder, slack_min, fanout_max, kinds):
    rows = read_table(folder, "setup.tsv")
    picked = []
    for row in rows:
        kind = re.sub(r"_?\d+$", "", row["buffer"])
        slack = number(row["slack"])
        if kind not in kinds or not row["master"].startswith("BUF"):
            continue
        if slack is None or slack < slack_min or int(row["driver_fanout"]) > fanout_max:
            continue
        picked.append(row["buffer"])
    with open(os.path.join(folder, "setup_remove.txt"), "w") as handle:
        handle.write("\n".join(picked) + "\n")
    log(f"{folder}: {len(picked)} of {len(rows)} setup buffers for the trial, slack >= {slack_min} ps, "
        f"driver net of at most {fanout_max} loads, kinds {','.join(sorted(kinds))}")


# Keep the trial's buffers that broke a limit or a path, for the next trial
def refine(folder):
    rows = read_table(folder, "setup.tsv")
    trial = set(open(os.path.join(folder, "setup_remove.txt")).read().split())
    blamed = set(open(os.path.join(folder, "setup_blamed.txt")).read().split())
    stripped = {row["endpoint"]: number(row["slack"]) for row in read_table(folder, "setup_stripped.tsv")}
    late = {pin for pin, slack in stripped.items() if slack is not None and slack < 0}
    keep = set(blamed)
    for row in rows:
        ends = set(row["endpoint_list"].split(",")) - {"-"}
        if row["buffer"] in trial and ends & late:
            keep.add(row["buffer"])
    keep &= trial
    settled = os.path.join(folder, "setup_settled.txt")
    if os.path.exists(settled):
        os.remove(settled)
    if not keep:
        with open(settled, "w") as handle:
            handle.write(f"{len(trial)}\n")
        log(f"{folder}: trial of {len(trial)} buffers kept every limit and setup path")
        return
    with open(os.path.join(folder, "setup_remove.txt"), "w") as handle:
        handle.write("\n".join(sorted(trial - keep)) + "\n")
    log(f"{folder}: {len(keep)} buffers put back ({len(blamed & trial)} for limits, {len(late)} late endpoints), "
        f"{len(trial - keep)} left in the trial")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--candidates", action="store_true")
    parser.add_argument("--refine", action="store_true")
    parser.add_argument("--slack-min", type=float, default=100.0)
    parser.add_argument("--fanout-max", type=int, default=16)
    parser.add_argument("--kinds", default="rebuffer,split,load_slew")
    args = parser.parse_args()
    try:
        if args.candidates:
            for level in LEVELS:
                candidates(os.path.join(args.out, level), args.slack_min, args.fanout_max, set(args.kinds.split(",")))
            return 0
        if args.refine:
            for level in LEVELS:
                folder = os.path.join(args.out, level)
                if not os.path.exists(os.path.join(folder, "setup_settled.txt")):
                    refine(folder)
            return 0
        lines = []
        for level in LEVELS:
            folder = os.path.join(args.out, level)
            lines += hop_section(level, folder) + functional_section(level, folder) + setup_section(level, folder)
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        log(f"wrote {os.path.join(args.out, 'summary.txt')}")
    except (CauseError, OSError, ValueError, KeyError) as error:
        log(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
