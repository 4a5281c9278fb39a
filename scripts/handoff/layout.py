import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True, help="the kit's layer map")
parser.add_argument("--partition-gds", help="a partition's own GDS, to compare with its copy in --gds")
args = parser.parse_args()
failures = 0


def check(name, figure, limit, passed):
    global failures
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    if not passed:
        failures += 1


# abstract: size, origin and pin shapes; anything else than these statements stops the check
def read_lef(path):
    macro = None
    pins = {}
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if section == "obs":
            if key == "END":
                section = "macro"
            elif key not in ("LAYER", "RECT"):
                raise ValueError(f"{path}:{number}: unread line in OBS: {raw.strip()}")
            continue
        if pin is not None:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pins[pin]["rects"].append((layer, tuple(float(word) for word in words[1:5])))
            elif key in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][key.lower()] = words[1]
            elif key == "PORT" or (key == "END" and len(words) == 1):
                pass
            elif key == "END" and words[1] == pin:
                pin = None
            else:
                raise ValueError(f"{path}:{number}: unread line in PIN {pin}: {raw.strip()}")
            continue
        if key == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}: more than one MACRO")
            macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
            section = "macro"
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"rects": []}
        elif key == "OBS":
            section = "obs"
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY"):
            pass
        elif key == "END" and len(words) == 2 and words[1] in ("UNITS", "LIBRARY", macro and macro["name"]):
            pass
        else:
            raise ValueError(f"{path}:{number}: unread line: {raw.strip()}")
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, pins


def layer_map(path):
    text = open(path).read()
    mapping = {}
    for found in re.findall(r"layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found):
            mapping[name] = (int(layer), int(datatype))
    if "DIEAREA" not in mapping:
        raise ValueError(f"{path}: no layer map with DIEAREA")
    return mapping


def to_dbu(layout, box):
    return tuple(round(value / layout.dbu) for value in box)


def main():
    macro, pins = read_lef(args.lef)
    layers = layer_map(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(macro["name"])
    if cell is None:
        raise ValueError(f"{args.gds}: no cell {macro['name']}")
    if not cell.is_top():
        raise ValueError(f"{args.gds}: {macro['name']} is not the top cell")
    level = macro["name"]

    # outline
    x0, y0 = macro["origin"]
    width, height = macro["size"]
    outline = to_dbu(layout, (-x0, -y0, width - x0, height - y0))
    die_index = layout.find_layer(*layers["DIEAREA"])
    boxes = [] if die_index is None else [shape.box for shape in cell.shapes(die_index).each()]
    die = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    bbox = cell.bbox()
    check(f"outline_{level}", f"{width}x{height}", "lef=die_area=bounding_box",
          die == [outline] and (bbox.left, bbox.bottom, bbox.right, bbox.top) == outline)

    # pin shapes and labels of the top cell, by LEF layer name
    shapes = {}
    labels = {}
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if name.endswith(".PIN"):
            shapes[name[:-4]] = {(box.left, box.bottom, box.right, box.top)
                                 for box in (shape.box for shape in cell.shapes(index).each() if shape.is_box())}
        elif name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name[:-6], shape.text_pos.x, shape.text_pos.y))

    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    for name in missing[:10]:
        print(f"  pin {name} has no label in the GDS")
    for name in extra[:10]:
        print(f"  label {name} is no pin of the LEF")
    check(f"pin_names_{level}", len(missing) + len(extra), 0, not missing and not extra and pins)

    wrong = []
    for name, pin in sorted(pins.items()):
        rects = [(layer, to_dbu(layout, (x1 - x0, y1 - y0, x2 - x0, y2 - y0))) for layer, (x1, y1, x2, y2) in pin["rects"]]
        unmatched = [rect for rect in rects if rect[1] not in shapes.get(rect[0], set())]
        labelled = any(label_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for label_layer, x, y in labels.get(name, []) for layer, box in rects)
        if not rects or unmatched or not labelled:
            wrong.append(name)
            print(f"  pin {name}: {len(unmatched)} of {len(rects)} shapes not in the GDS, label {'in' if labelled else 'not in'} a shape")
    check(f"pin_shapes_{level}", len(wrong), 0, not wrong)
    print(f"{level}: {len(pins)} pins, {sum(len(pin['rects']) for pin in pins.values())} shapes")

    # the partition inside the top's GDS is the handed-off one
    if args.partition_gds:
        part = db.Layout()
        part.read(args.partition_gds)
        top = part.top_cell()
        copy = layout.cell(top.name)
        if copy is None:
            raise ValueError(f"{args.gds}: no cell {top.name}")
        differ = []
        for index in part.layer_indexes():
            info = part.get_info(index)
            other = layout.find_layer(info.layer, info.datatype)
            mine = top.shapes(index).size()
            theirs = 0 if other is None else copy.shapes(other).size()
            if mine != theirs:
                differ.append(f"{info.layer}/{info.datatype} {mine} against {theirs}")
        for line in differ[:10]:
            print(f"  {top.name} layer {line}")
        check(f"partition_in_{level}", len(differ), 0, not differ and copy.bbox() == top.bbox())


try:
    main()
except Exception as error:
    print(f"layout: {error}", file=sys.stderr)
    print("CHECK layout_read FAIL unread -")
    sys.exit(2)
sys.exit(1 if failures else 0)
