#!/usr/bin/env python3
"""Check a block's LEF abstract against its GDS (and DEF): outline, pins and pin layers."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_range(text):
    layers = []
    for part in text.split(","):
        match = re.fullmatch(r"M(\d+)(?:-M(\d+))?", part.strip())
        if not match:
            raise argparse.ArgumentTypeError(f"layer list {text!r}: expected for example M2-M6 or M1,M6")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        layers.extend(f"M{index}" for index in range(low, high + 1))
    return set(layers)


def read_layer_map(path):
    """Layer names to (layer, datatype) from the LEF/DEF reader's map in a KLayout technology file."""
    with open(path) as source:
        text = source.read()
    block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not block:
        fail(f"{path}: no LEF/DEF layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", block.group(1)):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            fail(f"{path}: layer map entry not understood: {entry}")
        layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return layers


class Statements:
    """LEF tokens grouped into statements, each with the line it starts on."""

    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as source:
            lines = source.read().split("\n")
        words = []
        start = 0
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                if not words:
                    start = number
                words.append(token)
                if token == ";":
                    self.items.append((start, words))
                    words = []
            # block openers and closers carry no semicolon and end with their line
            if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END"):
                self.items.append((start, words))
                words = []
        if words:
            fail(f"{path} line {start}: statement not ended: {' '.join(words)}")
        if not self.items:
            fail(f"{path}: empty")
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            fail(f"{self.path}: ends inside a block")
        item = self.items[self.position]
        self.position += 1
        return item

    def done(self):
        return self.position >= len(self.items)

    def unread(self, number, words):
        fail(f"{self.path} line {number}: not read: {' '.join(words)}")


def decimal(statements, line, text):
    try:
        return float(text)
    except ValueError:
        statements.unread(line, [text])


def read_shapes(statements):
    """LAYER, RECT and POLYGON statements up to END; returns (layer, points) in um."""
    shapes = []
    layer = None
    while True:
        line, words = statements.next()
        head = words[0]
        if words == ["END"]:
            return shapes
        if head == "LAYER" and len(words) == 3:
            layer = words[1]
        elif head == "RECT" and words[-1] == ";" and layer:
            values = words[1:-1]
            if len(values) == 6 and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                statements.unread(line, words)
            x0, y0, x1, y1 = (decimal(statements, line, value) for value in values)
            shapes.append((layer, [(min(x0, x1), min(y0, y1)), (max(x0, x1), min(y0, y1)),
                                   (max(x0, x1), max(y0, y1)), (min(x0, x1), max(y0, y1))]))
        elif head == "POLYGON" and words[-1] == ";" and layer and len(words) % 2 == 0 and len(words) >= 8:
            values = [decimal(statements, line, value) for value in words[1:-1]]
            shapes.append((layer, list(zip(values[0::2], values[1::2]))))
        else:
            statements.unread(line, words)


def read_lef(path, top):
    statements = Statements(path)
    macros = {}
    database = None
    while not statements.done():
        line, words = statements.next()
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
            continue
        if words == ["END", "LIBRARY"]:
            continue
        if words == ["UNITS"]:
            while True:
                line, words = statements.next()
                if words == ["END", "UNITS"]:
                    break
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                    database = decimal(statements, line, words[2])
                else:
                    statements.unread(line, words)
            continue
        if head == "MACRO" and len(words) == 2:
            macros[words[1]] = read_macro(statements, words[1])
            continue
        statements.unread(line, words)
    if top not in macros:
        fail(f"{path}: no MACRO {top} (found {', '.join(sorted(macros)) or 'none'})")
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected {top} alone")
    macro = macros[top]
    macro["database"] = database
    return macro


def read_macro(statements, name):
    macro = {"size": None, "origin": (0.0, 0.0), "origin_given": False, "foreign": None, "pins": {}, "obstructions": 0}
    while True:
        line, words = statements.next()
        head = words[0]
        if words == ["END", name]:
            break
        if head == "CLASS" and words[-1] == ";":
            macro["class"] = " ".join(words[1:-1])
        elif head == "FOREIGN" and words[-1] == ";" and len(words) in (3, 5, 6):
            offset = (0.0, 0.0)
            if len(words) >= 5:
                offset = (decimal(statements, line, words[2]), decimal(statements, line, words[3]))
            orient = words[4] if len(words) == 6 else "N"
            macro["foreign"] = (words[1], offset, orient)
        elif head == "ORIGIN" and len(words) == 4:
            macro["origin"] = (decimal(statements, line, words[1]), decimal(statements, line, words[2]))
            macro["origin_given"] = True
        elif head == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (decimal(statements, line, words[1]), decimal(statements, line, words[3]))
        elif head in ("SYMMETRY", "SITE") and words[-1] == ";":
            continue
        elif head == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                statements.unread(line, words + ["(again)"])
            macro["pins"][words[1]] = read_pin(statements, words[1])
        elif words == ["OBS"]:
            macro["obstructions"] += len(read_shapes(statements))
        else:
            statements.unread(line, words)
    if macro["size"] is None:
        fail(f"{statements.path}: MACRO {name} has no SIZE")
    return macro


