import re
import sys

PIN_DEPTH = 600
HALF_WIDTH = {"M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def read_block_pins(path):
    pins = []
    with open(path) as stream:
        for line in stream:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            words = [word.strip("{}") for word in words]
            name, net, layer = words[:3]
            box = tuple(int(value) for value in words[3:7])
            pins.append((name, net, layer, box))
    return pins


# A path keeps its layer until a via, which moves it to the via's other
# layer. A RECT patch counts as a wire of its own extent.
def route_segments(net, route):
    tokens = re.findall(r"\([^)]*\)|\S+", route)
    layer = tokens[0]
    x = y = None
    segments = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            new_x = x if values[0] == "*" else int(values[0])
            new_y = y if values[1] == "*" else int(values[1])
            if x is not None and (new_x, new_y) != (x, y):
                segments.append((layer, (x, y), (new_x, new_y)))
            x, y = new_x, new_y
        elif token == "RECT":
            left, bottom, right, top = (int(value) for value in tokens[index + 1].strip("()").split())
            segments.append((layer, (x + left, y + bottom), (x + right, y + top)))
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif token == "TAPER":
            pass
        else:
            match = re.match(r"VIA(\d)(\d)", token)
            if not match:
                sys.exit(f"net {net}: cannot read route token {token}")
            lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
            layer = upper if layer == lower else lower
        index += 1
    return segments


def read_def_nets(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        terminals = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
        segments = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            segments += route_segments(name, route)
        nets[name] = (terminals, segments)
    return nets


def overlaps(segment, box):
    layer, (x0, y0), (x1, y1) = segment
    half = HALF_WIDTH.get(layer, 20)
    left, right = min(x0, x1) - half, max(x0, x1) + half
    bottom, top = min(y0, y1) - half, max(y0, y1) + half
    return left < box[2] and right > box[0] and bottom < box[3] and top > box[1]


def main():
    pins_file, def_file = sys.argv[1:3]
    pins = read_block_pins(pins_file)
    outline = [box for name, net, layer, box in pins if name == "outline"]
    pins = [pin for pin in pins if pin[0] != "outline"]
    if len(outline) != 1:
        sys.exit(f"{pins_file}: no block outline")
    nets = read_def_nets(def_file)

    # WIRES OVER THE BLOCK
    # Only the last 0.5 um of a pin lies inside the outline, so a wire that
    # goes further in runs over the block.
    left, bottom, right, top = outline[0]
    inner = (left + PIN_DEPTH, bottom, right - PIN_DEPTH, top)
    over = sorted({f"{net} on {segment[0]}" for net, (terminals, segments) in nets.items()
                   for segment in segments if overlaps(segment, inner)})

    # BLOCK PINS
    unreached = []
    for name, net, layer, box in pins:
        if net == "-" or net not in nets:
            unreached.append(f"{name} (no net)")
            continue
        if not any(segment[0] == layer and overlaps(segment, box) for segment in nets[net][1]):
            unreached.append(name)

    # UNROUTED NETS
    unrouted = [name for name, (terminals, segments) in nets.items() if terminals >= 2 and not segments]

    print(f"PIN REACH {len(pins) - len(unreached)} of {len(pins)} block pins reached by a wire on their own layer")
    print(f"PIN REACH {len(unrouted)} of {len(nets)} nets with two or more terminals have no route")
    print(f"PIN REACH {len(over)} nets run over the block's outline")
    for line in over[:20]:
        print(f"PIN REACH over the block: {line}")
    for name in unreached[:20]:
        print(f"PIN REACH unreached {name}")
    for name in unrouted[:20]:
        print(f"PIN REACH unrouted {name}")
    if unreached or unrouted or over or not pins:
        sys.exit(1)


if __name__ == "__main__":
    main()
