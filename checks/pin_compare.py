#!/usr/bin/env python3
"""Pin positions of two outline revisions of one level, compared from each die's north-west corner."""

import argparse
import re
import sys

EDGE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west", "-": "none"}
EDGE_ORDER = {"N": 0, "E": 1, "S": 2, "W": 3, "-": 4}

# Pin shape orientation, as (x, y) -> (x', y') about the placement point
ORIENT_TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# Pin options that do not bear on the shapes, antenna data included
SKIPPED_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}

QUOTED_OR_WORD = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []
        self.faults = []
        self.edge = "-"
        self.layer = "-"
        self.box = None

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


def statements(handle, path):
    """Yield (line number, tokens) of each statement, from the file's start to END PINS.

    END lines carry no semicolon, so each is taken as a statement of its own.
    """
    tokens = []
    start = None
    for number, line in enumerate(handle, 1):
        words = QUOTED_OR_WORD.findall(line) if '"' in line else line.split()
        if "#" in line:
            for position, word in enumerate(words):
                if word.startswith("#"):
                    words = words[:position]
                    break
        if not words:
            continue
        if not tokens and words[0] == "END":
            yield number, words
            if words[1:2] == ["PINS"]:
                return
            continue
        if start is None:
            start = number
        for word in words:
            if word.endswith(";") and not word.startswith('"'):
                if word != ";":
                    tokens.append(word[:-1])
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(word)
    if tokens:
        raise DefError(f"{path}: unterminated statement from line {start}")


def read_point(tokens, index, where):
    """Point of the '( x y )' group at tokens[index], with the index after it."""
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except (IndexError, ValueError):
        raise DefError(f"{where}: expected '( x y )' at '{' '.join(tokens[index:index + 4])}'")


