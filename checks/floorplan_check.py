#!/usr/bin/env python3
"""Floorplan rules of one level, read from a DEF and the level's layout settings."""

import argparse
import math
import os
import re
import sys

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def read_settings(path):
    """The cfg files hold plain 'set name value' lines; Tcl lists become Python lists."""
    settings = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not statement and line.lstrip().startswith("#"):
                continue
            included = re.match(r"^\s*source\s+\[file dirname \[info script\]\]/(\S+)\s*$", line)
            if not statement and included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            statement += line
            if statement.count("{") > statement.count("}"):
                continue
            match = re.match(r"^\s*set\s+(\w+)\s+(.+)$", statement.strip(), re.S)
            if match:
                settings[match.group(1)] = parse_tcl_value(match.group(2).strip())
            statement = ""
    return settings


def parse_tcl_value(text):
    if text.startswith("{"):
        return parse_tcl_list(text[1:-1])
    try:
        return float(text)
    except ValueError:
        return text


def parse_tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(parse_tcl_list(word))
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(parse_tcl_value(word))
            word = ""
        else:
            word += char
    if word:
        items.append(parse_tcl_value(word))
    return items


def read_lef_sizes(paths):
    sizes, classes, layers = {}, {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "LAYER" and macro is None and len(words) > 1:
                    layers.setdefault(words[1], len(layers))
    return sizes, classes, layers


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.wire_layers = set()
        self.special_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError("no DIEAREA rectangle")
        self.die = [int(value) / self.units for value in match.groups()]

        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            x, y = int(x) / self.units, int(y) / self.units
            width = int(count_x) * int(step_x) / self.units
            self.rows.append((name, x, y, x + width, y + 0.27))

        section = self.section(text, "COMPONENTS")
        for statement in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)

        section = self.section(text, "PINS")
        for statement in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            use = re.search(r"\+\s*USE\s+(\S+)", rest)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if not place or not layers:
                self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "placed": False, "layers": []}
                continue
            x0, y0 = int(place.group(2)), int(place.group(3))
            boxes = []
            for layer, lx, ly, ux, uy in layers:
                lx, ly, ux, uy = int(lx), int(ly), int(ux), int(uy)
                orient = place.group(4)
                if orient in ("N", "FN"):
                    box = (x0 + lx, y0 + ly, x0 + ux, y0 + uy)
                elif orient in ("S", "FS"):
                    box = (x0 - ux, y0 - uy, x0 - lx, y0 - ly)
                elif orient in ("E", "FE"):
                    box = (x0 - uy, y0 + lx, x0 - ly, y0 + ux)
                else:
                    box = (x0 + ly, y0 - ux, x0 + uy, y0 - lx)
                boxes.append((layer, [value / self.units for value in box]))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "placed": True,
                               "layers": [layer for layer, _ in boxes], "boxes": boxes}

        for section_name, target in (("NETS", self.wire_layers), ("SPECIALNETS", self.special_layers)):
            section = self.section(text, section_name)
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", section):
                target.add(match.group(1))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


