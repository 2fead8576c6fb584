#!/usr/bin/env python3
"""DRC coverage of a metal-only ECO, from the mask list's changed windows and the draws of both releases."""
import argparse
import glob
import json
import math
import os
import sys
import traceback

from drc_windows import drc_verdict, window_of

TARGET_SHARE = 0.75
SATURATION_DRAWS = 3
SATURATION_WINDOWS = 10


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def neighbourhood(window, grid):
    column, row = window
    return {(column + step_x, row + step_y) for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
            if 0 <= column + step_x < grid[0] and 0 <= row + step_y < grid[1]}


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(low) if low == high else "%d-%d" % (low, high) for low, high in spans)


def by_row(windows, grid, height, bottom):
    lines = []
    for row in reversed(range(grid[1])):
        columns = [column for column, line in windows if line == row]
        if columns:
            lines.append("  %4d  %7.2f-%-7.2f %5d   %s" % (row, bottom + row * height, bottom + (row + 1) * height,
                                                        len(columns), ranges(columns)))
    return lines


def read_draw(folder, sha256, die, grid):
    """The windows of one draw, or why it cannot count"""
    verdict = drc_verdict(folder)
    if verdict != "pass":
        return None, "the drc check of %s is %s, not pass" % (folder, verdict)
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, "%s/report.json lists no inputs (%s)" % (folder, error)
    if sha256 not in inputs.values():
        return None, "%s judged another GDS than the mask list compared (sha256 %s is not among its inputs)" % (
            folder, sha256[:12])
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        return None, "no window GDS in %s/drc" % folder
    try:
        drawn = {window_of(path, die, grid) for path in files}
    except (ValueError, RuntimeError, OSError) as error:
        return None, str(error)
    if len(drawn) != len(files):
        return None, "%d window files in %s map to %d windows" % (len(files), folder, len(drawn))
    return drawn, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--masks", required=True, help="the mask list's masks.json")
    parser.add_argument("--old", nargs="+", required=True, metavar="NAME=FOLDER", help="draws on release 1.3's GDS")
    parser.add_argument("--new", nargs="+", required=True, metavar="NAME=FOLDER", help="draws on release 1.4's GDS")
    parser.add_argument("--report", required=True, help="the text report")
    parser.add_argument("--json", dest="json_file", help="the windows of each kind, for other scripts")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        with open(args.masks) as handle:
            masks = json.load(handle)
        die, grid = masks["die"], tuple(masks["grid"])
        changed = {tuple(window) for window in masks["windows"]}
        old_sha256, new_sha256 = masks["old"]["sha256"], masks["new"]["sha256"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("cannot read the mask list %s: %s" % (args.masks, error))
        print("DRC ECO FAIL: no mask list")
        return 1
    total = grid[0] * grid[1]
    height = (die[3] - die[1]) / grid[1]

    # Release 1.3's result stands only where the mask list proved both GDS
    # files the same, and a window's clip reaches into its neighbours
    inherit = masks.get("verdict") == "pass"
    if not inherit:
        failures.append("the mask list failed, so no window rests on release 1.3")
    blocked = set()
    for window in changed:
        blocked |= neighbourhood(window, grid)

    # Draws, release 1.3's first
    lines += ["DRC coverage of %s (release 1.4), with %s (release 1.3)" % (masks["new"]["gds"], masks["old"]["gds"]),
              "%d x %d windows, %d in all; %d touched by a changed shape" % (grid[0], grid[1], total, len(changed)), "",
              "%-8s %-10s %8s %6s %9s  %s" % ("release", "draw", "windows", "added", "together", "folder")]
    cache = {}
    judged_old, judged_new, judged = set(), set(), set()
    new_draws = {}
    additions = []
    for release, entries, sha256 in (("1.3", args.old, old_sha256), ("1.4", args.new, new_sha256)):
        for entry in entries:
            name, _, folder = entry.partition("=")
            key = (os.path.realpath(folder), sha256)
            if key not in cache:
                cache[key] = read_draw(folder, sha256, die, grid)
            drawn, problem = cache[key]
            if problem:
                failures.append("release %s draw %s: %s" % (release, name, problem))
                lines.append("%-8s %-10s %8s %6s %9s  %s (%s)" % (release, name, "-", "-", "-", folder, problem))
                continue
            if release == "1.3":
                judged_old |= drawn
                eligible = drawn - blocked if inherit else set()
            else:
                judged_new |= drawn
                new_draws[name] = drawn
                eligible = drawn
            added = eligible - judged
            judged |= eligible
            additions.append((release, name, len(added)))
            lines.append("%-8s %-10s %8d %6d %9d  %s" % (release, name, len(drawn), len(added), len(judged), folder))
    resting = judged - judged_new
    unjudged = {(column, row) for column in range(grid[0]) for row in range(grid[1])} - judged
    changed_unjudged = changed - judged_new

    lines += ["", "Changed windows (%d):" % len(changed)]
    if changed:
        layers = {}
        for layer in masks["layers"]:
            for window in layer["windows"]:
                layers.setdefault(tuple(window), []).append(layer["name"])
        lines.append("  %-10s %-32s %-24s %s" % ("window", "box (um)", "layers", "release 1.4's draws"))
        for window in sorted(changed, key=lambda item: (item[1], item[0])):
            box = (die[0] + window[0] * (die[2] - die[0]) / grid[0], die[1] + window[1] * height,
                   die[0] + (window[0] + 1) * (die[2] - die[0]) / grid[0], die[1] + (window[1] + 1) * height)
            draws = [name for name, drawn in new_draws.items() if window in drawn]
            lines.append("  %-10s %-32s %-24s %s" % (
                "(%d, %d)" % window, "(%.2f, %.2f) to (%.2f, %.2f)" % box, ", ".join(layers.get(window, [])),
                ", ".join(draws) if draws else "UNJUDGED"))
    else:
        lines.append("  none")

    lines += ["", "Release 1.3's draws judged %d windows, %d of them with no changed shape in or beside them."
              % (len(judged_old), len(judged_old - blocked))]
    lines += ["", "Windows resting on release 1.3's draws (%d), by row:" % len(resting)]
    lines += ["  %4s  %-15s %5s   %s" % ("row", "y (um)", "count", "columns")] + by_row(resting, grid, height, die[1])
    lines += ["", "Unjudged windows (%d), by row:" % len(unjudged)]
    lines += ["  %4s  %-15s %5s   %s" % ("row", "y (um)", "count", "columns")] + by_row(unjudged, grid, height, die[1])

    lines += ["", "Map, row 0 at the bottom: # judged on release 1.4, + resting on release 1.3, "
              "C changed and judged on release 1.4, X changed and unjudged, . unjudged"]
    for row in reversed(range(grid[1])):
        marks = []
        for column in range(grid[0]):
            window = (column, row)
            if window in changed:
                marks.append("C" if window in judged_new else "X")
            else:
                marks.append("#" if window in judged_new else "+" if window in resting else ".")
        lines.append("  " + "".join(marks))

    # Targets
    share_target = math.ceil(TARGET_SHARE * total - 1e-9)
    recent = additions[-SATURATION_DRAWS:]
    share_met = len(judged) >= share_target
    saturated = len(recent) == SATURATION_DRAWS and all(count < SATURATION_WINDOWS for _, _, count in recent)
    lines += ["", "%-48s %s" % ("target", "result"),
              "%-48s %d of %d (%.1f%%): %s" % ("three quarters judged (%d of %d)" % (share_target, total),
                                               len(judged), total, 100.0 * len(judged) / total,
                                               "met" if share_met else "not met"),
              "%-48s %s: %s" % ("last %d draws each add fewer than %d windows" % (SATURATION_DRAWS, SATURATION_WINDOWS),
                                ", ".join("%s %s +%d" % item for item in recent) or "no draws",
                                "met" if saturated else "not met"),
              "%-48s %d of %d: %s" % ("every changed window judged on release 1.4", len(changed) - len(changed_unjudged),
                                      len(changed), "met" if not changed_unjudged else "not met")]
    if changed_unjudged:
        failures.insert(0, "%s unjudged on release 1.4's GDS: %s" % (
            counted(len(changed_unjudged), "changed window"), " ".join("(%d, %d)" % window for window in sorted(changed_unjudged))))

    coverage = "%d of %d windows judged (%d on release 1.4, %d resting on release 1.3), coverage target %s" % (
        len(judged), total, len(judged_new), len(resting), "met" if share_met or saturated else "not met")
    if failures:
        lines += ["", "Failures:"] + ["  " + failure for failure in failures]
        shown = failures[:3] + (["and %d more" % (len(failures) - 3)] if len(failures) > 3 else [])
        verdict = "DRC ECO FAIL: " + "; ".join(shown) + "; " + coverage
    else:
        if changed:
            verdict = "DRC ECO PASS: %s, all judged on release 1.4's GDS; %s" % (counted(len(changed), "changed window"), coverage)
        else:
            verdict = "DRC ECO PASS: no changed window; %s" % coverage
    lines += ["", verdict]
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)

    try:
        with open(args.report, "w") as handle:
            handle.write(report)
        if args.json_file:
            with open(args.json_file, "w") as handle:
                json.dump({"verdict": "fail" if failures else "pass", "total": total, "judged": len(judged),
                           "changed": sorted(changed), "changed_unjudged": sorted(changed_unjudged),
                           "judged_new": sorted(judged_new), "resting": sorted(resting),
                           "unjudged": sorted(unjudged), "failures": failures}, handle, indent=1)
    except OSError as error:
        print("cannot write the report: %s" % error)
        print("DRC ECO FAIL: no report")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print("DRC ECO FAIL: the report crashed (%s)" % error)
        sys.exit(1)