def parse_pin(tokens, where):
    if len(tokens) < 2:
        raise DefError(f"{where}: pin without a name")
    pin = Pin(tokens[1])
    ports = []
    port = {"shapes": [], "place": None}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: pin {pin.name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword in SKIPPED_OPTIONS or keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif keyword == "PORT":
            if port["shapes"] or port["place"]:
                ports.append(port)
            port = {"shapes": [], "place": None}
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = read_point(tokens, index, f"{where}: pin {pin.name}")
            high, index = read_point(tokens, index, f"{where}: pin {pin.name}")
            port["shapes"].append((layer, [low, high]))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, f"{where}: pin {pin.name}")
                points.append(point)
            port["shapes"].append((layer, points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            point, index = read_point(tokens, index, f"{where}: pin {pin.name}")
            orient = tokens[index] if index < len(tokens) else ""
            if orient not in ORIENT_TRANSFORMS:
                raise DefError(f"{where}: pin {pin.name}: unknown orientation '{orient}'")
            index += 1
            port["place"] = (point, orient)
        elif keyword == "VIA":
            raise DefError(f"{where}: pin {pin.name}: via shapes are not read")
        else:
            raise DefError(f"{where}: pin {pin.name}: unknown option '+ {keyword}'")
    ports.append(port)

    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            pin.faults.append("has a shape but no placement")
            continue
        (origin_x, origin_y), orient = port["place"]
        transform = ORIENT_TRANSFORMS[orient]
        for layer, points in port["shapes"]:
            moved = [transform(x, y) for x, y in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not pin.shapes and not pin.faults:
        pin.faults.append("has no shape")
    return pin


def read_def(path):
    """Distance units, die box and pins of a DEF, reading no further than END PINS."""
    units = None
    die = None
    pins = {}
    declared = None
    in_pins = False
    ended = False
    with open(path) as handle:
        for number, tokens in statements(handle, path):
            where = f"{path} line {number}"
            if tokens[:2] == ["END", "PINS"]:
                ended = True
                break
            if in_pins:
                if tokens[0] != "-":
                    raise DefError(f"{where}: expected a pin, found '{tokens[0]}'")
                try:
                    pin = parse_pin(tokens, where)
                except IndexError:
                    raise DefError(f"{where}: pin statement ends early")
                if pin.name in pins:
                    raise DefError(f"{where}: pin {pin.name} given twice")
                pins[pin.name] = pin
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                points = []
                index = 1
                while index < len(tokens):
                    point, index = read_point(tokens, index, where)
                    points.append(point)
                if len(points) != 2:
                    raise DefError(f"{where}: DIEAREA is not a rectangle ({len(points)} points)")
                (x1, y1), (x2, y2) = points
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif tokens[0] == "PINS":
                in_pins = True
                declared = int(tokens[1]) if len(tokens) > 1 else None
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if not in_pins:
        raise DefError(f"{path}: no PINS section")
    if not ended:
        raise DefError(f"{path}: PINS section without END PINS")
    if not pins:
        raise DefError(f"{path}: empty PINS section")
    if declared is not None and declared != len(pins):
        raise DefError(f"{path}: PINS declares {declared} pins, section holds {len(pins)}")
    for pin in pins.values():
        measure(pin, die)
    return units, die, pins


def measure(pin, die):
    """Edge, layer and box (x, y, width, height) of a pin, measured from the die's NW corner."""
    if not pin.shapes:
        return
    die_x1, die_y1, die_x2, die_y2 = die
    x1 = min(box[0] for _, box in pin.shapes)
    y1 = min(box[1] for _, box in pin.shapes)
    x2 = max(box[2] for _, box in pin.shapes)
    y2 = max(box[3] for _, box in pin.shapes)
    pin.layer = "+".join(sorted({layer for layer, _ in pin.shapes}))
    pin.box = (x1 - die_x1, die_y2 - y2, x2 - x1, y2 - y1)
    if pin.supply:
        return
    edges = [edge for edge, touches in (("N", y2 >= die_y2), ("E", x2 >= die_x2),
                                         ("S", y1 <= die_y1), ("W", x1 <= die_x1)) if touches]
    if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
        pin.faults.append("reaches outside the die")
    if len(edges) == 1:
        pin.edge = edges[0]
    elif edges:
        pin.faults.append("touches more than one die edge (" + ", ".join(edges) + ")")
    else:
        pin.faults.append("touches no die edge")


def along_edge(pin):
    """Sort key by edge, then by x on the north and south edges and by depth on the others."""
    x, y, _, _ = pin.box if pin.box else (0, 0, 0, 0)
    return (EDGE_ORDER[pin.edge], y if pin.edge in "EW" else x, pin.name)


def compare(pins_a, pins_b, fixed_edges="NEW"):
    faults = []
    for label, pins in (("A", pins_a), ("B", pins_b)):
        for pin in sorted(pins.values(), key=lambda p: p.name):
            for fault in pin.faults:
                faults.append(f"FAULT pin {pin.name}: {fault} in {label}")

    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"FAULT pin {name}: only in A")
            continue
        if name not in pins_a:
            faults.append(f"FAULT pin {name}: only in B")
            continue
        a, b = pins_a[name], pins_b[name]
        if a.faults or b.faults:
            continue
        if a.supply != b.supply:
            faults.append(f"FAULT pin {name}: use {a.use} in A, {b.use} in B")
            continue
        if a.layer != b.layer:
            faults.append(f"FAULT pin {name}: layer {a.layer} in A, {b.layer} in B")
        if a.supply:
            continue
        if a.edge != b.edge:
            faults.append(f"FAULT pin {name}: edge {EDGE_NAMES[a.edge]} in A, {EDGE_NAMES[b.edge]} in B")
            continue
        if a.box[2:] != b.box[2:]:
            faults.append(f"FAULT pin {name}: size {a.box[2]}x{a.box[3]} in A, {b.box[2]}x{b.box[3]} in B")
        if a.edge in fixed_edges and a.box[:2] != b.box[:2]:
            faults.append(f"FAULT pin {name}: {EDGE_NAMES[a.edge]} pin at ({a.box[0]}, {a.box[1]}) in A, "
                          f"({b.box[0]}, {b.box[1]}) in B")

    # South edge: same order and the same gaps, wherever the edge now lies
    south_a = [p for p in sorted(pins_a.values(), key=along_edge) if p.edge == "S"]
    south_b = [p for p in sorted(pins_b.values(), key=along_edge) if p.edge == "S"]
    names_a = [p.name for p in south_a]
    names_b = [p.name for p in south_b]
    common = set(names_a) & set(names_b)
    order_a = [n for n in names_a if n in common]
    order_b = [n for n in names_b if n in common]
    if order_a != order_b:
        place = next(i for i, (m, n) in enumerate(zip(order_a, order_b)) if m != n)
        faults.append(f"FAULT south edge: order differs at place {place + 1}, "
                      f"{order_a[place]} in A, {order_b[place]} in B")
    elif names_a == names_b:
        for left_a, right_a, left_b, right_b in zip(south_a, south_a[1:], south_b, south_b[1:]):
            gap_a = right_a.box[0] - left_a.box[0]
            gap_b = right_b.box[0] - left_b.box[0]
            if gap_a != gap_b:
                faults.append(f"FAULT south edge: spacing {left_a.name} to {right_a.name} "
                              f"{gap_a} in A, {gap_b} in B")
    return faults


def pin_columns(pin):
    if pin is None:
        return ["absent", "", "", "", ""]
    if pin.box is None:
        return [pin.edge, pin.layer, "", "", ""]
    x, y, width, height = pin.box
    edge = "supply" if pin.supply else pin.edge
    return [edge, pin.layer, f"{width}x{height}", str(x), str(y)]


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", required=True, help="DEF of revision A")
    parser.add_argument("--b", required=True, help="DEF of revision B")
    parser.add_argument("--report", required=True)
    parser.add_argument("--all-edges", action="store_true",
                        help="hold the south pins to their places too, for two layouts of one outline")
    args = parser.parse_args()
    fixed_edges = "NESW" if args.all_edges else "NEW"

    lines = [f"A: {args.a}", f"B: {args.b}"]
    try:
        units_a, die_a, pins_a = read_def(args.a)
        units_b, die_b, pins_b = read_def(args.b)
    except (OSError, DefError, ValueError, IndexError) as error:
        fault = f"FAULT cannot read: {error}"
        lines += [fault, "pins: FAIL (1 faults)"]
        write_report(args.report, lines)
        print(fault)
        print("pins: FAIL (1 faults)")
        return 1

    faults = []
    if units_a != units_b:
        faults.append(f"FAULT units: {units_a} per micron in A, {units_b} in B")
    lines.append(f"DEF units per micron: {units_a} in A, {units_b} in B")
    lines.append("die A: ({} {}) ({} {})".format(*die_a))
    lines.append("die B: ({} {}) ({} {})".format(*die_b))
    lines.append("x from the west edge, y down from the north edge to the pin's NW corner, in DEF units")
    lines.append("supply pins are compared by layer only, since their straps follow the core outline")
    lines.append("pins held to their places on the edges: " + " ".join(EDGE_NAMES[edge] for edge in fixed_edges))
    lines.append("")

    header = ["pin", "edge A", "layer A", "size A", "x A", "y A",
              "edge B", "layer B", "size B", "x B", "y B"]
    names = sorted(pins_a, key=lambda n: along_edge(pins_a[n]))
    names += sorted((n for n in pins_b if n not in pins_a), key=lambda n: along_edge(pins_b[n]))
    rows = [[name] + pin_columns(pins_a.get(name)) + pin_columns(pins_b.get(name)) for name in names]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    faults += compare(pins_a, pins_b, fixed_edges)
    counts = {}
    for pin in pins_a.values():
        key = "supply" if pin.supply else EDGE_NAMES[pin.edge]
        counts[key] = counts.get(key, 0) + 1
    lines.append("pins of A by edge: " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts)))
    lines += faults
    summary = f"pins: FAIL ({len(faults)} faults)" if faults else "pins: PASS"
    lines.append(summary)
    write_report(args.report, lines)

    for fault in faults:
        print(fault)
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
