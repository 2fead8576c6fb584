#!/usr/bin/env python3
"""SLVT share of the standard cells in each level's netlist and in the whole unit."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}
MACROS = {"fakeregfile_128x64", "fakeram_256x64"}


def read_netlist(path, blocks):
    """Count the cells of each flavour and the instances of each block in a flat module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError("%s: %d modules, expected one" % (path, len(modules)))
    body = text[text.index(";") + 1:]
    if not body.rstrip().endswith("endmodule"):
        raise ValueError("%s: no endmodule at the end" % path)
    body = body.rstrip()[:-len("endmodule")]

    counts = {name: 0 for name in FLAVOURS.values()}
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            raise ValueError("%s: statement not understood: %s" % (path, statement.strip()[:80]))
        master = match.group(1)
        if PHYSICAL.match(master):
            continue
        cell = CELL.match(master)
        if cell:
            counts[FLAVOURS[cell.group(1)]] += 1
        elif master in MACROS or master in blocks:
            instances[master] = instances.get(master, 0) + 1
        else:
            raise ValueError("%s: instance of unknown cell %s" % (path, master))
    if not sum(counts.values()):
        raise ValueError("%s: no standard cells" % path)
    return modules[0], counts, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top level's netlist")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    levels = []
    block_counts = {}
    for path in args.block:
        name, counts, _ = read_netlist(path, set())
        block_counts[name] = counts
        levels.append((name, counts))
    top_name, top_counts, instances = read_netlist(args.top, set(block_counts))
    levels.append((top_name, top_counts))

    unit = dict(top_counts)
    parts = [top_name]
    for name, counts in block_counts.items():
        copies = instances.get(name, 0)
        if not copies:
            raise ValueError("%s holds no instance of %s" % (args.top, name))
        for flavour in unit:
            unit[flavour] += copies * counts[flavour]
        parts.append("%d x %s" % (copies, name))
    levels.append(("unit (%s)" % " + ".join(parts), unit))

    misses = 0
    lines = ["%-32s %8s %8s %8s %8s %7s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %")]
    for name, counts in levels:
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        verdict = "ok" if share <= args.limit else "MISS"
        misses += verdict == "MISS"
        lines.append("%-32s %8d %8d %8d %8d %6.1f%%  %s" % (name, total, counts["RVT"], counts["LVT"],
                                                          counts["SLVT"], share, verdict))
    lines.append("SLVT limit %.0f%% of cells: %s" % (args.limit, "FAIL" if misses else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("vt mix: FAIL, the check could not run: %s" % error)
        sys.exit(2)