def read_pin(statements, name):
    pin = {"use": "SIGNAL", "direction": None, "shapes": []}
    while True:
        line, words = statements.next()
        head = words[0]
        if words == ["END", name]:
            break
        if head == "DIRECTION" and len(words) in (3, 4):
            pin["direction"] = " ".join(words[1:-1])
        elif head == "USE" and len(words) == 3:
            pin["use"] = words[1]
        elif head == "SHAPE" and len(words) == 3:
            continue
        elif words == ["PORT"]:
            pin["shapes"].extend(read_shapes(statements))
        else:
            statements.unread(line, words)
    if not pin["shapes"]:
        fail(f"{statements.path}: PIN {name} has no shapes")
    return pin


def read_def(path):
    """UNITS, DIEAREA and the names in PINS; the other sections are not read."""
    units = None
    area = None
    pins = set()
    declared = None
    in_pins = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    in_pins = False
                    break
                if words[0] == "-":
                    if len(words) < 2:
                        fail(f"{path} line {number}: pin statement not understood: {line.strip()}")
                    pins.add(words[1].replace("\\", ""))
                elif words[0] != "+":
                    fail(f"{path} line {number}: not read in PINS: {line.strip()}")
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not line.rstrip().endswith(";") or len(points) not in (2, 4):
                    fail(f"{path} line {number}: DIEAREA not understood: {line.strip()}")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                if len(points) == 4 and (len(set(xs)) != 2 or len(set(ys)) != 2):
                    fail(f"{path} line {number}: DIEAREA is not a rectangle")
                area = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS" and len(words) == 3:
                declared = int(words[1])
                in_pins = True
    if units is None or area is None or declared is None:
        fail(f"{path}: no {'UNITS' if units is None else 'DIEAREA' if area is None else 'PINS'} statement")
    if in_pins:
        fail(f"{path}: PINS section not ended")
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return units, area, pins


def to_dbu(value, dbu, what):
    steps = value / dbu
    if abs(steps - round(steps)) > 1e-6:
        fail(f"{what}: {value} um is off the GDS grid of {dbu} um")
    return int(round(steps))


def um(value, dbu):
    return f"{value * dbu:.4f}".rstrip("0").rstrip(".")


def box_text(box, dbu):
    return " ".join(um(value, dbu) for value in (box.left, box.bottom, box.right, box.top))


