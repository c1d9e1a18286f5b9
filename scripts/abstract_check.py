import argparse
import re
import sys
from collections import defaultdict

SUPPLY_LAYER = "M9"
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]

# DEF pin shapes are given about the pin's placement point and turn with its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# LEF
def read_lef(path, macro_name):
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    statements = [statement.split() for statement in re.split(r";|\n", text)]
    statements = [words for words in statements if words]

    units = 1000
    macro = None
    pin = None
    section = None
    layer = None
    for words in statements:
        keyword = words[0]
        if keyword == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif keyword == "MACRO":
            if words[1] == macro_name:
                macro = {"size": None, "pins": {}, "obstructions": defaultdict(list)}
        elif macro is None:
            continue
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            fail(f"{path}: the abstract's origin is not at 0 0")
        elif keyword == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(round(float(value) * units) for value in words[-4:])
            if section == "port":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"][layer].append(box)
            else:
                fail(f"{path}: RECT outside a port or OBS")
        elif keyword in ("POLYGON", "VIA"):
            fail(f"{path}: {keyword} in the abstract is not read by this check")
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
                section = None
            elif words[1] == macro_name:
                return units, macro
        elif keyword == "END" and section == "port":
            section = "pin"
        elif keyword == "END" and section == "obs":
            section = None
    fail(f"{path}: no complete MACRO {macro_name}")


# DEF
def def_sections(path):
    """The units, die, pins and blockages of a DEF, read without its components and nets."""
    units = die = None
    pins = []
    blockages = []
    target = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    fail(f"{path}: die area is not a rectangle")
                die = tuple(points)
            elif words[0] == "PINS":
                target = pins
            elif words[0] == "BLOCKAGES":
                target = blockages
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "BLOCKAGES"):
                target = None
                if words[1] == "BLOCKAGES":
                    break
            elif target is not None:
                target.append(line)
            elif words[0] == "COMPONENTS" and pins:
                break
    if units is None or die is None or not pins:
        fail(f"{path}: units, die area or pins not found")
    return units, die, " ".join(pins), " ".join(blockages)


