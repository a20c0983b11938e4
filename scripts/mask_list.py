#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import csv
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ASAP7 layers by GDS number, in the order of the layer tables of the kit's design rule manual
# The base is every front-end and middle-of-line layer, up to and including V0, which together
# make the transistors and their contacts. M1 is the manual's first interconnect metal and is not
# a base layer: the router's V1 cells draw an M1 enclosure at the level that places them, so a
# new via onto a spare cell's pin can change M1 while every cell stays as it was. A moved or
# swapped cell still shows on the front-end layers. Marker, pin text and outline layers make no
# mask, and a layer that is not listed here fails like a base layer when it differs.
LAYERS = [
    (1, "WELL", "base"), (2, "FIN", "base"), (7, "GATE", "base"), (10, "GCUT", "base"),
    (11, "ACTIVE", "base"), (88, "SDT", "base"), (12, "NSELECT", "base"), (13, "PSELECT", "base"),
    (97, "SLVT", "base"), (98, "LVT", "base"), (110, "SRAMVT", "base"),
    (16, "LIG", "base"), (17, "LISD", "base"), (18, "V0", "base"),
    (19, "M1", "metal"), (21, "V1", "metal"), (20, "M2", "metal"), (25, "V2", "metal"), (30, "M3", "metal"),
    (35, "V3", "metal"), (40, "M4", "metal"), (45, "V4", "metal"), (50, "M5", "metal"), (55, "V5", "metal"),
    (60, "M6", "metal"), (65, "V6", "metal"), (70, "M7", "metal"), (75, "V7", "metal"), (80, "M8", "metal"),
    (85, "V8", "metal"), (90, "M9", "metal"), (95, "V9", "metal"), (96, "PAD", "metal"),
    (8, "DUMMY", "marker"), (99, "SRAMDRC", "marker"), (100, "BOUNDARY", "marker"),
    (3, "P_SUB", "marker"), (29, "V0 label", "marker"), (101, "TEXT", "marker"), (235, "DIEAREA", "marker"),
]
CLASSES = ["base", "metal", "marker", "unknown"]
FAILING = ("base", "unknown")


class MaskError(Exception):
    pass


def log(message):
    print(f"mask list: {message}", flush=True)


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


# Name every layer and datatype as the kit's layer properties do
# The manual's names are checked against them, so that another kit's map can't pass unnoticed.
def read_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        text = " ".join((entry.findtext("name") or "").split())
        if "/" not in source:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("/"))
        except ValueError:
            continue
        names[(layer, datatype)] = text.split(" ", 3)[-1] if text.startswith(f"{layer} /") else text
    if not names:
        raise MaskError(f"{path} names no layer")
    for layer, name, _ in LAYERS:
        kit = names.get((layer, 0)) or names.get((layer, 251))
        if kit and not kit.replace(" ", "").lower().startswith(name.replace(" ", "").lower()):
            raise MaskError(f"{path} calls layer {layer} '{kit}', the design rule manual {name}")
    log(f"read {len(names)} layer names from {path}")
    return names


def layer_class(layer):
    for position, (number, name, kind) in enumerate(LAYERS):
        if number == layer:
            return kind, name, position
    return "unknown", f"layer {layer}", len(LAYERS)


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise MaskError(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


# Compare every layer of both layouts, flattened, one layer at a time
# The regions stay hierarchical in one shape store, so a top with four partitions fits in a few
# GB. A text counts as a small box at its origin, which finds a moved or missing label but not a
# changed string.
def compare(base_path, changed_path, top_name, names, threads):
    started = time.time()
    base, base_top = read_layout(base_path, top_name)
    changed, changed_top = read_layout(changed_path, top_name)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} in {base_path}, {changed.dbu} in {changed_path}")
    log(f"read both layouts in {time.time() - started:.1f} s, {peak_memory_mb():,.0f} MB")

    specs = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            specs.add((info.layer, info.datatype))
    order = sorted(specs, key=lambda spec: (CLASSES.index(layer_class(spec[0])[0]), layer_class(spec[0])[2], spec))

    store = db.DeepShapeStore()
    store.threads = threads
    rows = []
    for layer, datatype in order:
        begun = time.time()
        kind, name, _ = layer_class(layer)
        label = names.get((layer, datatype)) or (name if datatype == 0 else f"{name} {datatype}")
        counts = []
        regions = []
        labels = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                labels.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            texts = db.Texts(top.begin_shapes_rec(index), store)
            regions.append(region)
            labels.append(texts.polygons(1))
            counts.append(region.count() + texts.count())
        differing = (regions[0] ^ regions[1]).count() + (labels[0] ^ labels[1]).count()
        rows.append({"layer": layer, "datatype": datatype, "name": label, "class": kind,
                     "base": counts[0], "changed": counts[1], "differing": differing})
        log(f"{layer}/{datatype} {label}: {differing} differing, {time.time() - begun:.1f} s")
        del regions, labels
    log(f"compared {len(rows)} layers in {time.time() - started:.1f} s, peak memory {peak_memory_mb():,.0f} MB")
    return rows