class Grid:
    """Pin shapes bucketed by 1 um squares, for finding the shape under a label."""

    def __init__(self, dbu):
        self.step = int(round(1.0 / dbu))
        self.buckets = {}

    def add(self, index, box):
        for x in range(box.left // self.step, box.right // self.step + 1):
            for y in range(box.bottom // self.step, box.top // self.step + 1):
                self.buckets.setdefault((x, y), []).append(index)

    def at(self, point):
        return self.buckets.get((point.x // self.step, point.y // self.step), [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("def_file", nargs="?", metavar="DEF")
    parser.add_argument("--signal-layers", type=layer_range, required=True,
                        help="layers allowed for signal pins, for example M2-M6")
    parser.add_argument("--supply-layers", type=layer_range, required=True,
                        help="layers allowed for power and ground pins, for example M8-M9")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"),
                        help="KLayout technology file whose LEF/DEF layer map gives the GDS numbers")
    parser.add_argument("--wire-margin", type=float, default=0.1,
                        help="um around a pin rectangle searched for the wire that joins it to its pin shape")
    options = parser.parse_args()

    for path in [options.lef, options.gds, options.layer_map] + ([options.def_file] if options.def_file else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input: {path}")

    layer_map = read_layer_map(options.layer_map)
    macro = read_lef(options.lef, options.top)

    layout = kdb.Layout()
    layout.read(options.gds)
    dbu = layout.dbu
    cell = layout.cell(options.top)
    if cell is None:
        fail(f"{options.gds}: no cell {options.top}")
    misses = []

    # outline
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    foreign = macro["foreign"]
    if foreign and (foreign[0] != options.top or foreign[1] != (0.0, 0.0) or foreign[2] != "N"):
        misses.append(f"FOREIGN {foreign[0]} {foreign[1][0]} {foreign[1][1]} {foreign[2]}: expected {options.top} 0 0 N")
    lef_outline = kdb.Box(0, 0, to_dbu(width, dbu, "SIZE"), to_dbu(height, dbu, "SIZE"))
    outlines = []
    for name in ("BOUNDARY", "DIEAREA"):
        if name not in layer_map:
            continue
        index = layout.find_layer(*layer_map[name])
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                misses.append(f"{name} shape {shape} is not a rectangle")
                continue
            outlines.append((name, shape.bbox()))
    if not outlines:
        fail(f"{options.gds}: no shape on the boundary layers of {options.layer_map} in {options.top}")
    for name, box in outlines:
        if box != lef_outline:
            misses.append(f"outline: GDS {name} {box_text(box, dbu)} against LEF SIZE {width} BY {height} ORIGIN {origin_x} {origin_y}")
    outline_text = f"LEF SIZE {width} BY {height}, ORIGIN {origin_x} {origin_y}{'' if macro['origin_given'] else ' (none given)'}; " \
        + ", ".join(f"GDS {name} {box_text(box, dbu)}" for name, box in outlines)
    def_pins = None
    if options.def_file:
        units, area, def_pins = read_def(options.def_file)
        def_box = [value / units for value in area]
        outline_text += f"; DEF DIEAREA {' '.join(f'{value:g}' for value in def_box)}"
        if kdb.Box(*(to_dbu(value, dbu, "DIEAREA") for value in def_box)) != lef_outline:
            misses.append(f"outline: DEF DIEAREA {' '.join(f'{value:g}' for value in def_box)} against LEF SIZE {width} BY {height}")
        for name in sorted(def_pins ^ set(macro["pins"]))[:20]:
            misses.append(f"pin {name}: {'in the DEF, not in the LEF' if name in def_pins else 'in the LEF, not in the DEF'}")

    # pin shapes of the GDS top cell, each named by the label on it or else by its net property
    metals = sorted({name for name in layer_map if re.fullmatch(r"M\d+", name) and f"{name}.PIN" in layer_map},
                    key=lambda name: int(name[1:]))
    pin_shapes = []
    for metal in metals:
        index = layout.find_layer(*layer_map[f"{metal}.PIN"])
        if index is None:
            continue
        grid = Grid(dbu)
        first = len(pin_shapes)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            prop = shape.property(1)
            pin_shapes.append({"layer": metal, "polygon": shape.polygon, "box": shape.bbox(),
                               "property": None if prop is None else str(prop), "labels": set()})
            grid.add(len(pin_shapes) - 1, shape.bbox())
        label_layers = [layout.find_layer(*layer_map[f"{metal}.LABEL"])] if f"{metal}.LABEL" in layer_map else []
        label_layers.append(index)
        for label_index in label_layers:
            if label_index is None:
                continue
            for shape in cell.shapes(label_index).each(kdb.Shapes.STexts):
                point = shape.text.trans.disp
                holders = [at for at in grid.at(point) if at >= first and pin_shapes[at]["box"].contains(point)
                           and pin_shapes[at]["polygon"].inside(point)]
                if not holders:
                    misses.append(f"label {shape.text.string} on {metal} at {um(point.x, dbu)} {um(point.y, dbu)} lies on no pin shape")
                for at in holders:
                    pin_shapes[at]["labels"].add(shape.text.string)
    gds_pins = {}
    for shape in pin_shapes:
        names = set(shape["labels"])
        if shape["property"] is not None and names and shape["property"] not in names:
            misses.append(f"pin shape {box_text(shape['box'], dbu)} on {shape['layer']}: label {'/'.join(sorted(names))}, net {shape['property']}")
        if not names and shape["property"] is not None:
            names = {shape["property"]}
        if len(names) != 1:
            misses.append(f"pin shape {box_text(shape['box'], dbu)} on {shape['layer']}: "
                          + ("no label or net name" if not names else f"several names {'/'.join(sorted(names))}"))
            continue
        name = names.pop()
        entry = gds_pins.setdefault((name, shape["layer"]), {"region": kdb.Region(), "labelled": False, "count": 0})
        entry["region"].insert(shape["polygon"])
        entry["labelled"] |= name in shape["labels"]
        entry["count"] += 1
    if not gds_pins:
        fail(f"{options.gds}: no pin shapes in {options.top}")

    # every LEF pin against the GDS
    lef_layers = {}
    counts = {"signal": {}, "supply": {}}
    by_pin = 0
    by_wire = 0
    rectangles = 0
    for name, pin in macro["pins"].items():
        kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        allowed = options.supply_layers if kind == "supply" else options.signal_layers
        layers = {}
        for layer, points in pin["shapes"]:
            polygon = kdb.Polygon([kdb.Point(to_dbu(x + origin_x, dbu, f"pin {name}"), to_dbu(y + origin_y, dbu, f"pin {name}"))
                                   for x, y in points])
            layers.setdefault(layer, []).append(polygon)
        for layer, polygons in sorted(layers.items()):
            rectangles += len(polygons)
            counts[kind][layer] = counts[kind].get(layer, 0) + 1
            lef_layers.setdefault(name, set()).add(layer)
            if layer not in allowed:
                misses.append(f"pin {name} ({kind}) on {layer}, outside the {kind} layers {','.join(sorted(allowed, key=lambda item: int(item[1:])))}")
            if f"{layer}.PIN" not in layer_map:
                misses.append(f"pin {name} on {layer}, which has no pin datatype in the layer map")
                continue
            entry = gds_pins.get((name, layer))
            if entry is None:
                misses.append(f"pin {name}: no pin shape on {layer} in the GDS")
                continue
            if not entry["labelled"]:
                misses.append(f"pin {name}: no label {name} on its pin shapes on {layer}")
            lef_region = kdb.Region()
            for polygon in polygons:
                lef_region.insert(polygon)
            outside = entry["region"] - lef_region
            if not outside.is_empty():
                misses.append(f"pin {name} on {layer}: GDS pin shape {box_text(outside.bbox(), dbu)} not in the LEF's rectangles")
            drawing = layout.find_layer(*layer_map[layer]) if layer in layer_map else None
            margin = to_dbu(options.wire_margin, dbu, "wire margin")
            for polygon in polygons:
                rest = kdb.Region(polygon) - entry["region"]
                if rest.is_empty():
                    by_pin += 1
                    continue
                window = polygon.bbox().enlarged(margin, margin)
                metal = entry["region"].dup()
                if drawing is not None:
                    metal += kdb.Region(cell.begin_shapes_rec_touching(drawing, window))
                joined = metal.merged().interacting(entry["region"])
                if (rest - joined).is_empty():
                    by_wire += 1
                else:
                    misses.append(f"pin {name} on {layer}: LEF rectangle {box_text(polygon.bbox(), dbu)} "
                                  f"neither on its pin shape nor on wire joined to it")

    # GDS pins the LEF lacks; supply shapes off the supply layers are no pins of the abstract
    left_out = {}
    for (name, layer), entry in sorted(gds_pins.items()):
        if name not in macro["pins"]:
            misses.append(f"GDS pin {name} on {layer} ({entry['count']} shapes) is not in the LEF")
        elif layer not in lef_layers.get(name, set()):
            if macro["pins"][name]["use"] in ("POWER", "GROUND") and layer not in options.supply_layers:
                left_out[layer] = left_out.get(layer, 0) + entry["count"]
            else:
                misses.append(f"GDS pin {name} has shapes on {layer}, where the LEF has none")

    signal = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"LEF {options.lef} against GDS {options.gds}, cell {options.top}")
    print(f"  outline: {outline_text}")
    print(f"  LEF pins: {len(macro['pins'])} ({signal} signal, {len(macro['pins']) - signal} supply), {rectangles} rectangles, "
          f"{macro['obstructions']} obstruction shapes read")
    for kind in ("signal", "supply"):
        layers = counts[kind]
        print(f"  {kind} pins by layer: " + ", ".join(f"{layer} {layers[layer]}" for layer in sorted(layers, key=lambda item: int(item[1:]))))
    print(f"  GDS pin shapes: {len(pin_shapes)} on {len({key[0] for key in gds_pins})} names")
    print(f"  LEF rectangles on their pin shape: {by_pin}, on wire joined to it: {by_wire}")
    if left_out:
        print("  GDS supply pin shapes off the supply layers, not in the abstract: "
              + ", ".join(f"{layer} {left_out[layer]}" for layer in sorted(left_out, key=lambda item: int(item[1:]))))
    if def_pins is not None:
        print(f"  DEF pins: {len(def_pins)}, the same names as the LEF: {'yes' if def_pins == set(macro['pins']) else 'no'}")
    for line in misses[:40]:
        print(f"  MISS {line}")
    if len(misses) > 40:
        print(f"  ... {len(misses) - 40} more")
    if misses:
        print(f"FAIL: {len(misses)} mismatches between {os.path.basename(options.lef)} and {os.path.basename(options.gds)}")
        return 1
    print(f"PASS: {os.path.basename(options.lef)} matches {os.path.basename(options.gds)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")
