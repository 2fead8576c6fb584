#!/usr/bin/env python3
"""The masks that a metal-only ECO changes: two GDS files of one top, layer by layer."""
import argparse
import collections
import json
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from release_sums import digest as sha256_of  # noqa: E402

from drc_windows import die_of, grid_of

ROUTING_NAME = re.compile(r"^(M[1-9]|V[1-8])(\.PIN|\.LABEL)?$")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
EXAMPLES = 10


class Layers:
    """The kit's GDS layers and their names"""

    def __init__(self, platform):
        self.names = collections.defaultdict(set)
        self.mapped = {}
        properties_file = os.path.join(platform, "KLayout", "asap7.lyp")
        technology_file = os.path.join(platform, "KLayout", "asap7.lyt")

        for entry in ElementTree.parse(properties_file).iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
            if not source:
                continue
            names = self.names[(int(source.group(1)), int(source.group(2)))]
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
            if label:
                words = label.group(1).split()
                if len(words) > 1 and words[-1].lower() in PURPOSES:
                    names.add(" ".join(words[:-1]) + PURPOSES[words[-1].lower()])
                else:
                    names.add(label.group(1))

        # The LEF/DEF layer map is the one that streamed the DEF's wires,
        # so its names win in reports
        with open(technology_file) as handle:
            technology = handle.read()
        for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
            layer = (int(number), int(datatype))
            self.names[layer].add(name)
            self.mapped.setdefault(layer, name)
        for name, number, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'</symbols>", technology):
            self.names[(int(number), int(datatype))].add(name)
        if not self.mapped or not any(ROUTING_NAME.match(name) for names in self.names.values() for name in names):
            raise ValueError("%s and %s hold no metal layers" % (properties_file, technology_file))

    def known(self, layer):
        return layer in self.names

    def routing(self, layer):
        names = self.names.get(layer)
        return bool(names) and all(ROUTING_NAME.match(name) for name in names)

    def label(self, layer):
        name = self.mapped.get(layer) or min(self.names.get(layer) or ["unnamed"])
        return "%s (%d/%d)" % (name, layer[0], layer[1])

    def short(self, layer):
        return self.mapped.get(layer) or min(self.names.get(layer) or ["%d/%d" % layer])


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def placement_key(layout, instance):
    array = None
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array


class Side:
    """One GDS file, split into the top's routing and the placed cells"""

    def __init__(self, path, layers):
        self.path = path
        self.sha256 = sha256_of(path)
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError("%s: %d top cells (%s)" % (path, len(tops), ", ".join(cell.name for cell in tops[:5])))
        self.top = tops[0]

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not cell.shapes(index).is_empty() for cell in self.layout.each_cell()):
                self.layers[(info.layer, info.datatype)] = index
        self.unknown = sorted(layer for layer in self.layers if not layers.known(layer))

        # Vias of the DEF come in as cells of their own. Their instances in the
        # top are routing, and everything else must stay where it is.
        self.vias = set()
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index() or not cell.name.startswith("VIA_"):
                continue
            if cell.child_instances() == 0 and all(
                    layers.routing(layer) or cell.shapes(index).is_empty() for layer, index in self.layers.items()):
                self.vias.add(cell.cell_index())
        self.cells = {cell.name: cell for cell in self.layout.each_cell() if cell.cell_index() != self.top.cell_index()}
        self.placed = [cell.cell_index() for cell in self.cells.values() if cell.cell_index() not in self.vias]

    def iterator(self, layer, cell=None, flat_vias=False, within=None):
        index = self.layers[layer]
        if within is None:
            iterator = db.RecursiveShapeIterator(self.layout, cell or self.top, index)
        else:
            iterator = db.RecursiveShapeIterator(self.layout, cell or self.top, index, within, False)
        if flat_vias:
            iterator.unselect_cells(self.placed)
        else:
            iterator.max_depth = 0
        return iterator

    def region(self, layer, cell=None, flat_vias=False, within=None):
        if layer not in self.layers:
            return db.Region()
        iterator = self.iterator(layer, cell, flat_vias, within)
        iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        return db.Region(iterator)

    def texts(self, layer, cell=None, flat_vias=False):
        # A set: some kit cells carry each of their pin labels twice,
        # depending on the libraries that the stream read
        found = set()
        if layer not in self.layers:
            return found
        iterator = self.iterator(layer, cell, flat_vias)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
            iterator.next()
        return found

    def top_instances(self):
        named = {}
        unnamed = collections.Counter()
        vias = collections.Counter()
        for instance in self.top.each_inst():
            key = placement_key(self.layout, instance)
            if instance.cell_index in self.vias:
                vias[key] += 1
                continue
            name = instance.property(1)
            if name is None or name in named:
                unnamed[key] += 1
            else:
                named[name] = key
        return named, unnamed, vias

    def via_cell(self, keys):
        """A scratch cell with those of the top's via instances that have these keys"""
        cell = self.layout.create_cell("MASK_LIST_CHANGED_VIAS")
        if keys:
            for instance in self.top.each_inst():
                if instance.cell_index in self.vias and placement_key(self.layout, instance) in keys:
                    cell.insert(instance.cell_inst)
        return cell


