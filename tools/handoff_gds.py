#!/usr/bin/env python3
# make handoff reads the GDS back in KLayout with this script
import argparse
import re
import sys

import klayout.db as db


def lef_macro(path):
    text = open(path).read()
    name, width, height = re.search(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S).groups()
    pins = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(pin, []).append((layer, tuple(float(value) for value in words[1:5])))
    return name, float(width), float(height), pins


def label_layers(lyt):
    text = open(lyt).read()
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="cells that the kit ships without layout")
    args = parser.parse_args()

    name, width, height, pins = lef_macro(args.lef)
    labels_on = label_layers(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        print(f"gds: FAIL, top cells {tops}, not {name}")
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    print(f"top cell {name}, {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
    if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu or abs(box.width() - width) > layout.dbu \
            or abs(box.height() - height) > layout.dbu:
        failures.append(f"extent {box} against the LEF's {width} x {height} um")

    # cells referenced without a layout
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    for ghost in ghosts:
        if ghost in args.abstract:
            print(f"{ghost}: {counts.get(ghost, 0)} placements without layout, as the kit ships it")
        else:
            failures.append(f"{ghost} has no layout")
    print(f"{sum(counts.values())} placements of {len(counts)} cells")

    # each pin's label lies on its shape
    texts = {}
    for metal, (number, datatype) in labels_on.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.dtext.trans.disp
            texts.setdefault(shape.dtext.string, []).append((metal, point.x, point.y))
    slack = layout.dbu
    for pin, rects in sorted(pins.items()):
        found = texts.get(pin, [])
        if not any(metal == layer and left - slack <= x <= right + slack and bottom - slack <= y <= top_edge + slack
                   for metal, x, y in found for layer, (left, bottom, right, top_edge) in rects):
            failures.append(f"pin {pin}: no label on its shape ({found[:2]})")
    print(f"{len(pins)} LEF pins, {sum(len(found) for found in texts.values())} labels")

    if failures:
        print("\n".join(failures[:20]))
        print(f"gds: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    print(f"gds: PASS, {len(pins)} pins labelled on their shapes")


if __name__ == "__main__":
    main()
