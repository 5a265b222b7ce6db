#!/usr/bin/env python3
"""Hand-off layout and abstract of one level read together in KLayout."""

import argparse
import re
import sys

import klayout.db as db

# ASAP7 stream layers of the routing metals (the kit's KLayout layer map)
METALS = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWING, LABEL, PIN = 0, 2, 251


def lef_outline(path, cell):
    """SIZE and ORIGIN of the macro, in um, from the LEF text."""
    text = open(path).read()
    macro = re.search(rf"MACRO\s+{cell}\b(.*?)END\s+{cell}\b", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO {cell} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", macro.group(1))
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return -x, -y, -x + float(size.group(1)), -y + float(size.group(2))


def read_lef(path):
    """The abstract as a layout: a region per metal and purpose, and the pin labels."""
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_cell_outlines = True
    config.produce_obstructions = True
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--child", action="append", default=[], metavar="CELL=COUNT[:GDS]",
                        help="a cell that must be placed COUNT times, and the GDS it must match")
    parser.add_argument("--empty", action="append", default=[], metavar="CELL",
                        help="a child cell that may be empty, because the kit has no layout for it")
    arguments = parser.parse_args()
    problems = []

    # Layout
    gds = db.Layout()
    gds.read(arguments.gds)
    top = gds.cell(arguments.cell)
    tops = [cell.name for cell in gds.top_cells()]
    if top is None or tops != [arguments.cell]:
        print(f"problem: top cells of {arguments.gds} are {tops}, expected {arguments.cell} alone")
        print(f"LAYOUT READ-BACK FAIL ({arguments.cell})")
        return 1
    print(f"layout: {arguments.gds}, top cell {arguments.cell}, bounding box {top.dbbox()} um")

    # Abstract
    abstract = read_lef(arguments.lef)
    macro = abstract.cell(arguments.cell)
    if macro is None:
        print(f"problem: no macro {arguments.cell} in {arguments.lef}")
        print(f"LAYOUT READ-BACK FAIL ({arguments.cell})")
        return 1
    left, bottom, right, top_edge = lef_outline(arguments.lef, arguments.cell)
    outline = db.DBox(left, bottom, right, top_edge)
    print(f"abstract: {arguments.lef}, macro {arguments.cell}, outline {outline} um")

    # Outline: the layout's boundary shape and its extent
    boundary = gds.find_layer(235, 0)
    if boundary is None or top.shapes(boundary).size() != 1:
        problems.append("the layout has no single die area shape on 235/0")
    else:
        die = next(iter(top.shapes(boundary).each())).dbbox()
        if max(abs(die.left - outline.left), abs(die.bottom - outline.bottom), abs(die.right - outline.right),
               abs(die.top - outline.top)) > 0.0005:
            problems.append(f"die area {die} differs from the abstract's outline {outline}")
    if not top.dbbox().inside(outline.enlarged(0.0005, 0.0005)):
        problems.append(f"layout extends to {top.dbbox()}, outside the outline")

    # Regions in um, so that the two databases' units do not matter
    def abstract_region(name):
        index = abstract.find_layer(name)
        region = db.Region()
        if index is not None:
            for shape in macro.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    region.insert(shape.dpolygon.to_itype(0.001))
        return region

    def layout_region(number, datatype):
        index = gds.find_layer(number, datatype)
        if index is None:
            return db.Region()
        region = db.Region(top.begin_shapes_rec(index))
        return region.transformed(db.ICplxTrans(gds.dbu / 0.001))

    def labels(cell, index):
        found = set()
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found.add(shape.text_string)
        return found

    print()
    print(f"{'layer':6} {'pins':>6} {'pins bare':>9} {'shapes':>8} {'uncovered':>9}  {'obstruction':>11}")
    pin_count = 0
    outline_region = db.Region(outline.to_itype(0.001))
    for metal, number in METALS.items():
        pins = abstract_region(f"{metal}.PIN")
        obstructions = abstract_region(f"{metal}.OBS")
        pin_count += pins.count()

        # Every pin shape must lie on layout metal of its layer
        bare = db.Region()
        if not pins.is_empty():
            bare = pins - (layout_region(number, DRAWING) + layout_region(number, PIN))
            if not bare.is_empty():
                problems.append(f"{metal}: {bare.count()} pin areas of the abstract have no metal in the layout")

        # Every layout shape must lie under a pin or an obstruction of its layer. Where the
        # obstruction is the whole outline, the layer's extent is enough.
        if (outline_region - obstructions).is_empty():
            index = gds.find_layer(number, DRAWING)
            extent = top.dbbox_per_layer(index) if index is not None else db.DBox()
            shapes = "-"
            uncovered = 0 if extent.empty() or extent.inside(outline.enlarged(0.0005, 0.0005)) else 1
            if uncovered:
                problems.append(f"{metal}: layout reaches {extent}, outside the outline")
        else:
            drawn = layout_region(number, DRAWING)
            shapes = drawn.count()
            outside = drawn - (obstructions + pins)
            uncovered = outside.count()
            if uncovered:
                box = outside.bbox().to_dtype(0.001)
                problems.append(f"{metal}: {uncovered} layout areas outside every obstruction and pin, "
                                f"within {box} um")
        share = obstructions.area() / outline_region.area()
        print(f"{metal:6} {pins.count():6} {bare.count():9} {shapes:>8} {uncovered:9}  {100 * share:10.1f}%")

    # Pin names: every abstract pin label is a layout label on the same metal, inside that pin
    lef_labels = {}
    gds_labels = {}
    for metal, number in METALS.items():
        for name in labels(macro, abstract.find_layer(f"{metal}.LABEL")):
            lef_labels.setdefault(name, set()).add(metal)
        for name in labels(top, gds.find_layer(number, LABEL)):
            gds_labels.setdefault(name, set()).add(metal)
    missing = sorted(name for name in lef_labels if not lef_labels[name] & gds_labels.get(name, set()))
    print()
    print(f"pins: {len(lef_labels)} names in the abstract, {len(gds_labels)} in the layout, "
          f"{len(missing)} abstract names without a layout label on their layer")
    if missing:
        problems.append(f"{len(missing)} pins have no layout label on their layer, first {missing[:3]}")
    if pin_count == 0:
        problems.append("the abstract has no pin shapes")
    for supply in ("VDD", "VSS"):
        if supply not in lef_labels:
            problems.append(f"the abstract has no {supply} pin")

    # Child cells: count, contents, and the layout they must match
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    for item in arguments.child:
        name, _, rest = item.partition("=")
        count, _, reference = rest.partition(":")
        child = gds.cell(name)
        if child is None:
            problems.append(f"no cell {name} in the layout")
            continue
        if placed.get(name, 0) != int(count):
            problems.append(f"{name} is placed {placed.get(name, 0)} times, expected {count}")
        shapes = sum(child.shapes(index).size() for index in gds.layer_indexes())
        empty = shapes == 0 and child.child_cells() == 0
        note = "empty" if empty else f"{shapes} shapes, {child.child_cells()} child cells"
        if empty and name not in arguments.empty:
            problems.append(f"{name} is empty in the layout")
        elif empty:
            note += ", as expected: the kit has no layout for it"
        if reference:
            own = db.Layout()
            own.read(reference)
            own_cell = own.cell(name)
            if own_cell is None:
                problems.append(f"no cell {name} in {reference}")
            else:
                counts = {}
                for layout, cell, key in ((gds, child, "merged"), (own, own_cell, "own")):
                    for index in layout.layer_indexes():
                        info = layout.get_info(index)
                        counts.setdefault((info.layer, info.datatype), {})[key] = cell.shapes(index).size()
                differ = [layer for layer, pair in counts.items()
                          if pair.get("merged", 0) != pair.get("own", 0)]
                if differ or child.dbbox() != own_cell.dbbox() or child.child_cells() != own_cell.child_cells():
                    problems.append(f"{name} in the layout differs from {reference} (layers {sorted(differ)[:4]})")
                else:
                    note += f", the same as {reference}"
        print(f"child {name}: placed {placed.get(name, 0)} times, {note}")

    print()
    for problem in problems:
        print(f"problem: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"LAYOUT READ-BACK {verdict} ({arguments.cell})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
