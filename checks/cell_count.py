#!/usr/bin/env python3
"""Placed cells of a final DEF by what put them there."""
import argparse
import re
import sys

CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkmacro|cts|eco1_clock_leaf)")),
    ("hold repair", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("timing repair", re.compile(r"^(load_slew|rebuffer|remap|max_length|max_cap|wire|split|gate_clone|eco_\w+?)\d")),
]


def classify(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith(("TAPCELL", "TIE")) or name.startswith(("PHY_", "TAP_")):
        return "taps and ties"
    # Repair names its cells inside a kept module after the module's path
    leaf = name.rsplit("/", 1)[-1]
    for label, pattern in CLASSES:
        if pattern.match(leaf):
            return label
    if master.startswith("SDFH"):
        return "scan flops"
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()
    status = 0
    for entry in args.defs:
        level, path = entry.split("=", 1)
        counts = {}
        blocks = 0
        inside = False
        try:
            with open(path) as handle:
                for line in handle:
                    if line.startswith("COMPONENTS"):
                        inside = True
                        continue
                    if line.startswith("END COMPONENTS"):
                        break
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
                    if not match:
                        continue
                    name, master = match.group(1).replace("\\", ""), match.group(2)
                    if not master.endswith(("_R", "_L", "_SL")):
                        blocks += 1
                        continue
                    label = classify(name, master)
                    if label:
                        counts[label] = counts.get(label, 0) + 1
        except OSError as error:
            print("%s: cannot read %s: %s" % (level, path, error))
            status = 1
            continue
        if not counts:
            print("%s: no placed cells in %s" % (level, path))
            status = 1
            continue
        total = sum(counts.values())
        print("%s: %d placed cells and %d macros or blocks (%s)" % (level, total, blocks, path))
        for label in ["synthesized logic", "scan flops", "clock tree", "timing repair", "port buffers",
                      "hold repair", "taps and ties"]:
            print("  %-18s %7d" % (label, counts.get(label, 0)))
    return status


if __name__ == "__main__":
    sys.exit(main())
