#!/usr/bin/env python3
"""Spare-cell report of a placed or routed DEF.

Lists every spare group (spare_NN_<role>, 13 cells) with its clock, place and
cells, checks that each group is complete and wired as the flow builds it, and
with --reach checks that every logic cell lies within that distance of a
complete group. Also sums the fill (DECAP and FILLER cells) for the run record.
After a metal-only ECO, --changes accounts for every spare as free or used as
the change list says, and --marks checks the do-not-touch marks.
Exit 0 only when the last line of the report is SPARES PASS.
"""

import argparse
import math
import re
import sys

# Role: (master pattern, input pins on the tie net, pins that stay open)
ROLES = {
    "inv0": (r"INVx2_ASAP7_75t_R", ("A",), ("Y",)),
    "inv1": (r"INVx2_ASAP7_75t_R", ("A",), ("Y",)),
    "nand0": (r"NAND2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "nand1": (r"NAND2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "nor0": (r"NOR2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "nor1": (r"NOR2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "aoi": (r"AOI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), ("Y",)),
    "oai": (r"OAI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), ("Y",)),
    "xor": (r"XOR2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "buf": (r"BUFx4_ASAP7_75t_R", ("A",), ("Y",)),
    # Repair may resize the flop, in any threshold flavour
    "flop": (r"SDFHx\d+_ASAP7_75t_(R|L|SL)", ("D", "SI", "SE"), ("QN",)),
    "lo": (r"TIELOx1_ASAP7_75t_R", (), ()),
    "hi": (r"TIEHIx1_ASAP7_75t_R", (), ("H",)),
}
ROLE_ORDER = list(ROLES)
MASTER_RES = {role: re.compile(spec[0] + r"$") for role, spec in ROLES.items()}
TIE_DRIVER = ("lo", "L")
CLOCK_PIN = ("flop", "CLK")
SPARE_NAME = re.compile(r"spare_(\d{2,})_([A-Za-z0-9]+)$")
GROUP_NAME = re.compile(r"spare_\d{2,}$")
TIE_NET_NAME = re.compile(r"spare_\d{2,}_tie$")
MAX_SPREAD_UM = 20.0
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_SUBCLASSES = ("WELLTAP", "SPACER", "ANTENNACELL")
ROTATED = ("E", "W", "FE", "FW")
MAX_CLOCK_STAGES = 200


class CannotRun(Exception):
    """The check cannot run on its inputs: always a failure."""


class Macro:
    __slots__ = ("name", "cls", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.cls = None
        self.width = None
        self.height = None
        self.pins = {}  # pin: [direction, use]


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def read_text(path, what):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun("cannot read %s %s: %s" % (what, path, error.strerror or error))


# ---------------------------------------------------------------- LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        macro = pin = None
        in_obs = in_properties = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif key == "MACRO":
                    if len(words) != 2:
                        raise CannotRun("%s:%d: cannot parse: %s" % (path, number, line.strip()))
                    macro = Macro(words[1])
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            if pin is not None:
                if key == "END" and words[1:2] == [pin]:
                    pin = None
                elif key == "DIRECTION" and len(words) >= 2:
                    macro.pins[pin][0] = words[1]
                elif key == "USE" and len(words) >= 2:
                    macro.pins[pin][1] = words[1]
                continue
            if key == "END" and words[1:2] == [macro.name]:
                if macro.width is None or macro.cls is None:
                    raise CannotRun("%s:%d: macro %s has no %s" % (
                        path, number, macro.name, "SIZE" if macro.width is None else "CLASS"))
                macros[macro.name] = macro
                macro = None
            elif key == "PIN" and len(words) >= 2:
                pin = words[1]
                macro.pins[pin] = [None, "SIGNAL"]
            elif key == "OBS":
                in_obs = True
            elif key == "CLASS":
                macro.cls = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    macro.width, macro.height = float(words[1]), float(words[3])
                except ValueError:
                    raise CannotRun("%s:%d: cannot parse: %s" % (path, number, line.strip()))
        if macro is not None:
            raise CannotRun("%s: ends inside macro %s" % (path, macro.name))
    return macros


def signal_pins(macro, direction):
    return [pin for pin, (dirn, use) in macro.pins.items()
            if dirn == direction and use not in ("POWER", "GROUND")]


def is_buffer_or_inverter(macro):
    """A clock-tree stage: a core cell with exactly one signal input and one output."""
    if not macro.cls.startswith("CORE") or macro.name.startswith("ICG"):
        return False
    signal = [p for p, (d, use) in macro.pins.items() if use not in ("POWER", "GROUND")]
    return (len(signal) == 2 and len(signal_pins(macro, "INPUT")) == 1
            and len(signal_pins(macro, "OUTPUT")) == 1)


# ---------------------------------------------------------------- DEF

STATEMENT_END = re.compile(r"\s;(?=\s|$)")
COMPONENT_RE = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT_RE = re.compile(
    r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)(?=\s|$)")
UNPLACED_RE = re.compile(r"\+\s*UNPLACED(?=\s|$)")
PLACE_WORD_RE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")
NET_HEAD_RE = re.compile(r"\s*-\s+(\S+)")
CONNECTION_RE = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
USE_RE = re.compile(r"\+\s*USE\s+(\w+)")
PIN_RE = re.compile(r"\s*-\s+(\S+)")
PIN_DIRECTION_RE = re.compile(r"\+\s*DIRECTION\s+(\w+)")


def section(text, keyword, path, required=True):
    start = re.search(r"(?m)^[ \t]*%s[ \t]+(\d+)[ \t]*;" % keyword, text)
    if not start:
        if required:
            raise CannotRun("%s has no %s section" % (path, keyword))
        return None, []
    end = re.compile(r"(?m)^[ \t]*END[ \t]+%s\b" % keyword).search(text, start.end())
    if not end:
        raise CannotRun("%s: %s section has no END %s" % (path, keyword, keyword))
    body = text[start.end():end.start()]
    statements = STATEMENT_END.split(body)
    if statements[-1].strip():
        raise CannotRun("%s: cannot parse the end of %s: %s" % (
            path, keyword, statements[-1].strip()[:120]))
    statements.pop()
    declared = int(start.group(1))
    if declared != len(statements):
        raise CannotRun("%s: %s declares %d entries and holds %d" % (
            path, keyword, declared, len(statements)))
    return declared, statements


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}   # key: (raw name, master, status, x, y, orient)
        self.master_count = {}
        self.ports = {}        # port: direction
        self.nets = []         # (name, [(component key or None, pin or port)], use)
        self.pin_net = {}      # (component key, pin): net index
        self.doubled = set()   # (component key, pin) on more than one net
        self.unknown_refs = 0
        self.wildcards = 0


def read_def(path):
    text = read_text(path, "DEF")
    design = Design()
    units = re.search(r"(?m)^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text)
    if not units or int(units.group(1)) <= 0:
        raise CannotRun("%s has no UNITS DISTANCE MICRONS" % path)
    design.units = int(units.group(1))
    name = re.search(r"(?m)^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text)
    design.name = name.group(1) if name else "?"

    _, statements = section(text, "COMPONENTS", path)
    components, counts = design.components, design.master_count
    for statement in statements:
        match = COMPONENT_RE.match(statement)
        rest = match.group(3) if match else ""
        if not match or (rest.strip() and not rest.lstrip().startswith("+")):
            raise CannotRun("%s: cannot parse component: %s" % (path, " ".join(statement.split())[:160]))
        raw, master = match.group(1), match.group(2)
        counts[master] = counts.get(master, 0) + 1
        placed = PLACEMENT_RE.search(rest)
        if placed:
            status, x, y, orient = placed.group(1), float(placed.group(2)), float(placed.group(3)), placed.group(4)
        elif PLACE_WORD_RE.search(rest):
            raise CannotRun("%s: cannot parse the placement of %s: %s" % (
                path, raw, " ".join(statement.split())[:160]))
        else:
            status, x, y, orient = ("UNPLACED" if UNPLACED_RE.search(rest) else "NONE"), None, None, None
        key = unescape(raw)
        if key in components:
            raise CannotRun("%s: component %s appears twice" % (path, raw))
        components[key] = (raw, master, status, x, y, orient)

    _, statements = section(text, "PINS", path, required=False)
    for statement in statements:
        match = PIN_RE.match(statement)
        if not match:
            raise CannotRun("%s: cannot parse pin: %s" % (path, " ".join(statement.split())[:160]))
        direction = PIN_DIRECTION_RE.search(statement)
        design.ports[unescape(match.group(1))] = direction.group(1) if direction else None

    _, statements = section(text, "NETS", path)
    del text
    pin_net, doubled = design.pin_net, design.doubled
    for index, statement in enumerate(statements):
        match = NET_HEAD_RE.match(statement)
        if not match:
            raise CannotRun("%s: cannot parse net: %s" % (path, " ".join(statement.split())[:160]))
        position = match.end()
        connections = []
        while True:
            pair = CONNECTION_RE.match(statement, position)
            if not pair:
                break
            position = pair.end()
            owner, pin = pair.group(1), unescape(pair.group(2))
            if owner == "PIN":
                connections.append((None, pin))
                continue
            if owner == "*":
                design.wildcards += 1
                continue
            owner = unescape(owner)
            connections.append((owner, pin))
            if (owner, pin) in pin_net:
                doubled.add((owner, pin))
            pin_net[(owner, pin)] = index
            if owner not in components:
                design.unknown_refs += 1
        rest = statement[position:]
        if rest.strip() and not rest.lstrip().startswith("+"):
            raise CannotRun("%s: cannot parse net %s near: %s" % (
                path, match.group(1), " ".join(rest.split())[:120]))
        use = USE_RE.search(rest)
        design.nets.append((match.group(1), connections, use.group(1) if use else None))
    return design


def read_expect(path):
    groups = {}
    for number, line in enumerate(read_text(path, "list of groups").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) != 5 or not GROUP_NAME.match(words[0]):
                raise ValueError
            target = (float(words[3]), float(words[4]))
        except ValueError:
            raise CannotRun("%s:%d: cannot parse (want 'spare_NN REGION CLOCK X Y'): %s" % (
                path, number, line.strip()))
        if words[0] in groups:
            raise CannotRun("%s:%d: %s listed twice" % (path, number, words[0]))
        groups[words[0]] = (words[1], words[2], target)
    if not groups:
        raise CannotRun("%s lists no spare groups" % path)
    return groups


class Change:
    __slots__ = ("line", "kind", "instance", "pin", "before", "after")

    def __init__(self, line, kind, instance, pin, before, after):
        self.line, self.kind, self.instance, self.pin = line, kind, instance, pin
        self.before, self.after = before, after

    def text(self):
        return "line %d (%s %s %s %s %s)" % (
            self.line, self.kind, self.instance, self.pin, self.before, self.after)


def read_changes(path):
    changes = []
    seen = {}
    for number, line in enumerate(read_text(path, "change list").splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[0] not in ("spare", "pin"):
            raise CannotRun("%s:%d: cannot parse (want 'spare|pin INSTANCE PIN BEFORE AFTER'): %s" % (
                path, number, line.strip()))
        if any("\\" in word for word in words):
            raise CannotRun("%s:%d: names must be written without DEF escapes: %s" % (
                path, number, line.strip()))
        change = Change(number, *words)
        place = (change.instance, change.pin)
        if place in seen:
            raise CannotRun("%s:%d: %s %s already changed on line %d" % (
                path, number, change.instance, change.pin, seen[place]))
        seen[place] = number
        changes.append(change)
    if not changes:
        raise CannotRun("%s lists no changes" % path)
    return changes


def read_marks(path):
    """Do-not-touch marks: {"inst": {name: (value, line)}, "net": {...}}."""
    marks = {"inst": {}, "net": {}}
    for number, line in enumerate(read_text(path, "marks").splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if (len(words) != 3 or words[0] not in marks or words[2] not in ("0", "1")
                or not words[1].startswith("spare_")):
            raise CannotRun("%s:%d: cannot parse (want 'inst|net spare_NAME 0|1'): %s" % (
                path, number, line.strip()))
        table = marks[words[0]]
        if words[1] in table:
            raise CannotRun("%s:%d: %s %s already marked on line %d" % (
                path, number, words[0], words[1], table[words[1]][1]))
        table[words[1]] = (int(words[2]), number)
    return marks


# ---------------------------------------------------------------- checks

class Checker:
    def __init__(self, design, macros, clock_ports):
        self.design = design
        self.macros = macros
        self.clock_ports = clock_ports
        self.dbu = float(design.units)

    def box(self, key):
        """Placed box of a component in um, or None."""
        _, master, status, x, y, orient = self.design.components[key]
        if x is None:
            return None
        macro = self.macros[master]
        width, height = macro.width, macro.height
        if orient in ROTATED:
            width, height = height, width
        x0, y0 = x / self.dbu, y / self.dbu
        return x0, y0, x0 + width, y0 + height

    def net_of(self, key, pin):
        """Index of the net on a component pin, or None when the pin is open."""
        return self.design.pin_net.get((key, pin))

    def describe(self, connection):
        owner, pin = connection
        return "port %s" % pin if owner is None else "%s %s" % (self.design.components.get(owner, (owner,))[0], pin)

    def trace_clock(self, index):
        """Follows a clock net to its source: (port, stages, None) or (None, stages, fault)."""
        design, macros = self.design, self.macros
        stages = 0
        seen = set()
        while True:
            if index in seen or stages > MAX_CLOCK_STAGES:
                return None, stages, "clock path loops at net %s" % design.nets[index][0]
            seen.add(index)
            name, connections, _ = design.nets[index]
            drivers = []
            for owner, pin in connections:
                if owner is None:
                    if design.ports.get(pin) in ("INPUT", "INOUT"):
                        drivers.append((owner, pin))
                    continue
                component = design.components.get(owner)
                if component is None:
                    continue
                direction = macros[component[1]].pins.get(pin, [None])[0]
                if direction in ("OUTPUT", "INOUT"):
                    drivers.append((owner, pin))
            if not drivers:
                return None, stages, "clock net %s has no driver" % name
            if len(drivers) > 1:
                return None, stages, "clock net %s has %d drivers (%s)" % (
                    name, len(drivers), ", ".join(self.describe(d) for d in drivers[:4]))
            owner, pin = drivers[0]
            if owner is None:
                return pin, stages, None
            raw, master = design.components[owner][:2]
            macro = macros[master]
            if master.startswith("ICG") or "GCLK" in macro.pins:
                return None, stages, "clock gate %s (%s) on the clock path, net %s" % (raw, master, name)
            if not is_buffer_or_inverter(macro):
                kind = "block" if macro.cls.startswith("BLOCK") else "cell"
                return None, stages, "%s %s (%s) on the clock path, not a buffer or inverter, net %s" % (
                    kind, raw, master, name)
            source_pin = signal_pins(macro, "INPUT")[0]
            next_index = self.net_of(owner, source_pin)
            if next_index is None:
                return None, stages, "clock buffer %s (%s) has its input %s unconnected" % (raw, master, source_pin)
            stages += 1
            index = next_index

    def net_name(self, key, pin):
        index = self.net_of(key, pin)
        return "-" if index is None else unescape(self.design.nets[index][0])

    def check_group(self, group, members, expected, listed=None):
        """Returns a dict with the group's figures and its faults.

        listed maps a used cell to its changed pins; those pins are checked
        against the change list instead of the flow's wiring.
        """
        design, macros = self.design, self.macros
        components = design.components
        listed = listed or {}
        faults = []
        faulty = set()

        def fault(role, text):
            faults.append(text)
            faulty.add(role)

        cells = []
        present = 0
        boxes = []
        for role in ROLE_ORDER:
            key = members.get(role)
            if key is None:
                key = "%s_%s" % (group, role)
            component = components.get(key)
            if component is None:
                cells.append((role, None))
                continue
            present += 1
            cells.append((role, key))
            raw, master, status, x, y, orient = component
            if not MASTER_RES[role].match(master):
                fault(role, "%s is %s, not %s" % (role, master, ROLES[role][0].replace("\\d+", "<n>")))
            box = self.box(key)
            if box is None:
                fault(role, "%s is not placed (%s)" % (role, status))
            else:
                boxes.append(box)
        missing = [role for role, key in cells if key is None]
        if missing:
            faults.insert(0, "all 13 cells missing" if len(missing) == len(ROLES)
                          else "missing cells: %s" % " ".join(missing))
        for role, key in members.items():
            if role not in ROLES:
                fault(role, "unknown role %s (%s)" % (role, components.get(key, (key,))[0]))
        key_of = dict(cells)
        changed = {key: listed[key] for key in key_of.values() if key in listed}

        # Tie net: the lo cell's L drives every input, and nothing outside the group
        tie = None
        lo = key_of.get("lo")
        allowed = set()
        for role, (_, inputs, _) in ROLES.items():
            # A missing cell's pins on the tie net are reported as the missing cell
            allowed.update((key_of.get(role) or "%s_%s" % (group, role), pin) for pin in inputs)
        allowed.add((lo or "%s_lo" % group, "L"))
        if lo:
            tie = self.net_of(lo, "L")
            if tie is None:
                fault("lo", "lo L is unconnected")
        for role, (_, inputs, _) in ROLES.items():
            key = key_of.get(role)
            if not key:
                continue
            for pin in inputs:
                if pin in changed.get(key, ()):
                    continue
                if (key, pin) in design.doubled:
                    fault(role, "%s %s is on more than one net" % (role, pin))
                net = self.net_of(key, pin)
                if net is None:
                    fault(role, "%s %s is unconnected, not on the tie net" % (role, pin))
                elif tie is not None and net != tie:
                    fault(role, "%s %s is on net %s, not on the tie net %s" % (
                        role, pin, design.nets[net][0], design.nets[tie][0]))
        if tie is not None:
            others = [c for c in design.nets[tie][1] if c not in allowed]
            if others:
                fault("lo", "tie net %s also connects %s%s" % (
                    design.nets[tie][0], ", ".join(self.describe(c) for c in others[:4]),
                    " and %d more" % (len(others) - 4) if len(others) > 4 else ""))

        # Outputs stay open
        for role, (_, _, outputs) in ROLES.items():
            key = key_of.get(role)
            if not key:
                continue
            for pin in outputs:
                if pin in changed.get(key, ()):
                    continue
                net = self.net_of(key, pin)
                if net is None:
                    continue
                others = [c for c in design.nets[net][1] if c != (key, pin)]
                if others:
                    fault(role, "%s %s is not open: net %s connects %s%s" % (
                        role, pin, design.nets[net][0], ", ".join(self.describe(c) for c in others[:3]),
                        " and %d more" % (len(others) - 3) if len(others) > 3 else ""))

        # Clock: through buffers and inverters only, to a clock port
        clock = None
        clock_net = None
        stages = 0
        flop = key_of.get("flop")
        if flop and "CLK" not in changed.get(flop, ()):
            index = self.net_of(flop, "CLK")
            if index is None:
                fault("flop", "flop CLK is unconnected")
            else:
                clock_net = design.nets[index][0]
                port, stages, trouble = self.trace_clock(index)
                if trouble:
                    fault("flop", trouble)
                elif port not in self.clock_ports:
                    fault("flop", "flop CLK traces to port %s, not a clock port (%s)" % (
                        port, " ".join(sorted(self.clock_ports))))
                    clock = port
                else:
                    clock = port
        if expected and clock and clock != expected[1]:
            fault("flop", "clock is %s, listed as %s" % (clock, expected[1]))

        # Used cells: every listed pin where the change list puts it
        used = []
        wrong_lines = set()
        tie_name = "%s_tie" % group
        for role, key in cells:
            if key not in changed:
                continue
            used.append(role)
            macro = macros[components[key][1]]
            _, inputs, outputs = ROLES[role]
            for pin, change in sorted(changed[key].items()):
                count = len(faults)
                built = (tie_name if pin in inputs or (role, pin) == TIE_DRIVER
                         else "-" if pin in outputs else None)
                if pin not in macro.pins:
                    fault(role, "%s has no pin %s, change list %s" % (macro.name, pin, change.text()))
                elif (key, pin) in design.doubled:
                    fault(role, "%s %s is on more than one net" % (role, pin))
                elif change.before == change.after:
                    fault(role, "change list %s moves nothing" % change.text())
                elif built is not None and change.before != built:
                    fault(role, "%s %s is built %s, not %s as change list %s says" % (
                        role, pin, "open" if built == "-" else "on %s" % built,
                        "open" if change.before == "-" else "on %s" % change.before, change.text()))
                else:
                    wrong = misplaced(self.net_name(key, pin), change)
                    if wrong:
                        fault(role, "%s %s %s" % (role, pin, wrong))
                if len(faults) > count:
                    wrong_lines.add(change.line)

        centre = size = None
        if boxes:
            x0 = min(b[0] for b in boxes)
            y0 = min(b[1] for b in boxes)
            x1 = max(b[2] for b in boxes)
            y1 = max(b[3] for b in boxes)
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            size = (x1 - x0, y1 - y0)
            if size[0] > MAX_SPREAD_UM or size[1] > MAX_SPREAD_UM:
                fault(None, "cells spread over %.3f x %.3f um, more than %g um" % (
                    size[0], size[1], MAX_SPREAD_UM))
        return {"name": group, "cells": cells, "present": present, "faults": faults,
                "faulty": faulty, "used": used, "wrong_lines": wrong_lines,
                "clock": clock, "clock_net": clock_net, "stages": stages,
                "centre": centre, "size": size, "expected": expected}


def misplaced(now, change):
    """None when a pin is on the net that its change puts it on, else the fault."""
    if now == change.after:
        return None
    where = "open" if now == "-" else "on %s" % now
    if now == change.before:
        where = "still " + where
    return "is %s, not %s as change list %s says" % (
        where, "open" if change.after == "-" else "on %s" % change.after, change.text())


def reach_check(checker, centres, reach, used=()):
    """Worst distance of a logic cell to the nearest centre, and the cells beyond reach.

    Used spares count as logic cells.
    """
    design, macros = checker.design, checker.macros
    bins = {}
    for cx, cy in centres:
        bins.setdefault((int(math.floor(cx / reach)), int(math.floor(cy / reach))), []).append((cx, cy))
    reach2 = reach * reach
    dbu = checker.dbu
    worst = (-1.0, None)
    beyond = 0
    logic = unplaced = 0
    physical = {}
    for key, (raw, master, status, x, y, orient) in design.components.items():
        if master.startswith(PHYSICAL_PREFIXES) or (SPARE_NAME.match(key) and key not in used):
            continue
        macro = macros[master]
        kind = physical.get(master)
        if kind is None:
            words = macro.cls.split()
            kind = physical[master] = (words[0] != "CORE" or
                                       any(w in PHYSICAL_SUBCLASSES for w in words[1:]))
        if kind:
            continue
        if x is None:
            unplaced += 1
            continue
        logic += 1
        width, height = macro.width, macro.height
        if orient in ROTATED:
            width, height = height, width
        px, py = x / dbu + width / 2, y / dbu + height / 2
        bx, by = int(math.floor(px / reach)), int(math.floor(py / reach))
        best = None
        for ix in (bx - 1, bx, bx + 1):
            for iy in (by - 1, by, by + 1):
                for cx, cy in bins.get((ix, iy), ()):
                    d2 = (px - cx) ** 2 + (py - cy) ** 2
                    if best is None or d2 < best:
                        best = d2
        if best is None or best > reach2:
            beyond += 1
            best = min(((px - cx) ** 2 + (py - cy) ** 2 for cx, cy in centres), default=math.inf)
        if best > worst[0]:
            worst = (best, key)
    distance = math.sqrt(worst[0]) if worst[1] is not None else None
    return {"logic": logic, "unplaced": unplaced, "beyond": beyond, "worst": distance,
            "worst_cell": worst[1]}


def fill_summary(design, macros):
    figures = {}
    for prefix in ("DECAP", "FILLER"):
        count = area = 0
        for master, number in design.master_count.items():
            if master.startswith(prefix):
                count += number
                area += number * macros[master].width * macros[master].height
        figures[prefix] = (count, area)
    total = figures["DECAP"][1] + figures["FILLER"][1]
    share = figures["DECAP"][1] / total if total else None
    return figures, share


# ---------------------------------------------------------------- report

def fmt_um(value):
    return "%.3f" % value


def check_changes(checker, changes):
    """Sorts the change list: the used spares' pins, faults, and the pin lines with their faults."""
    design, macros = checker.design, checker.macros
    listed = {}
    faults = []
    pin_changes = []
    for change in changes:
        component = design.components.get(change.instance)
        if change.kind == "spare":
            match = SPARE_NAME.match(change.instance)
            if not match or match.group(2) not in ROLES:
                faults.append("%s: %s is not a spare cell (spare_NN_<role>)" % (change.text(), change.instance))
            elif component is None:
                faults.append("%s: the DEF holds no %s" % (change.text(), change.instance))
            else:
                listed.setdefault(change.instance, {})[change.pin] = change
            continue
        fault = None
        if change.instance.startswith("spare_"):
            fault = "%s: %s is a spare cell, listed in a pin line" % (change.text(), change.instance)
        elif component is None:
            fault = "%s: the DEF holds no %s" % (change.text(), change.instance)
        elif change.pin not in macros[component[1]].pins:
            fault = "%s: %s has no pin %s" % (change.text(), component[1], change.pin)
        elif (change.instance, change.pin) in design.doubled:
            fault = "%s %s is on more than one net" % (change.instance, change.pin)
        elif change.before == change.after:
            fault = "change list %s moves nothing" % change.text()
        else:
            wrong = misplaced(checker.net_name(change.instance, change.pin), change)
            if wrong:
                fault = "%s %s %s" % (change.instance, change.pin, wrong)
        if fault:
            faults.append(fault)
        pin_changes.append((change, fault))
    return listed, faults, pin_changes


def check_marks(design, marks, used_keys):
    """Faults, each spare instance's mark, the instances whose mark is wrong, and the unjudged spare nets."""
    faults = []
    mark_of = {}
    wrong_marks = set()
    instances, nets = marks["inst"], marks["net"]
    for key, component in design.components.items():
        if not key.startswith("spare_"):
            continue
        entry = instances.get(key)
        if entry is None:
            faults.append("instance %s is missing from the marks" % component[0])
            wrong_marks.add(key)
            continue
        value, number = entry
        mark_of[key] = value
        match = SPARE_NAME.match(key)
        role = match.group(2) if match else None
        if role == "flop":
            if value:
                # Used flops too: the mark would still stop the clock tree builder
                faults.append("spare flop %s is marked do-not-touch (line %d), which stops the clock tree builder" % (
                    key, number))
                wrong_marks.add(key)
        elif key not in used_keys and role in ROLES and not value:
            faults.append("free spare cell %s is not marked do-not-touch (line %d)" % (key, number))
            wrong_marks.add(key)
    for name, (_, number) in sorted(instances.items(), key=lambda item: item[1][1]):
        if name not in design.components:
            faults.append("line %d marks instance %s, which the DEF does not hold" % (number, name))

    spare_nets = set()
    other = []
    for raw, _, _ in design.nets:
        name = unescape(raw)
        if not name.startswith("spare_"):
            continue
        spare_nets.add(name)
        entry = nets.get(name)
        if entry is None:
            faults.append("net %s is missing from the marks" % raw)
            continue
        value, number = entry
        if TIE_NET_NAME.match(name) and name[:-len("tie")] + "lo" not in used_keys:
            if not value:
                faults.append("tie net %s is not marked do-not-touch (line %d)" % (name, number))
        else:
            other.append((name, value))
    for name, (_, number) in sorted(nets.items(), key=lambda item: item[1][1]):
        if name not in spare_nets:
            faults.append("line %d marks net %s, which the DEF does not hold" % (number, name))
    return faults, mark_of, wrong_marks, other


def used_section(design, results, listed, mark_of):
    lines = ["", "Used spare cells (pin: before -> after)"]
    for r in results:
        for role, key in r["cells"]:
            if key not in listed:
                continue
            pins = "; ".join("%s: %s -> %s" % (pin, change.before, change.after)
                             for pin, change in sorted(listed[key].items()))
            mark = "" if mark_of is None else "  mark %s" % mark_of.get(key, "missing")
            lines.append("    %-26s %-24s %s%s" % (design.components[key][0], design.components[key][1], pins, mark))
    if not listed:
        lines.append("    none")
    lines.append("")
    lines.append("Groups that lost cells")
    for r in results:
        if r["used"]:
            lines.append("    %s  %d of %d cells used (%s), %s" % (
                r["name"], len(r["used"]), r["present"], " ".join(r["used"]),
                "faults listed above" if r["faults"] else "the rest free"))
    if not listed:
        lines.append("    none")
    return lines


def run(args):
    lines = []
    macros = read_lefs(args.lef)
    expect = read_expect(args.expect) if args.expect else None
    changes = read_changes(args.changes) if args.changes else None
    marks = read_marks(args.marks) if args.marks else None
    design = read_def(args.def_file)
    absent = sorted(m for m in design.master_count if m not in macros)
    if absent:
        raise CannotRun("the LEFs lack %d masters used in %s: %s%s" % (
            len(absent), args.def_file, " ".join(absent[:8]), " ..." if len(absent) > 8 else ""))
    checker = Checker(design, macros, set(args.clock_ports.split()))

    # Groups: from the spare instances, the spare pins named in nets, and the list
    members = {}
    stray = []
    for key in design.components:
        if key.startswith("spare_"):
            match = SPARE_NAME.match(key)
            if not match:
                stray.append("%s is named like a spare cell but not spare_NN_<role>" % design.components[key][0])
                continue
            members.setdefault("spare_" + match.group(1), {})[match.group(2)] = key
    named_in_nets = set()
    for owner, _ in design.pin_net:
        if owner.startswith("spare_") and owner not in design.components:
            match = SPARE_NAME.match(owner)
            if match:
                named_in_nets.add("spare_" + match.group(1))
    for group in named_in_nets:
        members.setdefault(group, {})
    if expect:
        for group in expect:
            members.setdefault(group, {})
    if not members:
        raise CannotRun("no spare groups in %s" % args.def_file)
    order = sorted(members, key=lambda g: (int(g.split("_")[1]), g))

    listed, change_faults, pin_changes = check_changes(checker, changes or [])
    used_keys = set(listed)
    results = [checker.check_group(g, members[g], expect.get(g) if expect else None, listed) for g in order]
    unlisted = []
    if expect:
        for result in results:
            if result["name"] not in expect:
                result["faults"].append("not in the list of groups %s" % args.expect)
                unlisted.append(result["name"])
    missing = [r for r in results if r["present"] == 0]
    broken = [r for r in results if r["present"] and r["faults"]]
    complete = [r for r in results if not r["faults"] and not r["used"]]
    depleted = [r for r in results if r["used"]]
    if not complete and not missing and not broken and not depleted:
        raise CannotRun("no spare groups in %s" % args.def_file)

    reach = None
    if args.reach is not None:
        reach = reach_check(checker, [r["centre"] for r in complete], args.reach, used_keys)
    fill, share = fill_summary(design, macros)
    mark_faults, mark_of, wrong_marks, other_nets = (
        check_marks(design, marks, used_keys) if marks else ([], {}, set(), []))
    free = {role: 0 for role in ROLE_ORDER}
    for r in results:
        for role, key in r["cells"]:
            if key and key not in used_keys and key not in wrong_marks and role not in r["faulty"]:
                free[role] += 1

    # Report
    lines.append("Spare-cell report of %s (design %s, %d units per um)" % (
        args.def_file, design.name, design.units))
    lines.append("LEF: %s" % " ".join(args.lef))
    lines.append("List of groups: %s" % (("%s (%d groups)" % (args.expect, len(expect))) if expect else "none"))
    lines.append("Reach: %s" % ("%g um" % args.reach if args.reach is not None else "not checked"))
    lines.append("Clock ports: %s" % " ".join(sorted(checker.clock_ports)))
    if changes:
        lines.append("Change list: %s (%d spare lines on %d cells, %d pin lines on other cells)" % (
            args.changes, len(changes) - len(pin_changes), len(listed), len(pin_changes)))
    if marks:
        lines.append("Marks: %s (%d instances, %d nets)" % (args.marks, len(marks["inst"]), len(marks["net"])))
    lines.append("")
    lines.append("Groups (centre and box in um; cell locations are lower-left corners in um)")
    for r in results:
        state = ("MISSING" if r["present"] == 0 else "BROKEN" if r["faults"]
                 else "USED" if r["used"] else "COMPLETE")
        head = "%s  %s  clock %s" % (r["name"], state, r["clock"] or "-")
        if r["centre"]:
            head += "  centre (%s, %s)  box %s x %s" % (
                fmt_um(r["centre"][0]), fmt_um(r["centre"][1]), fmt_um(r["size"][0]), fmt_um(r["size"][1]))
        if r["expected"]:
            region, _, target = r["expected"]
            head += "  region %s  target (%s, %s)" % (region, fmt_um(target[0]), fmt_um(target[1]))
            if r["centre"]:
                head += " %s um off" % fmt_um(math.dist(target, r["centre"]))
        lines.append(head)
        if r["clock_net"]:
            lines.append("    flop CLK net %s, %d buffer or inverter stages to the port" % (
                r["clock_net"], r["stages"]))
        for role, key in r["cells"]:
            if key is None:
                lines.append("    %-6s -" % role)
                continue
            raw, master, status, x, y, orient = design.components[key]
            place = ("(%s, %s) %s %s" % (fmt_um(x / checker.dbu), fmt_um(y / checker.dbu), orient, status)
                     if x is not None else status)
            line = "    %-6s %-24s %-26s %s" % (role, master, raw, place)
            if key in listed:
                line += "  used"
            if marks:
                line += "  mark %s" % mark_of.get(key, "missing")
            lines.append(line)
        for fault in r["faults"]:
            lines.append("    ERROR %s: %s" % (r["name"], fault))
    if changes:
        lines += used_section(design, results, listed, mark_of if marks else None)
        lines.append("")
        lines.append("Pin changes on other cells")
        for change, fault in pin_changes:
            lines.append("    line %-4d %s %s: %s -> %s  %s" % (
                change.line, change.instance, change.pin, change.before, change.after,
                "FAULT" if fault else "as listed"))
        if not pin_changes:
            lines.append("    none")
    if marks and other_nets:
        lines.append("")
        lines.append("Spare nets whose marks are not judged (used tie cells and others)")
        lines += ["    %s  mark %d" % item for item in other_nets]
    errors = ["ERROR %s: %s" % (r["name"], f) for r in results for f in r["faults"]]
    errors += ["ERROR %s" % s for s in stray]
    errors += ["ERROR change list: %s" % f for f in change_faults]
    errors += ["ERROR marks: %s" % f for f in mark_faults]
    wrong_lines = set(c.line for c, fault in pin_changes if fault)
    for r in results:
        wrong_lines |= r["wrong_lines"]
    for change in changes or []:
        if change.kind == "spare" and change.instance not in used_keys:
            wrong_lines.add(change.line)

    summary = ["", "Summary"]
    summary.append("groups: %d found, %d complete, %d broken, %d missing%s%s" % (
        len(results), len(complete), len(broken), len(missing),
        ", %d listed, %d unlisted" % (len(expect), len(unlisted)) if expect else "",
        ", %d with used cells" % len(depleted) if changes else ""))
    clocks = {}
    for r in complete:
        clocks[r["clock"]] = clocks.get(r["clock"], 0) + 1
    summary.append("clocks of complete groups: %s" % (
        ", ".join("%s %d" % item for item in sorted(clocks.items())) or "none"))
    if stray:
        summary.append("stray spare instances: %d" % len(stray))
    if changes:
        summary.append("change list: %d lines, %d as listed, %d not; %d spare cells used in %d groups" % (
            len(changes), len(changes) - len(wrong_lines), len(wrong_lines), len(used_keys), len(depleted)))
    if changes or marks:
        summary.append("free spare cells: %d (%s)" % (
            sum(free.values()), ", ".join("%s %d" % (role, free[role]) for role in ROLE_ORDER)))
    if marks:
        used_marks = [mark_of.get(key) for key in sorted(used_keys)]
        summary.append("marks: %d faults; used cells %d marked, %d unmarked" % (
            len(mark_faults), used_marks.count(1), used_marks.count(0)))
    if reach is not None:
        if reach["worst_cell"] is None:
            summary.append("reach %g um: no placed logic cells" % args.reach)
        else:
            raw, master = design.components[reach["worst_cell"]][:2]
            summary.append("reach %g um: %d logic cells, worst %s um at %s (%s), %d cells beyond reach" % (
                args.reach, reach["logic"], "%.2f" % reach["worst"] if reach["worst"] != math.inf else "inf",
                raw, master, reach["beyond"]))
        if reach["unplaced"]:
            summary.append("note: %d logic cells are not placed and were not measured" % reach["unplaced"])
    summary.append("fill: DECAP %d cells %.3f um2, FILLER %d cells %.3f um2, decap share %s of the fill area" % (
        fill["DECAP"][0], fill["DECAP"][1], fill["FILLER"][0], fill["FILLER"][1],
        "%.1f%%" % (100 * share) if share is not None else "n/a"))
    if design.unknown_refs:
        summary.append("note: %d net connections name components that the DEF does not hold" % design.unknown_refs)
    if design.wildcards:
        summary.append("note: %d net connections use the '*' wildcard and were not followed" % design.wildcards)

    failed = bool(missing or broken or stray or unlisted or (reach is not None and reach["beyond"])
                  or wrong_lines or change_faults or mark_faults)
    figures = "%d of %d groups complete, %d groups missing, %d broken" % (
        len(complete), len(results), len(missing), len(broken))
    if expect:
        figures += ", %d unlisted" % len(unlisted)
    if stray:
        figures += ", %d stray spare instances" % len(stray)
    if reach is not None:
        if reach["worst_cell"] is None:
            figures += "; reach %g um: no logic cells" % args.reach
        else:
            figures += "; reach %g um: worst %s um, %d cells beyond reach" % (
                args.reach, "%.2f" % reach["worst"] if reach["worst"] != math.inf else "inf", reach["beyond"])
    if changes:
        figures += "; %d used cells in %d groups; change list: %d of %d lines not as listed" % (
            len(used_keys), len(depleted), len(wrong_lines), len(changes))
    if marks:
        figures += "; marks: %d faults" % len(mark_faults)
    verdict = "SPARES %s: %s" % ("FAIL" if failed else "PASS", figures)
    return lines, errors, summary, verdict, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, metavar="FILE")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, metavar="FILE",
                        help="cell, SRAM and block LEFs, for sizes, classes and pin directions")
    parser.add_argument("--report", required=True, metavar="FILE")
    parser.add_argument("--expect", metavar="FILE", help="the flow's list of groups: spare_NN REGION CLOCK X Y")
    parser.add_argument("--reach", type=float, metavar="UM",
                        help="every logic cell within UM of a complete group (final layouts)")
    parser.add_argument("--changes", metavar="FILE",
                        help="the ECO's resolved change list: KIND INSTANCE PIN BEFORE AFTER")
    parser.add_argument("--marks", metavar="FILE",
                        help="do-not-touch marks of the spare instances and nets: inst|net NAME 0|1")
    parser.add_argument("--clock-ports", default="clk hclk", metavar="'PORT ...'",
                        help="top-level input ports that may clock a spare flop (default: clk hclk)")
    args = parser.parse_args()
    if args.reach is not None and not args.reach > 0:
        parser.error("--reach must be a positive distance")
    try:
        lines, errors, summary, verdict, failed = run(args)
    except CannotRun as error:
        lines, errors, summary, failed = [], [], [], True
        verdict = "SPARES FAIL: cannot run: %s" % error
    except (MemoryError, RecursionError) as error:
        lines, errors, summary, failed = [], [], [], True
        verdict = "SPARES FAIL: cannot run: %s" % type(error).__name__
    body = lines + summary + [verdict]
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(body) + "\n")
    except OSError as error:
        print("cannot write the report %s: %s" % (args.report, error.strerror or error))
        failed = True
        verdict = "SPARES FAIL: cannot write the report %s" % args.report
    for line in errors[:40]:
        print(line)
    if len(errors) > 40:
        print("... %d more errors in %s" % (len(errors) - 40, args.report))
    for line in summary[1:]:
        print(line)
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
