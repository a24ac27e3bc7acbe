import argparse
import glob
import os
import re
import sys

import klayout.db as db

# GDS layers of the kit's technology file: each metal's drawing, pin and label datatypes, and the outline
METALS = {f"M{index}": number for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}
DRAWING_DATATYPE = 0
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE = (235, 0)
NET_PROPERTY = 1


def read_lef(path):
    """Outline, and every pin's use and rectangles by layer, in microns, of the one macro of a LEF."""
    with open(path) as source:
        words = re.sub(r"#[^\n]*", "", source.read()).split()
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO" and macro is None:
            macro = words[index + 1]
            index += 2
        elif word == "SIZE" and pin is None:
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif word == "PIN":
            pin = words[index + 1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            index += 2
        elif word == "USE" and pin is not None:
            pins[pin]["use"] = words[index + 1]
            index += 2
        elif word == "LAYER" and pin is not None:
            layer = words[index + 1]
            index += 2
        elif word == "RECT" and pin is not None:
            values = [float(value) for value in words[index + 1:index + 5]]
            pins[pin]["shapes"].append((layer, tuple(values)))
            index += 5
        elif word == "END" and pin is not None and index + 1 < len(words) and words[index + 1] == pin:
            pin = None
            index += 2
        elif word == "OBS":
            pin = None
            index += 1
        else:
            index += 1
    return macro, size, pins


def kit_cells(platform):
    cells = {}
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            cells[cell.name] = drawing(library, cell)
    return cells


def drawing(layout, cell):
    """What two copies of a cell must share to be the same drawing: outline and shape count of each layer."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return (cell.bbox().to_s(), tuple(sorted(counts.items())))


def notes(manifest):
    boxes = []
    with open(manifest) as source:
        for line in source:
            words = line.split()
            if words and words[0] == "black_box":
                boxes.append(words[1])
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    level = arguments.level
    faults = []

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu

    # cells: the top cell's name, no empty cell but the black boxes of the notes, every cell that is not the
    # kit's own under the block's name, and the kit's cells as the kit draws them
    black_boxes = notes(arguments.manifest)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"top cells {tops}, not [{level}]")
    kit = kit_cells(arguments.platform)
    names = sorted(cell.name for cell in layout.each_cell())
    for box in black_boxes:
        if box not in names:
            faults.append(f"black box {box} of the notes is not in the GDS")
    for cell in layout.each_cell():
        name = cell.name
        if name in black_boxes:
            if not cell.is_empty():
                faults.append(f"black box {name} is not empty")
            continue
        if cell.is_empty():
            faults.append(f"cell {name} is empty and is no black box of the notes")
        if name in kit:
            if drawing(layout, cell) != kit[name]:
                faults.append(f"kit cell {name} is drawn unlike the kit")
        elif name != level and not name.startswith(level + "_"):
            faults.append(f"cell {name} is neither a kit cell nor under the name {level}")

    # the LEF against the GDS: outline, pin names, layers and positions, and the supplies on their layer
    macro, size, pins = read_lef(arguments.lef)
    top = layout.cell(level) if layout.has_cell(level) else layout.top_cells()[0]
    if macro != level:
        faults.append(f"LEF macro {macro}, not {level}")
    outline = db.Region(top.shapes(layout.layer(*OUTLINE))).bbox()
    expected = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu)) if size else None
    if outline != expected:
        faults.append(f"GDS outline {outline} against LEF size {size}")

    pin_shapes = {}
    labels = {}
    for metal, number in METALS.items():
        for shape in top.shapes(layout.layer(number, PIN_DATATYPE)).each():
            if shape.is_box() or shape.is_polygon():
                pin_shapes.setdefault(metal, set()).add(shape.bbox().to_s())
        for shape in top.shapes(layout.layer(number, LABEL_DATATYPE)).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text.x, shape.text.y))
    # the supply straps over the top's SRAMs are pins of its LEF but drawn without a pin shape, since the grid
    # generator makes pin shapes of the core grid's straps alone; such a rectangle must be a drawn strap of its net,
    # which the merge keeps as property 1 of every wire
    straps = set()
    for shape in top.shapes(layout.layer(METALS[arguments.supply_layer], DRAWING_DATATYPE)).each():
        if (shape.is_box() or shape.is_path() or shape.is_polygon()) and shape.polygon.is_box():
            straps.add((shape.property(NET_PROPERTY), shape.bbox().to_s()))
    used = set()
    drawn_only = 0
    for name, pin in sorted(pins.items()):
        if name not in labels:
            faults.append(f"LEF pin {name} has no label in the GDS")
        supply = pin["use"] in ("POWER", "GROUND")
        boxes = []
        for layer, rectangle in pin["shapes"]:
            box = db.Box(*(round(value / dbu) for value in rectangle))
            boxes.append((layer, box))
            if box.to_s() in pin_shapes.get(layer, set()):
                used.add((layer, box.to_s()))
            elif supply and layer == arguments.supply_layer and (name, box.to_s()) in straps:
                drawn_only += 1
            elif supply:
                faults.append(f"LEF pin {name}: {layer} rectangle {rectangle} is neither a pin shape nor a drawn strap "
                              f"of {name} in the GDS")
            else:
                faults.append(f"LEF pin {name}: {layer} rectangle {rectangle} is no pin shape of the GDS")
        for metal, x, y in labels.get(name, []):
            if not any(layer == metal and box.contains(db.Point(x, y)) for layer, box in boxes):
                faults.append(f"GDS label {name} on {metal} at ({x * dbu:.3f}, {y * dbu:.3f}) lies in no LEF rectangle of it")
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            if layers != [arguments.supply_layer]:
                faults.append(f"supply pin {name} on {layers}, not on {arguments.supply_layer}")
    for name in sorted(labels):
        if name not in pins:
            faults.append(f"GDS label {name} is no LEF pin")
    for metal, shapes in sorted(pin_shapes.items()):
        extra = [shape for shape in shapes if (metal, shape) not in used]
        if extra:
            faults.append(f"{len(extra)} pin shapes on {metal} in the GDS are in no LEF pin, first {extra[0]}")
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("the LEF has no supply pin")

    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"{level}: {len(names)} cells, {len(kit.keys() & set(names))} of the kit, black boxes {black_boxes}")
    print(f"{level}: LEF {macro} {size[0] if size else '-'} x {size[1] if size else '-'} um, {signal} signal pins, "
          f"supplies {sorted(supplies)} on {arguments.supply_layer}, {sum(len(s) for s in pin_shapes.values())} GDS pin shapes, "
          f"{drawn_only} supply rectangles on drawn straps without one")
    for text in faults[:50]:
        print(f"fault: {text}")
    if len(faults) > 50:
        print(f"fault: {len(faults) - 50} more")
    print(f"{level} layout: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


sys.exit(main())
