# ============================================================================
# lef_pin_notch.py : clear a block abstract's obstructions off its pins
# ============================================================================
#
# Usage: python3 lef_pin_notch.py --clearance LAYER=UM ... [--def ROUTED.def
#        --tech-lef TECH.lef --cut-layer V4 ...] IN.lef OUT.lef
#
# The layout tool's abstract grows its obstructions over the signal pins on
# the block's edge. The obstruction counts as wide metal, so a wire that
# lands on a pin from outside breaks the wide spacing and the end-of-line
# keep-out against it. Each obstruction rectangle on a pin's layer loses a
# notch that holds the pin, widened by the layer's clearance on every side
# and run out to the block's edge. Supply pins and everything else are
# copied unchanged.
#
# The abstract has no via layers, so inside a notch the top's router could
# drop a via onto the pin beside one of the block's own vias (V4.S.1-2-3 at
# the pins' ends). With the routed DEF given, every cut of the named layers
# that stands within reach of a notch goes into the obstructions as it is.

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def subtract(rect, hole):
    """Pieces of rect outside hole."""
    x0, y0, x1, y1 = rect
    h0, i0, h1, i1 = hole
    if h1 <= x0 or h0 >= x1 or i1 <= y0 or i0 >= y1:
        return [rect]
    pieces = []
    if y0 < i0:
        pieces.append((x0, y0, x1, i0))
    if i1 < y1:
        pieces.append((x0, i1, x1, y1))
    top = min(y1, i1)
    bottom = max(y0, i0)
    if x0 < h0:
        pieces.append((x0, bottom, h0, top))
    if h1 < x1:
        pieces.append((h1, bottom, x1, top))
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def notch(pin, clearance, width, height):
    """The pin widened by the clearance and run out to its nearest edge."""
    x0, y0, x1, y1 = pin
    edges = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    side = min(edges, key=edges.get)
    x0, y0, x1, y1 = x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance
    if side == "south":
        y0 = -1.0
    elif side == "north":
        y1 = height + 1.0
    elif side == "west":
        x0 = -1.0
    else:
        x1 = width + 1.0
    return (x0, y0, x1, y1)


def read_pins(lines):
    """Signal pin rectangles by layer, and the block's size."""
    width = height = None
    pins = {}
    section = None
    layer = None
    for line in lines:
        stripped = line.strip()
        match = SIZE.match(line)
        if match:
            width, height = float(match.group(1)), float(match.group(2))
        if stripped.startswith("PIN "):
            section = "pin"
        elif section == "pin" and stripped.startswith("USE ") and stripped.split()[1] in ("POWER", "GROUND"):
            section = "supply"
        elif stripped.startswith("END ") and section in ("pin", "supply"):
            section = None
        elif stripped.startswith("OBS"):
            section = "obs"
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin":
            pins.setdefault(layer, []).append(tuple(float(value) for value in match.groups()[1:]))
    return pins, width, height