def def_pins(text):
    found = {}
    for entry in text.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"DEF pin entry not read: {entry.strip()[:80]}")
        name = words[1]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                ports.append({"layers": [], "at": None})
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                shape = words[index:index + 8]
                if [shape[0], shape[3], shape[4], shape[7]] != ["(", ")", "(", ")"]:
                    fail(f"DEF pin {name}: shape on {layer} not read")
                if not ports:
                    ports.append({"layers": [], "at": None})
                ports[-1]["layers"].append((layer, [int(shape[1]), int(shape[2]), int(shape[5]), int(shape[6])]))
                index += 7
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"layers": [], "at": None})
                x, y = int(words[index + 2]), int(words[index + 3])
                ports[-1]["at"] = (x, y, words[index + 5])
            elif word in ("POLYGON", "VIA"):
                fail(f"DEF pin {name}: {word} is not read by this check")
            index += 1
        for port in ports:
            if port["at"] is None:
                fail(f"DEF pin {name} is not placed")
            x, y, orientation = port["at"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["layers"]:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        found[name] = pin
    return found


def def_layer_blockages(text):
    found = defaultdict(list)
    for entry in text.split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if len(words) >= 2 and words[0] == "-" and words[1] == "LAYER":
            numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
            found[words[2]].append(tuple(numbers[-4:]))
    return found


# GEOMETRY
def edges(box, die):
    x1, y1, x2, y2 = box
    touched = []
    for name, hit in (("west", x1 == die[0]), ("east", x2 == die[2]), ("south", y1 == die[1]), ("north", y2 == die[3])):
        if hit:
            touched.append(name)
    return "+".join(touched) or "inside"


def covered(square, boxes):
    """Whether the union of boxes covers the square, on the grid of all their edges."""
    xs = sorted({square[0], square[2], *[b[0] for b in boxes], *[b[2] for b in boxes]})
    ys = sorted({square[1], square[3], *[b[1] for b in boxes], *[b[3] for b in boxes]})
    xs = [x for x in xs if square[0] <= x <= square[2]]
    ys = [y for y in ys if square[1] <= y <= square[3]]
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(b[0] <= left and right <= b[2] and b[1] <= bottom and top <= b[3] for b in boxes):
                return False
    return True


def microns(box, units):
    return "(" + " ".join(f"{value / units:g}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Holds the block's LEF abstract to its routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    lef_units, macro = read_lef(args.lef, args.design)
    def_units, die, pin_text, blockage_text = def_sections(args.def_file)
    if lef_units != def_units:
        fail(f"LEF counts {lef_units} units a micron, the DEF {def_units}")
    units = def_units
    mismatches = []

    # DIE
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"die: LEF {macro['size'][0] / units:g} x {macro['size'][1] / units:g} um, "
          f"DEF {die_size[0] / units:g} x {die_size[1] / units:g} um")
    if die[:2] != (0, 0):
        mismatches.append(f"DEF die starts at {die[:2]}, not at the LEF's origin")
    if macro["size"] != die_size:
        mismatches.append("die size differs")

    # PINS
    lef_pins = macro["pins"]
    def_pins_found = def_pins(pin_text)
    print(f"pins: LEF {len(lef_pins)}, DEF {len(def_pins_found)}")
    for name in sorted(set(def_pins_found) - set(lef_pins)):
        mismatches.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins_found)):
        mismatches.append(f"pin {name} is in the LEF only")

    edge_counts = defaultdict(int)
    for name in sorted(set(lef_pins) & set(def_pins_found)):
        lef_pin = lef_pins[name]
        def_pin = def_pins_found[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                mismatches.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            lef_text = ", ".join(f"{layer} {microns(box, units)} {edges(box, die)}" for layer, box in lef_shapes)
            def_text = ", ".join(f"{layer} {microns(box, units)} {edges(box, die)}" for layer, box in def_shapes)
            mismatches.append(f"pin {name}: LEF {lef_text or 'no shape'}; DEF {def_text or 'no shape'}")
        if def_pin["use"] == "SIGNAL":
            for layer, box in def_shapes:
                edge_counts[(edges(box, die), layer)] += 1
    for (edge, layer), count in sorted(edge_counts.items()):
        print(f"signal pin shapes in the DEF on the {edge} edge, {layer}: {count}")

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None:
            mismatches.append(f"supply pin {name} is missing from the LEF")
            continue
        layers = sorted({layer for layer, box in pin["shapes"]})
        print(f"supply {name}: {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'} in the LEF, "
              f"{len(def_pins_found.get(name, {}).get('shapes', []))} in the DEF")
        if pin["use"] != use:
            mismatches.append(f"supply pin {name} has USE {pin['use']}")
        if not pin["shapes"] or layers != [SUPPLY_LAYER]:
            mismatches.append(f"supply pin {name} is not on {SUPPLY_LAYER} alone")

    # KEEP-OUT
    # The square is the DEF's routing blockage at the south-east corner, on each layer below M5. The
    # modem routes its sense lines there, so the LEF must leave the square open on those layers and
    # obstruct the rest of the die.
    blockages = def_layer_blockages(blockage_text)
    for layer in KEEPOUT_LAYERS:
        squares = [box for box in blockages.get(layer, []) if box[2] == die[2] and box[1] == die[1]]
        if not squares:
            mismatches.append(f"the DEF has no {layer} blockage at the south-east corner")
            continue
        obstructions = macro["obstructions"].get(layer, [])
        for square in squares:
            inside = [box for box in obstructions
                      if box[0] < square[2] and square[0] < box[2] and box[1] < square[3] and square[1] < box[3]]
            rest = [(die[0], die[1], square[0], die[3]), (square[0], square[3], die[2], die[3])]
            outside = all(covered(part, obstructions) for part in rest)
            print(f"keep-out {layer} {microns(square, units)}: {len(inside)} LEF obstructions inside it, "
                  f"rest of the die {'covered' if outside else 'not covered'}")
            if inside:
                mismatches.append(f"keep-out on {layer} is obstructed in the LEF")
            if not outside:
                mismatches.append(f"the die outside the keep-out is not obstructed on {layer} in the LEF")

    for line in mismatches:
        print(f"mismatch: {line}")
    if mismatches:
        fail(f"{len(mismatches)} differences between {args.lef} and {args.def_file}")
    print(f"PASS: {args.lef} matches {args.def_file}")


if __name__ == "__main__":
    main()
