import re
import sys

LAYER = "M9"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    sys.exit(f"supply_pins: {message}")


def microns(value, units):
    return f"{int(value) / units:.3f}".rstrip("0").rstrip(".")


def read_straps(path):
    """Every supply strap of the layer in the special nets of a DEF, as LEF rectangles."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        fail(f"{path} has no special nets")
    straps = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        if net not in RAILS:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"\b{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) // 2
            if x0 == x1:
                box = (int(x0) - half, min(int(y0), int(y1)), int(x0) + half, max(int(y0), int(y1)))
            elif y0 == y1:
                box = (min(int(x0), int(x1)), int(y0) - half, max(int(x0), int(x1)), int(y0) + half)
            else:
                fail(f"a {LAYER} strap of {net} is neither vertical nor horizontal")
            straps.setdefault(net, []).append(" ".join(microns(value, units) for value in box))
    return straps


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: supply_pins.py WRITTEN.lef FINAL.def OUT.lef")
    lines = open(sys.argv[1]).read().split("\n")
    straps = read_straps(sys.argv[2])

    # the writer's supply pins, each one port on the layer, whose rectangles must be straps of the DEF; they go
    # after the signal pins, where the writer puts them unless the database was read back from a DEF
    output = []
    supply_blocks = []
    macro = None
    pin = None
    layer = None
    written = []
    added = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if words[:1] == ["OBS"] or (macro and words == ["END", macro]):
            output.extend(supply_blocks)
            supply_blocks = []
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] in RAILS else None
            written = []
            if pin:
                rail_start = len(output)
        elif pin and words[:1] == ["USE"] and words[1] != RAILS[pin]:
            fail(f"pin {pin} is USE {words[1]}, not {RAILS[pin]}")
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            box = " ".join(words[1:5])
            if layer != LAYER or box not in straps.get(pin, []):
                fail(f"pin {pin} has a {layer} rectangle {box} that is no {LAYER} strap of the DEF")
            written.append(box)
        elif pin and words == ["END"] and layer == LAYER:
            if pin in added:
                fail(f"pin {pin} has more than one {LAYER} port")
            indent = output[-1][:len(output[-1]) - len(output[-1].lstrip())]
            added[pin] = sorted((box for box in straps.get(pin, []) if box not in written),
                                key=lambda box: [float(value) for value in box.split()[1::-1]])
            output.extend(f"{indent}RECT  {box} ;" for box in added[pin])
            layer = None
        elif words[:2] == ["END", pin]:
            output.append(line)
            supply_blocks.extend(output[rail_start:])
            del output[rail_start:]
            pin = None
            continue
        output.append(line)
    if supply_blocks:
        fail("the LEF has supply pins but no OBS or END of its macro after them")

    for net in RAILS:
        if net not in added:
            fail(f"the LEF has no {LAYER} port of pin {net}")
        if not straps.get(net):
            fail(f"the DEF has no {LAYER} strap of {net}")
        print(f"supply_pins: {net} {len(straps[net])} {LAYER} straps, {len(added[net])} added to the writer's "
              f"{len(straps[net]) - len(added[net])}")
    output.insert(1, f"# supply pins: every {LAYER} strap of {', '.join(RAILS)} in the final DEF, added by "
                     "scripts/supply_pins.py")
    open(sys.argv[3], "w").write("\n".join(output))


main()