# ----------------------------------------------------------------------------
# Cuts of the routed block
# ----------------------------------------------------------------------------
def read_tech_vias(path, cut_layers):
    """Cut rectangles of the technology's fixed vias, in microns."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        elif name and words[:1] == ["RECT"] and layer in cut_layers:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            vias[name].append((layer, x0, y0, x1, y1))
    return vias


def def_statements(text, section):
    """Statements of a DEF section, each without its ending semicolon."""
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END " + section, start.end())
    return text[start.end():end].split(";")


def read_def_vias(text, units, cut_layers):
    """Cut rectangles of the DEF's own vias, in microns."""
    vias = {}
    for statement in def_statements(text, "VIAS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        cuts = []
        if "VIARULE" in words:
            field = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    values = []
                    index += 2
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    field[key] = values
                else:
                    index += 1
            cut_layer = field["LAYERS"][1]
            if cut_layer in cut_layers:
                width, height = (float(value) for value in field["CUTSIZE"])
                space_x, space_y = (float(value) for value in field["CUTSPACING"])
                rows, columns = (int(value) for value in field["ROWCOL"])
                origin_x, origin_y = (float(value) for value in field.get("ORIGIN", ["0", "0"]))
                span_x = columns * width + (columns - 1) * space_x
                span_y = rows * height + (rows - 1) * space_y
                for row in range(rows):
                    for column in range(columns):
                        x0 = origin_x - span_x / 2 + column * (width + space_x)
                        y0 = origin_y - span_y / 2 + row * (height + space_y)
                        cuts.append((cut_layer, x0 / units, y0 / units, (x0 + width) / units, (y0 + height) / units))
        else:
            for layer, x0, y0, x1, y1 in re.findall(
                    r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                if layer in cut_layers:
                    cuts.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
        vias[name] = cuts
    return vias


def routed_cuts(def_path, tech_lef, cut_layers):
    """Every cut of the given layers in the block's nets and supply nets."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    vias = read_tech_vias(tech_lef, cut_layers)
    vias.update(read_def_vias(text, units, cut_layers))
    cuts = []
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(text, section):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            x = y = None
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) >= 2 and values[0] != "PIN" and len(values) <= 3:
                        try:
                            x = x if values[0] == "*" else int(values[0])
                            y = y if values[1] == "*" else int(values[1])
                        except ValueError:
                            pass
                    index = close + 1
                    continue
                if word in vias and x is not None:
                    repeat_x = repeat_y = 1
                    step_x = step_y = 0
                    if index + 6 < len(words) and words[index + 1] == "DO":
                        repeat_x, repeat_y = int(words[index + 2]), int(words[index + 4])
                        step_x, step_y = int(words[index + 6]), int(words[index + 7])
                    for column in range(repeat_x):
                        for row in range(repeat_y):
                            left = (x + column * step_x) / units
                            bottom = (y + row * step_y) / units
                            for layer, x0, y0, x1, y1 in vias[word]:
                                cuts.append((layer, left + x0, bottom + y0, left + x1, bottom + y1))
                index += 1
    return cuts


def near(rect, zone, reach):
    x0, y0, x1, y1 = rect
    z0, w0, z1, w1 = zone
    return x0 < z1 + reach and x1 > z0 - reach and y0 < w1 + reach and y1 > w0 - reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clearance", action="append", default=[], help="LAYER=UM")
    parser.add_argument("--def", dest="routed", help="routed DEF of the block")
    parser.add_argument("--tech-lef", help="technology LEF with the fixed vias")
    parser.add_argument("--cut-layer", action="append", default=[], help="via layer to carry over")
    parser.add_argument("--cut-reach", type=float, default=0.1, help="um beyond a notch")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    clearance = {}
    for item in args.clearance:
        layer, value = item.split("=")
        clearance[layer] = float(value)

    lines = open(args.source).read().splitlines()
    pins, width, height = read_pins(lines)
    if width is None or not any(line.strip() == "OBS" for line in lines) or not pins:
        sys.exit("lef_pin_notch: no SIZE, OBS or signal pin in the source")

    extra = []
    if args.routed:
        zones = [notch(pin, clearance[layer], width, height)
                 for layer in pins if layer in clearance for pin in pins[layer]]
        cuts = routed_cuts(args.routed, args.tech_lef, set(args.cut_layer))
        if not cuts:
            sys.exit("lef_pin_notch: no cut of %s in %s" % (" ".join(args.cut_layer), args.routed))
        extra = sorted({cut for cut in cuts if any(near(cut[1:], zone, args.cut_reach) for zone in zones)})
        print(f"lef_pin_notch: {len(cuts)} cuts on {' '.join(args.cut_layer)}, {len(extra)} within reach of a notch")

    out = []
    in_obs = False
    layer = None
    notched = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif stripped == "END" and in_obs:
            in_obs = False
            for cut_layer in sorted({cut[0] for cut in extra}):
                out.append(f"    LAYER {cut_layer} ;")
                for cut in extra:
                    if cut[0] == cut_layer:
                        out.append(f"     RECT  {cut[1]:.4f} {cut[2]:.4f} {cut[3]:.4f} {cut[4]:.4f} ;")
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and in_obs and layer in pins and layer in clearance:
            original = tuple(float(value) for value in match.groups()[1:])
            pieces = [original]
            for pin in pins[layer]:
                hole = notch(pin, clearance[layer], width, height)
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
            if pieces != [original]:
                notched += 1
            for piece in pieces:
                out.append(f"{match.group(1)}RECT  {piece[0]:.4f} {piece[1]:.4f} {piece[2]:.4f} {piece[3]:.4f} ;")
            continue
        out.append(line)

    with open(args.target, "w") as target:
        target.write("\n".join(out) + "\n")
    count = sum(len(shapes) for shapes in pins.values())
    print(f"lef_pin_notch: {count} signal pin shapes, {notched} obstruction rectangles notched")


if __name__ == "__main__":
    main()
