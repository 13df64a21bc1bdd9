#!/usr/bin/env python3
# ==========================================================================
# def_wires.py: routed signal wires of a DEF against the notch and layers
# ==========================================================================
"""Reads the NETS section of a DEF and reports each net whose routed wires
enter a keep-out box or use a layer outside a list.

Usage: def_wires.py DEF X1 Y1 X2 Y2 LAYER[,LAYER...]

The box is in microns. Output lines are

    NOTCH <net>            a wire, via or patch of the net lies inside the box
    LAYER <net> <layer>    the net is routed on a layer outside the list
    VIA <net> <via>        the net uses a via to the top metals
    WIRES <nets> <shapes>  summary, printed last when the section was read

Exit status 0 after a full read (whatever was found), 2 when the file
could not be read or a statement could not be parsed.
"""

import sys

KEYWORDS_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def fail(message):
    print(f"PARSE {message}")
    sys.exit(2)


def tokens_of(path):
    """Yields the tokens of the NETS section, and the distance units."""
    units = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "UNITS" and len(words) >= 4 and words[1] == "DISTANCE":
                    units = int(words[3])
                elif words[0] == "NETS":
                    if units is None:
                        fail("NETS section before UNITS DISTANCE MICRONS")
                    in_nets = True
                    yield ("UNITS", units)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                yield ("END", None)
                return
            for word in words:
                yield ("TOKEN", word)
    fail("no complete NETS section")


def main():
    if len(sys.argv) != 7:
        print(__doc__)
        sys.exit(2)
    path = sys.argv[1]
    try:
        box_um = [float(value) for value in sys.argv[2:6]]
    except ValueError:
        fail("box coordinates are not numbers")
    allowed = set(sys.argv[6].split(","))

    stream = tokens_of(path)
    kind, units = next(stream)
    if kind != "UNITS":
        fail("no units")
    x1, y1, x2, y2 = (value * units for value in box_um)

    def inside(ax, ay, bx, by):
        # Strict overlap with the open box
        return max(ax, bx) > x1 and min(ax, bx) < x2 and max(ay, by) > y1 and min(ay, by) < y2

    tokens = []
    ended = False
    for kind, value in stream:
        if kind == "END":
            ended = True
            break
        tokens.append(value)
    if not ended:
        fail("NETS section has no END NETS")

    nets = 0
    shapes = 0
    notch_nets = set()
    layer_nets = set()
    via_nets = set()
    net = None
    layer = None
    point = None
    i = 0
    count = len(tokens)

    def read_point(start):
        # ( x y [ext] ) with '*' for an unchanged coordinate
        if tokens[start] != "(":
            fail(f"net {net}: expected '(' at token {start}")
        end = start + 1
        while end < count and tokens[end] != ")":
            end += 1
        if end >= count:
            fail(f"net {net}: unclosed point")
        fields = tokens[start + 1:end]
        return fields, end + 1

    while i < count:
        token = tokens[i]
        if token == "-":
            net = tokens[i + 1]
            nets += 1
            layer = None
            point = None
            i += 2
            continue
        if token == ";":
            layer = None
            point = None
            i += 1
            continue
        if token == "+" and i + 1 < count and tokens[i + 1] in KEYWORDS_START - {"NEW"}:
            i += 1
            continue
        if token in KEYWORDS_START:
            if i + 1 >= count:
                fail(f"net {net}: {token} without a layer")
            layer = tokens[i + 1]
            point = None
            if layer not in allowed:
                layer_nets.add((net, layer))
            i += 2
            continue
        if layer is None:
            # Connections and other properties of the net
            i += 1
            continue
        if token in ("TAPER",):
            i += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
            continue
        if token == "VIRTUAL":
            fields, i = read_point(i + 1)
            point = None
            continue
        if token == "RECT":
            fields, i = read_point(i + 1)
            if point is None or len(fields) != 4:
                fail(f"net {net}: RECT without a point")
            try:
                dx1, dy1, dx2, dy2 = (int(field) for field in fields)
            except ValueError:
                fail(f"net {net}: RECT is not numeric")
            shapes += 1
            if inside(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2):
                notch_nets.add(net)
            continue
        if token == "(":
            fields, i = read_point(i)
            if len(fields) not in (2, 3):
                fail(f"net {net}: point with {len(fields)} fields")
            try:
                x = point[0] if fields[0] == "*" else int(fields[0])
                y = point[1] if fields[1] == "*" else int(fields[1])
            except (TypeError, ValueError):
                fail(f"net {net}: point '{' '.join(fields)}' cannot be read")
            if point is not None:
                shapes += 1
                if inside(point[0], point[1], x, y):
                    notch_nets.add(net)
            elif x1 < x < x2 and y1 < y < y2:
                notch_nets.add(net)
            point = (x, y)
            continue
        if token == "+":
            # A property after the routing, such as + USE
            layer = None
            point = None
            i += 1
            continue
        # A via at the current point
        if point is None:
            fail(f"net {net}: via {token} without a point")
        shapes += 1
        if token.lower().startswith("topvia"):
            via_nets.add((net, token))
        if x1 < point[0] < x2 and y1 < point[1] < y2:
            notch_nets.add(net)
        i += 1

    for name in sorted(notch_nets):
        print(f"NOTCH {name}")
    for name, layer_name in sorted(layer_nets):
        print(f"LAYER {name} {layer_name}")
    for name, via in sorted(via_nets):
        print(f"VIA {name} {via}")
    print(f"WIRES {nets} {shapes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
