# DRC at the ring macro pins

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--layer-def", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--kit-gds", nargs="+", required=True)
parser.add_argument("--stock-gds", nargs="*", default=[])
parser.add_argument("--stock-report", nargs="*", default=[])
parser.add_argument("--out", default="build/macro_pin_drc")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--margin", type=float, default=2.0)
parser.add_argument("--band", type=float, default=0.5)
parser.add_argument("--timeout", type=float, default=1800)
parser.add_argument("--via-limit", type=float, default=10.0)
parser.add_argument("--leave-out", action="append", default=[])
parser.add_argument("--klayout", default="klayout")
args = parser.parse_args()

started = time.time()
problems = []


def say(text):
    print(f"macro_pin_drc: {text}", flush=True)


def stop(text):
    say(text)
    print("FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# Check the inputs
for path in [args.gds, args.top_def, args.layer_def, args.lef, args.tech, args.deck] + args.kit_gds + args.stock_gds:
    if not os.path.isfile(path):
        stop(f"missing input {path}")
os.makedirs(os.path.join(args.out, "windows"), exist_ok=True)
os.makedirs(os.path.join(args.out, "stock"), exist_ok=True)

# Read the layer map of the kit's LEF/DEF reader
tech = ElementTree.parse(args.tech).getroot()
map_text = tech.find("reader-options/lefdef/layer-map").text
layer_map = {name.strip(): (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", map_text)}
say(f"layer map of {args.tech}: {len(layer_map)} entries")

# Read the macro's pins and obstructions
macro_name = None
macro_size = None
pins = []
obstructions = []
with open(args.lef) as lef:
    pin = None
    section = None
    layer = None
    properties = False
    for number, line in enumerate(lef, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            properties = words[0] != "END"
        elif properties:
            continue
        elif words[0] == "MACRO":
            if macro_name:
                stop(f"{args.lef}:{number}: a second MACRO")
            macro_name = words[1]
        elif words[0] == "SIZE":
            macro_size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            stop(f"{args.lef}:{number}: an ORIGIN other than 0 0")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] in ("PORT", "OBS"):
            section = words[0]
            layer = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            if len(words) != 6 or layer is None:
                stop(f"{args.lef}:{number}: unparsed RECT")
            box = db.DBox(*[float(value) for value in words[1:5]])
            (pins if section == "PORT" else obstructions).append((pin, layer, box))
        elif words[0] in ("POLYGON", "VIA", "PATH") and section:
            stop(f"{args.lef}:{number}: unparsed {words[0]}")
        elif words[0] == "END" and section and len(words) == 1:
            section = None
if not macro_name or not macro_size or not pins:
    stop(f"no macro, size or pins in {args.lef}")
for _, layer, _ in pins + obstructions:
    if layer not in layer_map or layer + ".PIN" not in layer_map:
        stop(f"layer {layer} of {macro_name} is not in the layer map")
say(f"{macro_name}: {macro_size[0]} x {macro_size[1]} um, {len(pins)} pin rectangles, "
    f"{len(obstructions)} obstruction rectangles")

# Read placements from a DEF
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def read_def(path, masters):
    design = None
    units = None
    die = None
    placed = []
    statement = ""
    in_components = False
    with open(path) as text:
        for line in text:
            if not in_components:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[2] not in masters:
                continue
            found = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              " ".join(words))
            if not found or found.group(4) not in ORIENTATIONS:
                stop(f"{path}: unparsed placement of {words[1]}")
            placed.append((plain(words[1]), words[2], float(found.group(2)), float(found.group(3)),
                           found.group(4)))
    if not design or not units or not die:
        stop(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = 1.0 / units
    die = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    return design, die, [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in placed]


def placement(box, x, y, orient):
    rotation, mirror = ORIENTATIONS[orient]
    turn = db.DTrans(rotation, mirror, 0, 0)
    moved = turn * box
    return db.DTrans(db.DVector(x - moved.left, y - moved.bottom)) * turn


def key(trans):
    complex_trans = db.DCplxTrans(trans)
    return (round(complex_trans.angle) % 360, complex_trans.is_mirror(),
            round(complex_trans.disp.x * 1000), round(complex_trans.disp.y * 1000))


# Place the partitions at the top and the ring macros in the partition
layer_design, layer_die, ring_macros = read_def(args.layer_def, {macro_name})
top_design, _, partitions = read_def(args.top_def, {layer_design})
if not partitions or not ring_macros:
    stop(f"no {layer_design} in {args.top_def} or no {macro_name} in {args.layer_def}")
say(f"{len(partitions)} instances of {layer_design} in {args.top_def}, "
    f"{len(ring_macros)} of {macro_name} in each")
macro_box = db.DBox(0, 0, macro_size[0], macro_size[1])
instances = []
for partition, _, px, py, porient in sorted(partitions):
    partition_trans = placement(layer_die, px, py, porient)
    for macro, _, mx, my, morient in sorted(ring_macros):
        instances.append((f"{partition}/{macro}", partition_trans * placement(macro_box, mx, my, morient)))
unknown = set(plain(name) for name in args.leave_out) - set(name for name, _ in instances)
if unknown:
    stop(f"--leave-out names no ring macro: {' '.join(sorted(unknown))}")

# Read the merged GDS and hold its placements to the DEFs
layout = db.Layout()
layout.read(args.gds)
say(f"read {args.gds}")
top = layout.top_cell()
if top.name != top_design or not layout.has_cell(layer_design) or not layout.has_cell(macro_name):
    stop(f"{args.gds} lacks the cells {top_design}, {layer_design} or {macro_name}")
layer_cell = layout.cell(layer_design)
gds_partitions = sorted(key(instance.dcplx_trans) for instance in top.each_inst()
                        if instance.cell_index == layer_cell.cell_index())
def_partitions = sorted(key(placement(layer_die, x, y, o)) for _, _, x, y, o in partitions)
gds_macros = sorted(key(instance.dcplx_trans) for instance in layer_cell.each_inst()
                    if instance.cell_index == layout.cell(macro_name).cell_index())
def_macros = sorted(key(placement(macro_box, x, y, o)) for _, _, x, y, o in ring_macros)
if gds_partitions != def_partitions or gds_macros != def_macros:
    stop(f"the placements in {args.gds} differ from the DEFs")
say(f"placements of {len(gds_partitions)} partitions and {len(gds_macros)} ring macros agree with the DEFs")

# Draw each ring macro's pins and obstructions into a cell of its own
drawn_prefix = "RING_PINS_"
pin_layers = {}
for name, trans in instances:
    if name in [plain(item) for item in args.leave_out]:
        say(f"left out {name}")
        continue
    cell = layout.create_cell(drawn_prefix + safe(name))
    for pin, layer, box in pins:
        cell.shapes(layout.layer(*layer_map[layer])).insert(box)
        pin_layers[layer] = layout.layer(*layer_map[layer + ".PIN"])
        cell.shapes(pin_layers[layer]).insert(box)
        if layer + ".LABEL" in layer_map:
            cell.shapes(layout.layer(*layer_map[layer + ".LABEL"])).insert(db.DText(pin, box.center().x, box.center().y))
    for _, layer, box in obstructions:
        cell.shapes(layout.layer(*layer_map[layer])).insert(box)
    top.insert(db.DCellInstArray(cell.cell_index(), trans))
copy_path = os.path.join(args.out, f"{top_design}_pins.gds")
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(copy_path, save)
say(f"wrote {copy_path}")

# Copy the deck with its thread count pinned
with open(args.deck) as text:
    deck_text = text.read()
deck_text, replaced = re.subn(r"^threads\(\d+\)$", f"threads({args.threads})", deck_text, flags=re.M)
if replaced != 1:
    stop(f"{args.deck}: expected one threads() line, found {replaced}")
deck_path = os.path.join(args.out, "deck.lydrc")
with open(deck_path, "w") as text:
    text.write(deck_text)

# Name the kit's cells
kit_cells = set()
for path in args.kit_gds:
    kit_layout = db.Layout()
    kit_layout.read(path)
    kit_cells |= {cell.name for cell in kit_layout.each_cell()}


# Write a clipped tree as one flat cell
# The deck reports a hierarchical layout's markers in each cell's own coordinates, so every window
# is written flat.
def write_flat(source, path, keep=None):
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(os.path.splitext(os.path.basename(path))[0])
    cell.copy_tree(source)
    if keep:
        for child in flat.each_cell():
            if child.cell_index() != cell.cell_index() and not keep(child.name.split("$")[0]):
                child.clear_shapes()
        cell.clear_shapes()
    cell.flatten(-1, True)
    flat.write(path, save)


# Clip one window for each ring macro, and its stock cells without routing
windows = []
expected_pins = len(pins)
for index, (name, trans) in enumerate(instances):
    box = (trans * macro_box).enlarged(args.margin, args.margin)
    label = f"W{index:02d}_{safe(name)}"
    drawn = 0
    for layer_index in pin_layers.values():
        shapes = db.RecursiveShapeIterator(layout, top, layer_index, box.to_itype(layout.dbu), False)
        while not shapes.at_end():
            drawn += shapes.cell().name.startswith(drawn_prefix)
            shapes.next()
    if drawn < expected_pins:
        problems.append(f"window {name}: {drawn} of {expected_pins} pin shapes drawn")
    clip = layout.clip(top.cell_index(), box)
    window_path = os.path.join(args.out, "windows", label + ".gds")
    stock_path = os.path.join(args.out, "stock", label + ".gds")
    write_flat(layout.cell(clip), window_path)
    write_flat(layout.cell(clip), stock_path, keep=lambda cell: cell in kit_cells)
    layout.prune_cell(clip, -1)
    windows.append({"name": name, "box": box, "gds": window_path, "stock": stock_path, "drawn": drawn})
say(f"clipped {len(windows)} windows of {args.margin} um margin around the ring macros")

# Place the layout's via cells apart, built from the kit's via rules
# Arrays along whole rows are left out: the deck takes many minutes on each, and the stock cells
# give the same V1 rules.
via_layout = db.Layout()
via_layout.dbu = layout.dbu
via_top = via_layout.create_cell("STOCK_VIAS")
position = 0.0
long_vias = []
for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name.startswith(drawn_prefix) or not cell.name.startswith("VIA"):
        continue
    if max(cell.dbbox().width(), cell.dbbox().height()) > args.via_limit:
        long_vias.append(cell.name)
        continue
    via = via_layout.create_cell(cell.name)
    via.copy_tree(cell)
    extent = via.dbbox()
    via_top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(position - extent.left, -extent.bottom)))
    position += extent.width() + 5.0
via_path = os.path.join(args.out, "stock", "vias.gds")
via_layout.write(via_path, save)
say(f"placed {len(list(via_layout.each_cell())) - 1} via cells apart in {via_path}, "
    f"left out {len(long_vias)} over {args.via_limit} um")


# Run the deck and read its report
def run_deck(gds):
    stem = os.path.splitext(gds)[0]
    if gds in args.stock_gds:
        stem = os.path.join(args.out, "stock", "block_" + os.path.basename(stem))
    report = stem + ".lyrdb"
    log = stem + ".log"
    if os.path.exists(report):
        os.remove(report)
    began = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run([args.klayout, "-b", "-rd", f"in_gds={os.path.abspath(gds)}",
                                     "-rd", f"report_file={os.path.abspath(report)}", "-r", deck_path],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return gds, None, f"timed out after {args.timeout:.0f} s", time.time() - began
    if status != 0:
        return gds, None, f"deck exited {status}, see {log}", time.time() - began
    if not os.path.isfile(report):
        return gds, None, f"no report, see {log}", time.time() - began
    return gds, report, None, time.time() - began


NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?),(-?\d+(?:\.\d*)?(?:e-?\d+)?)")


def read_report(report, flat=True):
    root = ElementTree.parse(report).getroot()
    top_name = root.findtext("top-cell")
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            text = name if name.strip() else (category.findtext("description") or "").split(" :")[0]
            names[name] = text.strip() or "unnamed"
    items = root.find("items")
    if items is None:
        raise ValueError("no items")
    markers = []
    for item in items:
        category = item.findtext("category").strip("'")
        if flat and item.findtext("cell") != top_name:
            raise ValueError(f"marker in cell {item.findtext('cell')}, not in the flat window")
        points = []
        for value in item.find("values"):
            points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not points:
            raise ValueError(f"marker of {category} without coordinates")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        markers.append((names.get(category, category), db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return markers


def judged(markers, box):
    core = box.enlarged(-args.band, -args.band)
    inside = [(rule, marker) for rule, marker in markers if marker.overlaps(core) or marker.touches(core)]
    return inside, len(markers) - len(inside)


jobs = args.stock_gds + [via_path] + [window["gds"] for window in windows] + [window["stock"] for window in windows]
say(f"running {len(jobs)} deck runs, {args.jobs} at a time")
reports = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for done, (gds, report, error, seconds) in enumerate(pool.map(run_deck, jobs), 1):
        if error:
            problems.append(f"{gds}: {error}")
        else:
            try:
                reports[gds] = read_report(report, flat=gds in [window["gds"] for window in windows])
            except (ElementTree.ParseError, ValueError, AttributeError) as fault:
                problems.append(f"{report}: unparsed report ({fault})")
        say(f"{done}/{len(jobs)} {os.path.basename(gds)}: "
            f"{len(reports.get(gds, [])) if not error else error}, {seconds:.0f} s")

# Derive the stock rules
stock_sources = defaultdict(set)
for window in windows:
    inside, _ = judged(reports.get(window["stock"], []), window["box"])
    for rule, _ in inside:
        stock_sources[rule].add("stock cells")
for rule, _ in reports.get(via_path, []):
    if re.match(r"V\d", rule):
        stock_sources[rule].add("via cells")
for path in args.stock_gds:
    if path not in reports:
        problems.append(f"{path}: no report to derive stock rules from")
    for rule, _ in reports.get(path, []):
        stock_sources[rule].add(os.path.basename(path))
# Take the rules of the partition's own sign-off run, which draws the ring macros' pins
# The run reports each marker of a rule that stock blocks break, and passes only when every
# marker is of such a rule, so its rules are stock rules too.
for path in args.stock_report:
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        problems.append(f"{path}: {error}")
        continue
    if not lines:
        problems.append(f"{path}: no markers to derive stock rules from")
    for fields in lines:
        if len(fields) != 5 or not re.match(r"^[A-Z0-9][\w.\-]*$", fields[0]):
            problems.append(f"{path}: unparsed line {' '.join(fields)}")
            break
        stock_sources[fields[0]].add("partition's sign-off run")
stock_rules = set(stock_sources)

# Judge every window
# Drawing an obstruction as metal makes a block far over the maximum M4 width, and every route
# that meets a pin bends into it. Those two markers are taken as the abstract's own only where they
# lie on the drawn obstruction or on a pin corner.
obstruction_boxes = {name: [(trans * box).enlarged(0.001, 0.001) for _, layer, box in obstructions if layer == "M4"]
                     for name, trans in instances}
pin_boxes = {name: [(trans * box).enlarged(0.001, 0.001) for _, layer, box in pins if layer == "M4"]
             for name, trans in instances}
counts = Counter()
edge_counts = Counter()
abstract_counts = Counter()
failing = []
for window in windows:
    if window["gds"] not in reports:
        continue
    inside, outside = judged(reports[window["gds"]], window["box"])
    edge_counts["all"] += outside
    for rule, marker in inside:
        counts[rule] += 1
        if rule in stock_rules:
            continue
        name = window["name"]
        if rule == "M4.W.2" and any(box.contains(marker.p1) and box.contains(marker.p2)
                                   for box in obstruction_boxes[name]):
            abstract_counts[rule] += 1
            continue
        if rule == "M4.AUX.3" and any(box.contains(marker.center()) for box in pin_boxes[name]):
            abstract_counts[rule] += 1
            continue
        failing.append((rule, name, marker))

for rule, name, marker in failing:
    say(f"marker {rule} in window {name} at ({marker.left:.3f}, {marker.bottom:.3f}) "
        f"({marker.right:.3f}, {marker.top:.3f}) um")
for problem in problems:
    say(problem)
verdict = "PASS" if not failing and not problems and windows else "FAIL"

# Write the summary
minutes = (time.time() - started) / 60
summary = [
    f"DRC at the ring macro pins of {args.gds}",
    "",
    f"windows checked: {sum(window['gds'] in reports for window in windows)} of {len(windows)} "
    f"({macro_name} with {args.margin} um margin, markers within {args.band} um of a window edge left out)",
    f"left out: {' '.join(args.leave_out) or 'none'}",
    f"deck: {args.deck} with threads({args.threads}), {args.jobs} runs at a time",
    f"run time: {minutes:.1f} min",
    "",
    "stock rules (broken by the kit's cells in every window without routing, by the layout's via cells alone,",
    f"by the stock blocks {' '.join(args.stock_gds) or '(none given)'}, or reported by the sign-off runs",
    f"{' '.join(args.stock_report) or '(none given)'}):",
    f"  via cells over {args.via_limit} um left out: {' '.join(long_vias) or 'none'}",
]
summary += [f"  {rule:20s} {', '.join(sorted(stock_sources[rule]))}" for rule in sorted(stock_rules)]
summary += ["", "markers in the windows, by rule:"]
for rule in sorted(counts):
    status = "stock" if rule in stock_rules else "fail"
    if abstract_counts[rule]:
        status = f"{abstract_counts[rule]} on the drawn abstract, {counts[rule] - abstract_counts[rule]} fail"
    summary.append(f"  {rule:20s} {counts[rule]:8d}  {status}")
summary += [f"  {'(window edge)':20s} {edge_counts['all']:8d}  not judged", ""]
summary += [f"problem: {problem}" for problem in problems]
summary += [f"failing markers: {len(failing)}", f"verdict: {verdict}"]
summary_path = os.path.join(args.out, "summary.txt")
with open(summary_path, "w") as text:
    text.write("\n".join(summary) + "\n")
with open(os.path.join(args.out, "failing.txt"), "w") as text:
    for rule, name, marker in failing:
        text.write(f"{rule}\t{name}\t{marker.left:.3f}\t{marker.bottom:.3f}\t{marker.right:.3f}\t{marker.top:.3f}\n")
print("\n".join(summary[2:]), flush=True)
say(f"summary in {summary_path}")
print(verdict)
sys.exit(0 if verdict == "PASS" else 1)