def differs(old, new, layers, cell_name):
    """Layers and instances on which a cell other than the top differs"""
    old_cell, new_cell = old.cells[cell_name], new.cells[cell_name]
    found = []
    for layer in sorted(set(old.layers) | set(new.layers)):
        if not (old.region(layer, old_cell) ^ new.region(layer, new_cell)).is_empty() \
                or old.texts(layer, old_cell) != new.texts(layer, new_cell):
            found.append(layers.short(layer))
    old_children = collections.Counter(placement_key(old.layout, item) for item in old_cell.each_inst())
    new_children = collections.Counter(placement_key(new.layout, item) for item in new_cell.each_inst())
    if old_children != new_children:
        moved = sum(((old_children - new_children) + (new_children - old_children)).values())
        found.append(counted(moved, "instance"))
    return found


class Windows:
    """The die's 10 um windows, as the DRC coverage report maps them"""

    def __init__(self, die, dbu):
        self.die = die
        self.grid = grid_of(die)
        self.dbu = dbu
        self.width = (die[2] - die[0]) / self.grid[0]
        self.height = (die[3] - die[1]) / self.grid[1]

    def box(self, column, row):
        return db.DBox(self.die[0] + column * self.width, self.die[1] + row * self.height,
                       self.die[0] + (column + 1) * self.width, self.die[1] + (row + 1) * self.height).to_itype(self.dbu)

    def span(self, low, high, origin, pitch, count):
        first = int((low * self.dbu - origin) // pitch) - 1
        last = int((high * self.dbu - origin) // pitch) + 1
        return range(max(first, 0), min(last, count - 1) + 1)

    def touched(self, polygon):
        bbox = polygon.bbox()
        found = set()
        for column in self.span(bbox.left, bbox.right, self.die[0], self.width, self.grid[0]):
            for row in self.span(bbox.bottom, bbox.top, self.die[1], self.height, self.grid[1]):
                if polygon.touches(self.box(column, row)):
                    found.add((column, row))
        return found


def window_map(windows, grid):
    return ["  " + "".join("#" if (column, row) in windows else "." for column in range(grid[0]))
            for row in reversed(range(grid[1]))]


def compare(args, layers):
    old = Side(args.old, layers)
    new = Side(args.new, layers)
    failures = []
    for side, which in ((old, "release 1.3"), (new, "release 1.4")):
        for layer in side.unknown:
            failures.append("unknown layer %d/%d in %s (%s)" % (layer[0], layer[1], which, side.path))
    if old.top.name != new.top.name:
        failures.append("top cell %s became %s" % (old.top.name, new.top.name))
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise ValueError("database units differ: %g and %g" % (old.layout.dbu, new.layout.dbu))
    dbu = old.layout.dbu
    windows = Windows(die_of(args.def_file), dbu)

    # Die outline of the GDS against the DEF's
    die_layer = next((layer for layer, name in layers.mapped.items() if name == "DIEAREA"), None)
    for side in (old, new):
        outline = side.region(die_layer).bbox() if die_layer in side.layers else db.Box()
        if not outline.empty() and outline != db.DBox(*windows.die).to_itype(dbu):
            failures.append("%s: die outline %s is not the DIEAREA of %s" % (side.path, outline.to_dtype(dbu), args.def_file))

    # Kit, macro and slice cells
    cell_lines = []
    via_names = {old.layout.cell(index).name for index in old.vias} | {new.layout.cell(index).name for index in new.vias}
    for name in sorted(set(old.cells) | set(new.cells)):
        if name not in old.cells or name not in new.cells:
            if name not in via_names:
                where = "release 1.4 only" if name in new.cells else "release 1.3 only"
                failures.append("cell %s is in %s" % (name, where))
                cell_lines.append("%-40s in %s" % (name, where))
            continue
        found = differs(old, new, layers, name)
        if found:
            failures.append("cell %s differs on %s" % (name, ", ".join(found)))
            cell_lines.append("%-40s differs on %s" % (name, ", ".join(found)))

    # Placed instances in the top
    old_named, old_unnamed, old_vias = old.top_instances()
    new_named, new_unnamed, new_vias = new.top_instances()
    changes = collections.defaultdict(list)
    gone, arrived = {}, {}
    for name in sorted(set(old_named) | set(new_named)):
        before, after = old_named.get(name), new_named.get(name)
        if before == after:
            continue
        if before is None:
            arrived.setdefault(after, []).append(name)
        elif after is None:
            gone.setdefault(before, []).append(name)
        elif before[0] != after[0]:
            changes["changed"].append("%s (%s became %s)" % (name, before[0], after[0]))
        else:
            changes["moved"].append("%s (%s from %s to %s)" % (name, before[0], before[1], after[1]))

    # A cell that keeps its place under a new name leaves the masks alone
    for key in sorted(set(gone) | set(arrived), key=str):
        old_names, new_names = gone.get(key, []), arrived.get(key, [])
        for old_name, new_name in zip(old_names, new_names):
            changes["renamed"].append("%s as %s (%s at %s)" % (old_name, new_name, key[0], key[1]))
        for name in old_names[len(new_names):]:
            changes["removed"].append("%s (%s at %s)" % (name, key[0], key[1]))
        for name in new_names[len(old_names):]:
            changes["added"].append("%s (%s at %s)" % (name, key[0], key[1]))
    for key, count in (new_unnamed - old_unnamed).items():
        changes["added"].extend(["unnamed %s at %s" % (key[0], key[1])] * count)
    for key, count in (old_unnamed - new_unnamed).items():
        changes["removed"].extend(["unnamed %s at %s" % (key[0], key[1])] * count)
    for kind in ("added", "removed", "moved", "changed"):
        if changes[kind]:
            failures.append("%s %s (%s)" % (counted(len(changes[kind]), "instance"), kind, ", ".join(changes[kind][:3])))

    # Routing of the top. A change can only lie in the top's own shapes that
    # differ or in the vias that were added or taken out, so the flat layers
    # are compared within those shapes alone: flattening a whole layer with
    # its via arrays takes seconds to a minute.
    old_changed_vias = old.via_cell(set(old_vias - new_vias))
    new_changed_vias = new.via_cell(set(new_vias - old_vias))
    changed = []
    outside = []
    for layer in sorted(set(old.layers) | set(new.layers)):
        candidate = (old.region(layer) ^ new.region(layer)) + old.region(layer, old_changed_vias, True) \
            + new.region(layer, new_changed_vias, True)
        added = removed = db.Region()
        if not candidate.is_empty():
            candidate.merge()
            before = old.region(layer, flat_vias=True, within=candidate) & candidate
            after = new.region(layer, flat_vias=True, within=candidate) & candidate
            added = after - before
            removed = before - after
        old_texts = old.texts(layer) | old.texts(layer, old_changed_vias, True)
        new_texts = new.texts(layer) | new.texts(layer, new_changed_vias, True)
        texts_added = new_texts - old_texts
        texts_removed = old_texts - new_texts
        if added.is_empty() and removed.is_empty() and not texts_added and not texts_removed:
            continue
        touched = set()
        difference = (added + removed).merged()
        for polygon in difference.each():
            found = windows.touched(polygon)
            if not found:
                outside.append(polygon)
            touched |= found
        for string, x, y in list(texts_added) + list(texts_removed):
            point = db.Polygon(db.Box(x, y, x, y))
            found = windows.touched(point)
            if not found:
                outside.append(point)
            touched |= found
        entry = {
            "name": layers.short(layer),
            "gds": "%d/%d" % layer,
            "routing": layers.routing(layer),
            "added_um2": round(added.area() * dbu * dbu, 6),
            "removed_um2": round(removed.area() * dbu * dbu, 6),
            "polygons": difference.count(),
            "labels_added": len(texts_added),
            "labels_removed": len(texts_removed),
            "windows": sorted([list(window) for window in touched]),
        }
        changed.append(entry)
        if not entry["routing"]:
            failures.append("%s changed below M1 or off the metal stack (%s, %.4f um2 added, %.4f um2 removed)"
                            % (layers.label(layer), counted(entry["polygons"], "polygon"), entry["added_um2"], entry["removed_um2"]))
    if outside:
        failures.append("%s outside the die (first at %s)" % (counted(len(outside), "changed shape"), outside[0].bbox().to_dtype(dbu)))

    return {
        "verdict": "fail" if failures else "pass",
        "old": {"gds": old.path, "sha256": old.sha256, "top": old.top.name},
        "new": {"gds": new.path, "sha256": new.sha256, "top": new.top.name},
        "def": args.def_file,
        "die": windows.die,
        "grid": list(windows.grid),
        "window_um": [windows.width, windows.height],
        "layers": changed,
        "windows": sorted({tuple(window) for entry in changed for window in entry["windows"]}),
        "failures": failures,
        "cells": cell_lines,
        "instances": {kind: {"count": len(changes[kind]), "first": changes[kind][:100]}
                      for kind in ("added", "removed", "moved", "changed", "renamed") if changes[kind]},
    }


def verdict_line(result):
    if result["failures"]:
        return "MASKS FAIL: " + "; ".join(result["failures"][:4]) + \
            ("; and %d more" % (len(result["failures"]) - 4) if len(result["failures"]) > 4 else "")
    if not result["layers"]:
        return "MASKS PASS: no layer differs between %s and %s" % (result["old"]["gds"], result["new"]["gds"])
    return "MASKS PASS: %s changed (%s) in %s, all of them metal or via" % (
        counted(len(result["layers"]), "layer"), ", ".join(entry["name"] for entry in result["layers"]),
        counted(len(result["windows"]), "window"))


def text_report(result):
    lines = ["Mask list of %s against %s" % (result["new"]["gds"], result["old"]["gds"]), ""]
    if "die" in result:
        lines += [
            "release 1.3  %s  sha256 %s" % (result["old"]["gds"], result["old"]["sha256"]),
            "release 1.4  %s  sha256 %s" % (result["new"]["gds"], result["new"]["sha256"]),
            "die from %s: (%.3f, %.3f) to (%.3f, %.3f) um, %d x %d windows of %.3f x %.3f um"
            % ((result["def"],) + tuple(result["die"]) + tuple(result["grid"]) + tuple(result["window_um"])),
            "",
        ]
    if result.get("layers"):
        lines.append("%-10s %-7s %12s %12s %9s %7s %8s  %s" % (
            "layer", "GDS", "added um2", "removed um2", "polygons", "labels", "windows", "first windows (column, row)"))
        for entry in result["layers"]:
            first = " ".join("(%d, %d)" % tuple(window) for window in entry["windows"][:EXAMPLES])
            if len(entry["windows"]) > EXAMPLES:
                first += " ..."
            lines.append("%-10s %-7s %12.4f %12.4f %9d %+4d/-%-2d %8d  %s" % (
                entry["name"], entry["gds"], entry["added_um2"], entry["removed_um2"], entry["polygons"],
                entry["labels_added"], entry["labels_removed"], len(entry["windows"]), first))
        lines += ["", "Windows that a changed shape touches (row 0 at the bottom):"]
        lines += window_map({tuple(window) for window in result["windows"]}, result["grid"])
        lines.append("")
    elif "die" in result:
        lines += ["No layer changed.", ""]
    if result.get("cells"):
        lines += ["Cells that differ:"] + ["  " + line for line in result["cells"]] + [""]
    for kind, items in result.get("instances", {}).items():
        lines.append("Instances %s in the top (%d):" % (kind, items["count"]))
        lines += ["  " + item for item in items["first"][:EXAMPLES]]
        if items["count"] > EXAMPLES:
            lines.append("  and %d more" % (items["count"] - EXAMPLES))
        lines.append("")
    if result["failures"]:
        lines += ["Failures:"] + ["  " + failure for failure in result["failures"]] + [""]
    lines.append(verdict_line(result))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.3's GDS")
    parser.add_argument("--new", required=True, help="release 1.4's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="a final DEF of the top, for the die")
    parser.add_argument("--out", required=True, help="folder for masks.txt and masks.json")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        result = compare(args, Layers(args.platform))
    except Exception as error:
        if not isinstance(error, OSError):
            traceback.print_exc()
        result = {"verdict": "fail", "old": {"gds": args.old}, "new": {"gds": args.new},
                  "failures": ["cannot compare: %s" % (str(error).strip().splitlines() or [type(error).__name__])[0]]}
    report = text_report(result)

    try:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "masks.txt"), "w") as handle:
            handle.write(report)
        with open(os.path.join(args.out, "masks.json"), "w") as handle:
            json.dump(result, handle, indent=1)
    except OSError as error:
        result["failures"].append("cannot write the report: %s" % error)
        report = text_report(result)
    sys.stdout.write(report)
    return 0 if result["verdict"] == "pass" and not result["failures"] else 1


if __name__ == "__main__":
    sys.exit(main())
