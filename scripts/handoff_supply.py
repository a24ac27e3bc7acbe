import argparse
import re
import sys
import tomllib

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
# half a database unit of the LEF, so that a point on a rectangle's edge lies on it
EDGE = 0.0005


def read_supply_pins(path):
    """Use and rectangles by layer of every pin of the one macro of a LEF whose use is POWER or GROUND."""
    with open(path) as source:
        words = re.sub(r"#[^\n]*", "", source.read()).split()
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PIN":
            pin = words[index + 1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            index += 2
        elif pin is not None and word == "USE":
            pins[pin]["use"] = words[index + 1]
            index += 2
        elif pin is not None and word == "LAYER":
            layer = words[index + 1]
            index += 2
        elif pin is not None and word == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[index + 1:index + 5])))
            index += 5
        elif pin is not None and word == "END" and words[index + 1:index + 2] == [pin]:
            pin = None
            index += 2
        else:
            index += 1
    return {name: pin for name, pin in pins.items() if pin["use"] in RAILS.values()}


def covers(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    faults = []

    with open(arguments.bumps, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    pins = read_supply_pins(arguments.lef)

    # each rail a pin of its own name and use
    for rail, use in RAILS.items():
        if rail not in pins:
            faults.append(f"the LEF has no supply pin {rail}")
        elif pins[rail]["use"] != use:
            faults.append(f"supply pin {rail} is USE {pins[rail]['use']}, not {use}")

    # every feed point on a rectangle of its own rail's pin
    carrying = set()
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            faults.append(f"{arguments.bumps} has no feed point of {rail}")
        for layer, x, y in points:
            found = [(name, rectangle) for name, pin in sorted(pins.items()) for shape_layer, rectangle in pin["shapes"]
                     if shape_layer == layer and covers(rectangle, x, y)]
            own = [rectangle for name, rectangle in found if name == rail]
            if own:
                carrying.update((rail, rectangle) for rectangle in own)
            elif found:
                faults.append(f"{rail} feed point ({x}, {y}) on {layer} lies on a {found[0][0]} pin, not on {rail}")
            else:
                faults.append(f"{rail} feed point ({x}, {y}) on {layer} lies on no supply pin")

    for rail in RAILS:
        shapes = pins.get(rail, {}).get("shapes", [])
        layers = sorted({layer for layer, _ in shapes})
        print(f"{rail}: {len(sources.get(rail, []))} feed points, {len(shapes)} pin rectangles on {layers}, "
              f"{sum(1 for name, _ in carrying if name == rail)} of them carrying feed points")
    for text in faults:
        print(f"fault: {text}")
    print(f"prstx supply pins: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


sys.exit(main())
