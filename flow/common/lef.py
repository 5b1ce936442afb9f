"""Reads the abstract of one macro from a LEF file."""


def read_abstract(path):
    """Macro name, size (um) and {pin: {direction, use, rects}} of a one-macro abstract.

    Each rectangle is (layer, x0, y0, x1, y1) in um. Obstructions are left out.
    """
    name = size = None
    pins = {}
    pin = layer = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs:
                in_obs = False
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and not in_obs:
                pins[pin]["rects"].append((layer, *(float(word) for word in words[1:5])))
    return name, size, pins


def read_obstructions(path, layer_name):
    """Rectangles of one layer in the OBS section of a one-macro abstract, in um, sorted."""
    rects = []
    in_obs = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "OBS":
                in_obs = True
            elif in_obs and words and words[0] in ("END", "LAYER"):
                in_obs = words[0] == "LAYER"
                layer = words[1] if words[0] == "LAYER" else None
            elif in_obs and words and words[0] == "RECT" and layer == layer_name:
                rects.append(tuple(float(word) for word in words[1:5]))
    return sorted(rects)
