"""Abstract pins against the routed block and the GDS."""
import os
import re
import sys

# One unit of the abstract's database (0.001 um): the LEF, the database and the GDS are written from the same
# shapes, so any difference beyond rounding is a real one
TOLERANCE_UM = 0.001
SHOWN = 10


def say(text):
    print(f"abstract_pins: {text}", flush=True)


def require(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        say(f"FAIL missing input {path}")
        sys.exit(1)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise ValueError(f"line {number}: cannot read '{line.strip()}'")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if not match:
                    raise ValueError(f"line {number}: cannot read '{line.strip()}'")
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in match.groups())))
            elif words[0] not in ("DIRECTION", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA"):
                raise ValueError(f"line {number}: unexpected '{line.strip()}' in pin {pin}")
    return size, pins


def read_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size = ((die.xMax() - die.xMin()) / unit, (die.yMax() - die.yMin()) / unit)
    origin = (die.xMin() / unit, die.yMin() / unit)
    pins = {}
    for term in block.getBTerms():
        shapes = []
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(),
                               tuple(value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
        pins[term.getName()] = {"use": term.getSigType(), "shapes": shapes}
    return size, origin, pins


def read_gds(path, layer_map):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    names = {}
    for name, (number, datatype) in layer_map.items():
        names[(number, datatype)] = name
    outline = None
    shapes = []
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == layer_map.get("DIEAREA"):
            for shape in top.shapes(index).each():
                box = shape.bbox()
                outline = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
        name = names.get(key, "")
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons):
                box = shape.bbox()
                shapes.append((name[:-4], (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)))
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                position = shape.text_pos
                labels.append((name[:-6], shape.text_string, position.x * unit, position.y * unit))
    return outline, shapes, labels


def read_layer_map(path):
    with open(path) as tech:
        text = tech.read()
    entries = re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise ValueError(f"no layer map in {path}")
    return {name: (int(number), int(datatype)) for name, number, datatype in entries}


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def same_shapes(first, second):
    remaining = list(second)
    for layer, box in first:
        match = next((item for item in remaining if item[0] == layer and same_box(item[1], box)), None)
        if match is None:
            return False
        remaining.remove(match)
    return not remaining


def main():
    handoff = os.environ.get("HANDOFF_DIR", "")
    lef_path = os.environ.get("ABSTRACT_LEF") or os.path.join(handoff, "elvan_d2d.lef")
    gds_path = os.environ.get("ABSTRACT_GDS") or os.path.join(handoff, "elvan_d2d.gds")
    odb_path = os.environ.get("HANDOFF_ODB", "")
    platform = os.environ.get("PLATFORM_DIR", "")
    tech_path = os.environ.get("KLAYOUT_TECH_FILE") or os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (lef_path, gds_path, odb_path, tech_path):
        require(path)
    failures = []

    # Read the three views
    say(f"reading {lef_path}")
    try:
        lef_size, lef_pins = read_lef(lef_path)
    except ValueError as error:
        say(f"FAIL cannot read the abstract, {error}")
        sys.exit(1)
    if lef_size is None:
        say("FAIL the abstract has no SIZE")
        sys.exit(1)
    say(f"reading {odb_path}")
    die_size, die_origin, odb_pins = read_database(odb_path)
    say(f"reading {gds_path}")
    gds_outline, gds_shapes, gds_labels = read_gds(gds_path, read_layer_map(tech_path))
    say(f"abstract SIZE {lef_size[0]:.3f} x {lef_size[1]:.3f} um, {len(lef_pins)} pins")
    say(f"database die {die_size[0]:.3f} x {die_size[1]:.3f} um at {die_origin}, {len(odb_pins)} pins")
    if gds_outline is None:
        say("FAIL the GDS has no DIEAREA shape")
        sys.exit(1)
    say(f"GDS outline {gds_outline[2] - gds_outline[0]:.3f} x {gds_outline[3] - gds_outline[1]:.3f} um, "
        f"{len(gds_shapes)} pin shapes, {len(gds_labels)} labels")

    # Compare the sizes
    if die_origin != (0.0, 0.0):
        failures.append(f"size: the die starts at {die_origin}, not at the origin of the abstract")
    if not same_box((0, 0) + lef_size, (0, 0) + die_size):
        failures.append(f"size: abstract {lef_size} um against database die {die_size} um")
    if not same_box((0, 0) + lef_size, gds_outline):
        failures.append(f"size: abstract {lef_size} um against GDS outline {gds_outline} um")

    # Compare the pin names
    gds_names = {label for _, label, _, _ in gds_labels}
    for name, other, names in (("database", "abstract", set(odb_pins) - set(lef_pins)),
                               ("abstract", "database", set(lef_pins) - set(odb_pins)),
                               ("abstract", "GDS", set(lef_pins) - gds_names),
                               ("GDS", "abstract", gds_names - set(lef_pins))):
        if names:
            failures.append(f"pins: {len(names)} pins of the {name} missing in the {other}, "
                            f"for example {sorted(names)[:SHOWN]}")

    # Compare each pin's layers and boxes with the database
    moved = []
    for name in sorted(set(lef_pins) & set(odb_pins)):
        if not same_shapes(lef_pins[name]["shapes"], odb_pins[name]["shapes"]):
            moved.append(f"{name} abstract {lef_pins[name]['shapes']} database {odb_pins[name]['shapes']}")
        elif not lef_pins[name]["shapes"]:
            moved.append(f"{name} has no shape")
    if moved:
        failures.append(f"pin shapes: {len(moved)} pins differ from the database: {moved[:SHOWN]}")

    # Compare with the GDS, signal pins by their label and supply pins as a set per layer
    labelled = {}
    for layer, label, x, y in gds_labels:
        under = [shape for shape in gds_shapes
                 if shape[0] == layer and shape[1][0] <= x <= shape[1][2] and shape[1][1] <= y <= shape[1][3]]
        labelled.setdefault(label, []).extend(under)
    mismatched = []
    supply_shapes = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            supply_shapes.extend(pin["shapes"])
            continue
        if name in gds_names and not same_shapes(pin["shapes"], labelled.get(name, [])):
            mismatched.append(f"{name} abstract {pin['shapes']} GDS {labelled.get(name, [])}")
    if mismatched:
        failures.append(f"pin shapes: {len(mismatched)} pins differ from the GDS: {mismatched[:SHOWN]}")
    supply_layers = {layer for layer, _ in supply_shapes}
    gds_supply = [shape for shape in gds_shapes if shape[0] in supply_layers]
    if not same_shapes(supply_shapes, gds_supply):
        failures.append(f"supply pins: {len(supply_shapes)} abstract shapes on {sorted(supply_layers)} against "
                        f"{len(gds_supply)} GDS pin shapes")

    # Report
    layers = {}
    for pin in lef_pins.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    say(f"abstract pin shapes by layer {dict(sorted(layers.items()))}, tolerance {TOLERANCE_UM} um")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say(f"PASS {len(lef_pins)} pins and the size agree with the database and the GDS")


main()