class Check:
    def __init__(self):
        self.misses = 0

    def rule(self, passed, text):
        print("%s  %s" % ("ok  " if passed else "MISS", text))
        if not passed:
            self.misses += 1


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(box, die):
    lx, ly, ux, uy = box
    tolerance = 0.01
    if abs(uy - die[3]) < tolerance:
        return "top"
    if abs(ly - die[1]) < tolerance:
        return "bottom"
    if abs(lx - die[0]) < tolerance:
        return "left"
    if abs(ux - die[2]) < tolerance:
        return "right"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cfg", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.cfg)
    sizes, classes, layer_order = read_lef_sizes(args.lef)
    layout = Def(args.def_file)
    check = Check()
    kind = settings["level_kind"]
    die = layout.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    bottom, top, left, right = settings["core_margin"]
    core = (die[0] + left, die[1] + bottom, die[2] - right, die[3] - top)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("%s: die %.3f x %.3f um, %d components, %d pins" % (args.def_file, die_width, die_height,
                                                         len(layout.components), len(layout.pins)))

    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    check.rule(not unknown, "every component has a LEF size%s" % (": missing " + " ".join(unknown[:5]) if unknown else ""))
    unplaced = [name for name, (_, location) in layout.components.items() if location is None]

    # Utilization of cells, taps and macros over the core
    area = 0.0
    for master, _ in layout.components.values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    utilization = area / core_area
    low = settings["core_utilization"] - 0.03
    high = settings["max_utilization"]
    check.rule(low <= utilization <= high,
               "utilization %.1f%% within %.1f%% to %.1f%%" % (100 * utilization, 100 * low, 100 * high))

    # Aspect of the unit's die
    if kind == "slice":
        slices = settings["unit_slices"]
        unit_width = slices * die_width + (slices - 1) * settings["unit_channel"] + 2 * settings["unit_edge"]
        unit_height = die_height + settings["unit_north_strip"]
    else:
        unit_width, unit_height = die_width, die_height
    aspect = unit_width / unit_height
    target = settings["unit_aspect"]
    check.rule(abs(aspect - target) <= 0.05 * target,
               "unit die %.1f x %.1f um, aspect %.3f within 5%% of %.1f" % (unit_width, unit_height, aspect, target))

    # Macros and their keep-outs
    macros = []
    for name, (master, location) in layout.components.items():
        if classes.get(master, "").startswith("BLOCK"):
            if location is None:
                check.rule(False, "macro %s is placed" % name)
                continue
            x, y, orient = location
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, orient, (x, y, x + width, y + height)))
    for name, master, orient, box in macros:
        inside = box[0] >= die[0] - 1e-6 and box[1] >= die[1] - 1e-6 and box[2] <= die[2] + 1e-6 and box[3] <= die[3] + 1e-6
        check.rule(inside, "macro %s lies inside the die" % name)

    halo_x, halo_y = settings["macro_halo"]
    intruders = []
    for name, master, orient, box in macros:
        keep_out = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        for row in layout.rows:
            if overlaps(row[1:], keep_out):
                intruders.append("row %s at %s" % (row[0], name))
        for other, (other_master, location) in layout.components.items():
            if location is None or other_master not in sizes or classes.get(other_master, "").startswith("BLOCK"):
                continue
            width, height = sizes[other_master]
            cell = (location[0], location[1], location[0] + width, location[1] + height)
            if overlaps(cell, keep_out):
                intruders.append("%s at %s" % (other, name))
    check.rule(not intruders, "no row or cell within the %.2f x %.2f um halo of a macro%s"
               % (halo_x, halo_y, (": " + ", ".join(intruders[:5])) if intruders else ""))

    if kind == "slice":
        banks = sorted((box[0], name, orient, box) for name, master, orient, box in macros
                       if master == settings["bank_macro"])
        check.rule(len(banks) >= 2, "%d banks found" % len(banks))
        south = core[1]
        flush = [name for _, name, _, box in banks if abs(box[1] - south) > 0.05]
        check.rule(not flush, "banks flush with the core's south edge%s" % (": not " + " ".join(flush) if flush else ""))
        low_channel, high_channel = settings["bank_channel_range"]
        for index in range(0, len(banks) - 1, 2):
            west, east = banks[index], banks[index + 1]
            channel = east[3][0] - west[3][2]
            check.rule(ORIENT_NAMES[west[2]] == "MY" and ORIENT_NAMES[east[2]] == "R0",
                       "pair %s / %s turned MY / R0 so that their pins face (found %s / %s)"
                       % (west[1], east[1], ORIENT_NAMES[west[2]], ORIENT_NAMES[east[2]]))
            check.rule(low_channel <= channel <= high_channel,
                       "pair %s / %s channel %.2f um within %.0f to %.0f um" % (west[1], east[1], channel, low_channel, high_channel))
    else:
        blocks = sorted((box[0], name, orient, box) for name, master, orient, box in macros
                        if master == settings["slice_macro"])
        check.rule(len(blocks) == settings["unit_slices"], "%d slices found" % len(blocks))
        for index in range(len(blocks) - 1):
            channel = blocks[index + 1][3][0] - blocks[index][3][2]
            check.rule(0 < channel <= settings["max_channel"],
                       "channel between %s and %s %.2f um, at most %.0f um"
                       % (blocks[index][1], blocks[index + 1][1], channel, settings["max_channel"]))
        south_row = [name for _, name, _, box in blocks if box[1] - die[1] > settings["max_slice_lift"]]
        check.rule(not south_row, "slices in a row along the south edge%s" % (": not " + " ".join(south_row) if south_row else ""))
        for _, name, orient, box in blocks:
            check.rule(ORIENT_NAMES[orient] == "R0", "slice %s unturned (found %s)" % (name, ORIENT_NAMES[orient]))
        rams = sorted((box[0], name, orient, box) for name, master, orient, box in macros
                      if master == settings["spill_macro"])
        check.rule(len(rams) == len(blocks), "%d spill SRAMs found" % len(rams))
        for (_, ram, _, ram_box), (_, block, _, block_box) in zip(rams, blocks):
            above = ram_box[1] >= block_box[3] - 1e-6 and ram_box[0] < block_box[2] and ram_box[2] > block_box[0]
            check.rule(above, "spill SRAM %s stands above slice %s" % (ram, block))

    # Pins on their sides
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [name for name, pin in signal_pins.items() if not pin["placed"]]
    check.rule(not unplaced_pins, "every signal pin is placed%s" % (": not " + " ".join(unplaced_pins[:5]) if unplaced_pins else ""))
    wrong = []
    for name, pin in signal_pins.items():
        if not pin["placed"] or name == settings["clock_port"]:
            continue
        for pattern, edge, *span in settings["pin_sides"]:
            match = re.match(str(pattern), name)
            if not match:
                continue
            box = pin["boxes"][0][1]
            found = pin_edge(box, die)
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            if found != edge:
                wrong.append("%s on %s, not %s" % (name, found, edge))
            elif span and span[0] == "slice":
                index = int(match.group(1))
                block_box = blocks[index][3] if index < len(blocks) else None
                if block_box is None or not block_box[0] <= centre_x <= block_box[2]:
                    wrong.append("%s not above slice %d" % (name, index))
            elif span and span[0] == "centre":
                if abs(centre_x - (die[0] + die[2]) / 2) > 10.0:
                    wrong.append("%s not within 10 um of the centre" % name)
            elif span and span[0] == "centre_channel":
                middle = len(blocks) // 2
                low_x, high_x = blocks[middle - 1][3][2], blocks[middle][3][0]
                if not low_x <= centre_x <= high_x:
                    wrong.append("%s outside the centre channel" % name)
            if edge in ("left", "right") and kind == "top":
                slices_top = max(box[3] for _, _, _, box in blocks) if blocks else die[3]
                if centre_y < slices_top:
                    wrong.append("%s beside a slice, below the strip that both revisions keep" % name)
            break
        else:
            wrong.append("%s matches no side" % name)
    check.rule(not wrong, "signal pins on their sides%s" % (": " + "; ".join(wrong[:6]) if wrong else ""))

    clock = signal_pins.get(settings["clock_port"])
    if clock and clock["placed"]:
        box = clock["boxes"][0][1]
        offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
        check.rule(pin_edge(box, die) == "top" and abs(offset) <= 1.0,
                   "%s at the centre of the north edge (%.2f um off)" % (settings["clock_port"], offset))
    else:
        check.rule(False, "clock port %s is placed" % settings["clock_port"])

    # Layers
    def level(layer):
        match = re.match(r"M(\d+)$", layer)
        return int(match.group(1)) if match else 99

    top_signal = level(settings["max_routing_layer"])
    pin_layers = {layer for pin in signal_pins.values() for layer in pin["layers"]}
    high_pins = sorted(layer for layer in pin_layers if level(layer) > top_signal)
    check.rule(not high_pins, "signal pins on %s, none above %s" % (" ".join(sorted(pin_layers)), settings["max_routing_layer"]))
    high_wires = sorted(layer for layer in layout.wire_layers if level(layer) > top_signal)
    check.rule(not high_wires, "signal wires on %s, none above %s"
               % (" ".join(sorted(layout.wire_layers)) or "no layer yet", settings["max_routing_layer"]))
    top_grid = level(settings["grid_top_layer"])
    supply_layers = set(layout.special_layers)
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
    high_supply = sorted(layer for layer in supply_layers if level(layer) > top_grid)
    check.rule(not high_supply, "supply shapes on %s, none above %s"
               % (" ".join(sorted(supply_layers)) or "no layer yet", settings["grid_top_layer"]))

    if unplaced:
        print("note: %d components not placed yet" % len(unplaced))
    print("%d misses" % check.misses)
    return 1 if check.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("MISS  the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