def print_table(rows):
    print(f"{'Layer':9} {'Name':22} {'Class':8} {'Base shapes':>13} {'Changed shapes':>15} {'Differing':>10}")
    for row in rows:
        spec = f"{row['layer']}/{row['datatype']}"
        print(f"{spec:9} {row['name']:22} {row['class']:8} {row['base']:>13,} {row['changed']:>15,} {row['differing']:>10,}")


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["layer", "datatype", "name", "class", "base_shapes", "changed_shapes", "differing"])
        for row in rows:
            writer.writerow([row["layer"], row["datatype"], row["name"], row["class"], row["base"], row["changed"],
                             row["differing"]])
    log(f"wrote {path}")


def verdict(rows):
    masks = [f"{row['name']} ({row['layer']}/{row['datatype']})" for row in rows
             if row["differing"] and row["class"] == "metal"]
    failing = [f"{row['name']} ({row['layer']}/{row['datatype']})" for row in rows
               if row["differing"] and row["class"] in FAILING]
    markers = [f"{row['name']} ({row['layer']}/{row['datatype']})" for row in rows
               if row["differing"] and row["class"] == "marker"]
    log(f"metal and via layers that differ: {', '.join(masks) if masks else 'none'}")
    if markers:
        log(f"marker layers that differ: {', '.join(markers)}")
    if failing:
        log(f"FAIL, base layers differ: {', '.join(failing)}")
        return 1
    log("PASS, no base layer differs")
    return 0


# Build a small base from kit cells, a copy with one more wire and via, and one with a moved cell
def selftest(folder, kit_gds, names, threads):
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    for path in kit_gds:
        layout.read(path)
    cells = [layout.cell(name) for name in ("TIEHIx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "INVx1_ASAP7_75t_R")]
    if None in cells:
        raise MaskError(f"the kit GDS {kit_gds} lacks TIEHIx1, NAND2xp33 or INVx1 of the R library")
    top = layout.create_cell("mask_list_selftest")
    offset = 0
    for cell in cells:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(offset, 0))))
        offset += cell.bbox().width()
    metal2 = layout.layer(20, 0)
    via1 = layout.layer(21, 0)
    top.shapes(metal2).insert(db.Box(0, 500, offset, 572))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    base = os.path.join(folder, "base.gds")
    layout.write(base, options)

    top.shapes(metal2).insert(db.Box(0, 800, offset, 872))
    top.shapes(via1).insert(db.Box(300, 800, 372, 872))
    changed = os.path.join(folder, "metal.gds")
    layout.write(changed, options)

    layout.clear()
    layout.read(base)
    top = layout.cell("mask_list_selftest")
    moved = next(instance for instance in top.each_inst() if instance.cell.name.startswith("NAND2"))
    moved.transform(db.Trans(db.Vector(216, 0)))
    shifted = os.path.join(folder, "moved.gds")
    layout.write(shifted)

    cases = [("the base against itself", base, base, 0),
             ("one more M2 wire and V1 cut", base, changed, 0),
             ("one cell moved by a site", base, shifted, 1),
             ("a missing file", base, os.path.join(folder, "missing.gds"), 1)]
    failures = 0
    for title, first, second, expected in cases:
        log(f"selftest: {title} must {'pass' if expected == 0 else 'fail'}")
        try:
            rows = compare(first, second, "mask_list_selftest", names, threads)
            print_table(rows)
            status = verdict(rows)
        except MaskError as error:
            log(f"FAIL {error}")
            rows = []
            status = 1
        if status != expected:
            log(f"selftest: FAIL, {title} gave exit status {status}")
            failures += 1
        differing = {row["layer"] for row in rows if row["differing"]}
        if second == changed and differing != {20, 21}:
            log(f"selftest: FAIL, the change shows on layers {sorted(differing)}, not on M2 and V1 alone")
            failures += 1
    if failures:
        return 1
    log("selftest: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="GDS of the base layout")
    parser.add_argument("--changed", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell of both")
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--lyp", default=os.path.join(kit, "KLayout", "asap7.lyp"), help="the kit's layer properties")
    parser.add_argument("--csv", help="write the table as CSV")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", metavar="FOLDER", help="build small layouts in FOLDER and check them")
    parser.add_argument("--kit-gds", nargs="+", default=[os.path.join(kit, "gds", "asap7sc7p5t_28_R_220121a.gds")],
                        help="kit cell GDS for the selftest")
    arguments = parser.parse_args()

    names = read_names(arguments.lyp)
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.kit_gds, names, arguments.threads)
    if not (arguments.base and arguments.changed and arguments.top):
        raise MaskError("give --base, --changed and --top")
    log(f"base {arguments.base}, changed {arguments.changed}, top cell {arguments.top}")
    rows = compare(arguments.base, arguments.changed, arguments.top, names, arguments.threads)
    print_table(rows)
    if arguments.csv:
        write_csv(arguments.csv, rows)
    return verdict(rows)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MaskError, OSError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
