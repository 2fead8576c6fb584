#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one design, and their layers.

  eco_wires.py --before A.def --after B.def --lef TECH.lef [--touched FILE] [--report FILE]

Compares the routing of every net in NETS and SPECIALNETS. For each net whose
wiring changed it gives the layers of its wires and vias before and after;
the layers of every changed net together are those that the change redraws.
With --touched (a list of net names), the report also says which changed
nets were not touched and which touched nets kept their wiring. Fails on a
DEF that has no NETS section, and on a net that only one of the two files
has, unless it is a touched net that the change created.
"""
import argparse
import re
import sys

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
SEGMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW|NOSHIELD)\s+(\S+)")
POINT_VIA = re.compile(r"\)\s+([A-Za-z_][\w\[\]$.]*)(?=\s|$)")


class CannotRun(Exception):
    pass


def lef_vias(path):
    """Layers of each fixed via of the technology LEF."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def read_def(path, vias):
    with open(path) as handle:
        text = handle.read()
    generated = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    layers_of = dict(vias)
    if generated:
        for entry in generated.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry))
            if found:
                layers_of[words[1]] = set(found.pop())
            else:
                layers_of[words[1]] = set(re.findall(r"\+ RECT (\S+)", entry))
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not body:
            if section == "NETS":
                raise CannotRun("%s: no NETS section" % path)
            continue
        for entry in re.split(r"\n\s*- ", "\n" + body.group(1)):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[0]
            match = ROUTING.search(entry)
            wiring = entry[match.start():] if match else ""
            wiring = " ".join(wiring.split())
            nets[(section, name)] = wiring
    return nets, layers_of


def layers(wiring, layers_of):
    found = set()
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", wiring):
        words = statement.split()
        if not words:
            continue
        found.add(words[0])
        for word in words[1:]:
            if word in layers_of:
                found |= layers_of[word]
    return found


def order(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1)) if match else (99, layer)


def run(args):
    vias = lef_vias(args.lef)
    before, layers_before = read_def(args.before, vias)
    after, layers_after = read_def(args.after, vias)
    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    gone = sorted(set(before) - set(after))
    new_nets = sorted(key for key in set(after) - set(before) if key[1].replace("\\", "") not in touched)
    if gone or new_nets:
        raise CannotRun("nets that the other file lacks: %s" % ", ".join(name for _, name in (gone + new_nets)[:10]))
    for key in set(after) - set(before):
        before[key] = ""
    changed = [key for key in sorted(before) if before[key] != after[key]]
    lines = []
    redrawn = set()
    for section, name in changed:
        old = layers(before[(section, name)], layers_before)
        new = layers(after[(section, name)], layers_after)
        redrawn |= old | new
        mark = "touched" if name.replace("\\", "") in touched else "neighbour"
        lines.append("%s %s %s: before %s, after %s" % (
            section.lower(), name, mark, " ".join(sorted(old, key=order)) or "-", " ".join(sorted(new, key=order)) or "-"))
    kept = sorted(name for name in touched if not any(n.replace("\\", "") == name for _, n in changed))
    neighbours = sum(1 for line in lines if " neighbour:" in line)
    lines.append("nets rerouted: %d (%d touched, %d neighbours), touched nets with unchanged wiring: %d%s" % (
        len(changed), len(changed) - neighbours, neighbours, len(kept), (" (" + " ".join(kept) + ")") if kept else ""))
    lines.append("layers redrawn: %s" % (" ".join(sorted(redrawn, key=order)) or "none"))
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", required=True, help="the technology LEF, for the layers of its vias")
    parser.add_argument("--touched")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        return run(args)
    except (CannotRun, OSError) as error:
        print("eco wires: cannot run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
