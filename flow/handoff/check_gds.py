"""Reads a hand-off GDS back with KLayout and holds it to the LEF of the same level.

Run with the Python that has the klayout module.
"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from lef import read_abstract


def read_map(path):
    """Drawing, pin and label layers of each routing layer, from the kit's LEF/DEF layer map."""
    drawing, pins, labels = {}, {}, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and kinds[0].endswith("/PIN"):
                labels[kinds[0].split("/")[0]] = (layer, datatype)
            elif "NET" in kinds:
                drawing[name] = (layer, datatype)
            elif kinds == ["PIN", "LEFPIN"]:
                pins[name] = (layer, datatype)
    return drawing, pins, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF/DEF reader")
    parser.add_argument("--pitch", type=float, required=True, help="Metal5 track pitch (um)")
    parser.add_argument("--period", type=int, required=True, help="one reserved track in this many")
    parser.add_argument("--phase", type=int, required=True, help="pitches from the south edge to the first")
    parser.add_argument("--width", type=float, required=True, help="width kept free on a reserved track (um)")
    options = parser.parse_args()

    failures = 0

    def result(ok, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        failures += 0 if ok else 1

    drawing, pin_layers, label_layers = read_map(options.map)
    macro, (width, height), pins = read_abstract(options.lef)
    lef_pins = {name: [(layer, db.DBox(x0, y0, x1, y1)) for layer, x0, y0, x1, y1 in pin["rects"]]
                for name, pin in pins.items()}

    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    top = tops[0]
    result(len(tops) == 1 and top.name == macro,
           f"GDS {macro}: top cells {', '.join(cell.name for cell in tops)}")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    result(not ghosts, f"GDS {macro}: {layout.cells()} cells, {len(ghosts)} without a layout {ghosts[:5]}")

    # Outline
    # Wells of the cells at the die edge may reach past the outline, which the
    # integration must know but which is not a fault of the block.
    # The outline is compared in database units, since 1053.36 um, for one, reads
    # back from the GDS a rounding error past the LEF's figure.
    outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    outside = []
    overhang = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty() or outline.contains(box.p1) and outline.contains(box.p2):
            continue
        info = layout.get_info(index)
        reach = max(-box.left, box.right - outline.right, -box.bottom, box.top - outline.top) * layout.dbu
        entry = f"{info.layer}/{info.datatype} by {reach:.3f} um"
        if (info.layer, info.datatype) in drawing.values() or (info.layer, info.datatype) in pin_layers.values():
            outside.append(entry)
        else:
            overhang.append(entry)
    result(not outside, f"GDS {macro}: routing and pin layers inside the LEF outline of {width} x {height} um"
           + (f", outside: {', '.join(outside)}" if outside else ""))
    if overhang:
        print(f"note  GDS {macro}: other layers past the outline: {', '.join(overhang)}")

    # Pins: a pin shape under every LEF pin rectangle and a label of the pin's name on one of them.
    # The block's own pins are shapes of its top cell, so the cells below are not searched.
    shapes = {}
    texts = {}
    for layer, spec in pin_layers.items():
        index = layout.find_layer(*spec)
        shapes[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
        shapes[layer].merge()
    for layer, spec in label_layers.items():
        index = layout.find_layer(*spec)
        found = {}
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                found.setdefault(shape.text_string, []).append(shape.dtext.trans.disp)
        texts[layer] = found
    dbu = layout.dbu
    unshaped = []
    unlabelled = []
    for name, rects in lef_pins.items():
        labelled = False
        for layer, box in rects:
            target = db.Region(db.Box(round(box.left / dbu), round(box.bottom / dbu),
                                      round(box.right / dbu), round(box.top / dbu)))
            if not (target - shapes.get(layer, db.Region())).is_empty():
                unshaped.append(name)
            for point in texts.get(layer, {}).get(name, []):
                if box.contains(db.DPoint(point.x, point.y)):
                    labelled = True
        if not labelled:
            unlabelled.append(name)
    unshaped = sorted(set(unshaped))
    result(not unshaped and not unlabelled,
           f"GDS {macro}: {len(lef_pins)} LEF pins, {len(unshaped)} without a pin shape {unshaped[:5]}, "
           f"{len(unlabelled)} without a label {unlabelled[:5]}")

    # Reserved Metal5 tracks, over every level of the layout
    metal5 = layout.find_layer(*drawing["Metal5"])
    region = db.Region(top.begin_shapes_rec(metal5))
    region.merge()
    half = options.width / 2
    bands = db.Region()
    count = 0
    y = options.phase * options.pitch
    while y < height:
        bands.insert(db.Box(round(-1 / dbu), round((y - half) / dbu), round((width + 1) / dbu),
                            round((y + half) / dbu)))
        count += 1
        y += options.period * options.pitch
    hits = region & bands
    worst = ""
    if not hits.is_empty():
        box = hits.bbox()
        worst = f", first at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) um"
    result(hits.is_empty(), f"GDS {macro}: {hits.count()} of {region.count()} merged Metal5 shapes on {count} reserved tracks of "
           f"{options.width} um every {options.period * options.pitch:.2f} um{worst}")

    print(f"check-gds {macro}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
