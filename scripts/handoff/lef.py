"""LEF abstract reader"""

import sys


def read_macro(path, name):
    """Return (width, height, pins) of one macro, pins as {name: {direction, use, shapes}}."""
    width = height = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if keyword == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and pin is not None:
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                if len(values) != 4:
                    sys.exit(f"{path}:{number}: cannot read this rectangle: {line.strip()}")
                pin["shapes"].append((layer, *values))
            elif keyword == "END" and len(words) > 1:
                if words[1] == name:
                    break
                if words[1] in pins:
                    pin = None
            elif keyword == "OBS":
                pin = None
    if width is None:
        sys.exit(f"{path}: no macro {name} with a size")
    if not pins:
        sys.exit(f"{path}: macro {name} has no pins")
    for pin_name, pin in pins.items():
        if not pin["shapes"]:
            sys.exit(f"{path}: pin {pin_name} of {name} has no shape")
    return width, height, pins


def edge_of(shape, width, height, margin=0.1):
    """Name the edge of the macro that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    if y1 >= height - margin:
        return "north"
    if y0 <= margin:
        return "south"
    if x0 <= margin:
        return "west"
    if x1 >= width - margin:
        return "east"
    return None
