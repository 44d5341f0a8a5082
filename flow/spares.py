#!/usr/bin/env python3
# Spare cell plan and check

import argparse
import math
import os
import re
import sys
from bisect import bisect_right

PREFIX = "spare_"
GROUP = re.compile(r"^(%sg\d+)_([a-z0-9]+)_(\d+)$" % PREFIX)

# Cells of a group in placement order: kind, count, master, output pin
KIT = [
    ("tielo", 1, "TIELOx1_ASAP7_75t_R", "L"),
    ("sdfh", 2, "SDFHx1_ASAP7_75t_R", "QN"),
    ("ao22", 1, "AO22x1_ASAP7_75t_R", "Y"),
    ("oa22", 1, "OA22x2_ASAP7_75t_R", "Y"),
    ("nand2", 2, "NAND2x1_ASAP7_75t_R", "Y"),
    ("nor2", 2, "NOR2x1_ASAP7_75t_R", "Y"),
    ("inv", 2, "INVx1_ASAP7_75t_R", "Y"),
]
OUTPUTS = {master: output for _, _, master, output in KIT}
KINDS = {kind: master for kind, _, master, _ in KIT}
MEMBERS = ["%s_%d" % (kind, index) for kind, count, _, _ in KIT for index in range(1, count + 1)]

# Settings of flow/spare_procs.tcl, whose plan this one must equal
PITCH_LIMIT = 33.0
REACH = 25.0
SAMPLE_ROWS = 4
SAMPLE_SITES = 20

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
SWAPPED = {"E", "W", "FE", "FW"}


def is_spare(name):
    return name.startswith(PREFIX)


def group_of(name):
    match = GROUP.match(name)
    return match.group(1) if match else None


# LEF: size, class and pin directions of every master, and the size of
# every site

def read_lefs(extra=()):
    folder = os.path.join(PLATFORM, "lef")
    paths = [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lef")]
    masters = {}
    for path in paths + list(extra):
        macro = pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] in ("MACRO", "SITE") and macro is None:
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}, "supply": set()}
                elif macro and pin is None and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and pin is None and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[macro]["supply"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


# DEF: rows, components, blockages and net connections

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"dbu": 1000, "rows": [], "components": {}, "nets": {}, "blockages": []}
    section = None
    record = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(words[3])
                elif words[:1] == ["ROW"]:
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                           "count": int(words[7]), "step": int(words[11])})
                for name in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    if stripped.startswith(name + " "):
                        section = name
                        record = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, done = "", record.strip()
            if section == "COMPONENTS":
                head = re.match(r"- (\S+) (\S+)", done)
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", done)
                halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", done)
                design["components"][unescape(head.group(1))] = {
                    "master": head.group(2),
                    "status": placed.group(1) if placed else "UNPLACED",
                    "x": int(placed.group(2)) if placed else None,
                    "y": int(placed.group(3)) if placed else None,
                    "orient": placed.group(4) if placed else None,
                    "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                }
            elif section == "NETS":
                name = unescape(re.match(r"- (\S+)", done).group(1))
                # Pins stand before the first option; a routed net's wires follow it
                pins = done.split(" + ", 1)[0]
                design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", pins)]
            elif section == "BLOCKAGES" and "PLACEMENT" in done and "+ SOFT" not in done:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", done):
                    design["blockages"].append(tuple(int(value) for value in box))
    return design


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = int(round(width * dbu)), int(round(height * dbu))
    if component["orient"] in SWAPPED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# Plan

def free_rows(design, masters):
    """Free spans per row height, less blocks with their halos, taps,
    endcaps and hard placement blockages, on whole sites"""
    dbu = design["dbu"]
    if not design["rows"]:
        raise ValueError("the DEF has no rows")
    free = {}
    for row in design["rows"]:
        end = row["x"] + row["count"] * row["step"]
        free.setdefault(row["y"], []).append([row["x"], end, row["x"], row["step"], row["orient"]])
    ys = sorted(free)
    sites = {row["site"] for row in design["rows"]}
    if len(sites) != 1 or next(iter(sites)) not in masters:
        raise ValueError("rows of sites %s, which the LEF does not give one height" % sorted(sites))
    height = int(round(masters[next(iter(sites))]["size"][1] * dbu))
    base = ys[0]
    for y in ys:
        if (y - base) % height:
            raise ValueError("row at %d is off the %d grid from %d" % (y, height, base))

    boxes = []
    for name, component in design["components"].items():
        if is_spare(name) or component["x"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            raise ValueError("no LEF for %s" % component["master"])
        kind = master["class"]
        if kind.startswith("BLOCK"):
            x0, y0, x1, y1 = box_of(component, masters, dbu)
            if component["halo"]:
                left, bottom, right, top = component["halo"]
                x0, y0, x1, y1 = x0 - left, y0 - bottom, x1 + right, y1 + top
            boxes.append((x0, y0, x1, y1))
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            boxes.append(box_of(component, masters, dbu))
    boxes += design["blockages"]
    blocked = {}
    for x0, y0, x1, y1 in boxes:
        y = base + ((y0 - base) // height) * height
        while y < y1:
            if y in free:
                blocked.setdefault(y, []).append((x0, x1))
            y += height

    x_min = min(span[0] for spans in free.values() for span in spans)
    x_max = max(span[1] for spans in free.values() for span in spans)
    for y in ys:
        cuts = sorted(blocked.get(y, []), key=lambda cut: cut[0])
        spans = []
        for start, end, origin, step, orient in free[y]:
            pieces = [(start, end)]
            for cut_start, cut_end in cuts:
                kept = []
                for a, b in pieces:
                    if cut_end <= a or cut_start >= b:
                        kept.append((a, b))
                        continue
                    if cut_start > a:
                        kept.append((a, cut_start))
                    if cut_end < b:
                        kept.append((cut_end, b))
                pieces = kept
            for a, b in pieces:
                a = origin + ((a - origin + step - 1) // step) * step
                b = origin + ((b - origin) // step) * step
                if b > a:
                    spans.append([a, b, origin, step, orient])
        free[y] = sorted(spans, key=lambda span: span[0])
    return free, ys, height, (x_min, base, x_max, ys[-1] + height)


def nearest(free, ys, height, x, y, width):
    half_height, half_width = height // 2, width // 2
    best = None
    start = bisect_right(ys, y - half_height) - 1
    for direction in (-1, 1):
        index = start if direction < 0 else start + 1
        while 0 <= index < len(ys):
            row_y = ys[index]
            dy = abs(row_y + half_height - y)
            if best is not None and dy > best[0]:
                break
            for a, b, origin, step, orient in free[row_y]:
                if b - a < width:
                    continue
                place = origin + ((x - half_width - origin + step // 2) // step) * step
                place = min(max(place, a), b - width)
                candidate = (abs(place + half_width - x) + dy, row_y, place, orient)
                if best is None or candidate[:3] < best[:3]:
                    best = candidate
            index += direction
    return best


def take(free, y, x, width):
    spans = []
    for span in free[y]:
        a, b, origin, step, orient = span
        if x >= a and x + width <= b:
            if x > a:
                spans.append([a, x, origin, step, orient])
            if x + width < b:
                spans.append([x + width, b, origin, step, orient])
        else:
            spans.append(span)
    free[y] = spans


def place_group(free, ys, height, widths, number, x, y, tile=None):
    cells = []
    label = "%sg%02d" % (PREFIX, number)
    for kind, count, master, _ in KIT:
        width = widths[master]
        for index in range(1, count + 1):
            best = nearest(free, ys, height, x, y, width)
            if best is None:
                raise ValueError("no free site for %s_%s_%d" % (label, kind, index))
            _, row_y, place, orient = best
            if kind == "tielo":
                centre_x, centre_y = place + width // 2, row_y + height // 2
                if tile is not None:
                    x0, y0, x1, y1 = tile
                    if not (x0 <= centre_x < x1 and y0 <= centre_y < y1):
                        return None
                x, y = centre_x, centre_y
            take(free, row_y, place, width)
            cells.append(("%s_%s_%d" % (label, kind, index), master, place, row_y, orient, width))
    return cells


def centre(cells, height):
    x0 = min(cell[2] for cell in cells)
    y0 = min(cell[3] for cell in cells)
    x1 = max(cell[2] + cell[5] for cell in cells)
    y1 = max(cell[3] + height for cell in cells)
    return (x0 + x1) // 2, (y0 + y1) // 2


def plan(design, masters):
    """Groups on a square grid over the rows, then more groups at the
    farthest free row point until every point is within reach"""
    dbu = design["dbu"]
    widths = {master: int(round(masters[master]["size"][0] * dbu)) for _, _, master, _ in KIT}
    free, ys, height, (x0, y0, x1, y1) = free_rows(design, masters)

    samples = []
    for y in ys:
        if ((y - y0) // height) % SAMPLE_ROWS and y != ys[-1]:
            continue
        for a, b, origin, step, _ in free[y]:
            samples += [(x, y + height // 2) for x in range(a, b, step * SAMPLE_SITES)]
            samples.append((b, y + height // 2))

    limit = int(round(PITCH_LIMIT * dbu))
    width, depth = x1 - x0, y1 - y0
    columns = (width + limit - 1) // limit
    lines = (depth + limit - 1) // limit
    pitch = max((width + columns - 1) // columns, (depth + lines - 1) // lines)
    grid_x = x0 + (width - columns * pitch) // 2
    grid_y = y0 + (depth - lines * pitch) // 2
    cells = []
    centres = []
    number = 0
    for line in range(lines):
        for column in range(columns):
            tile_x, tile_y = grid_x + column * pitch, grid_y + line * pitch
            group = place_group(free, ys, height, widths, number + 1, tile_x + pitch // 2, tile_y + pitch // 2,
                                (tile_x, tile_y, tile_x + pitch, tile_y + pitch))
            if group is None:
                continue
            number += 1
            cells += group
            centres.append(centre(group, height))
    tiles = number

    nearest_d2 = [min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) if centres else None
                  for x, y in samples]
    while True:
        far, far_index = -1, -1
        for index, d2 in enumerate(nearest_d2):
            if d2 > far:
                far, far_index = d2, index
        reach = int(round(REACH * dbu))
        if far <= reach * reach:
            break
        if number >= 10 * (tiles + 1):
            raise ValueError("%d groups leave a row point %.1f um from a group" % (number, math.sqrt(far) / dbu))
        x, y = samples[far_index]
        number += 1
        group = place_group(free, ys, height, widths, number, x, y)
        cells += group
        cx, cy = centre(group, height)
        nearest_d2 = [min(d2, (x - cx) ** 2 + (y - cy) ** 2) for (x, y), d2 in zip(samples, nearest_d2)]
    return {"cells": cells, "groups": number, "tiles": tiles, "pitch": pitch,
            "reach": math.sqrt(max(far, 0)), "samples": len(samples)}


# Checks

def connection_problems(spares, members, used=()):
    """Inputs of every spare on its own group's tie net, outputs open, and
    tie nets that reach their own group alone. A used spare may leave its
    tie net and drive logic, but an input of it that is known may not be
    open; the net of a used tie cell may reach beyond its group.

    spares: {name: (master, {pin: net or None})} of every spare instance
    members: {net: [(instance, pin)]}, ports as ("PIN", name)
    used: names that a metal-only stage used
    """
    problems = []
    ties = {}
    for name, (master, pins) in spares.items():
        if master == KIT[0][2]:
            ties[group_of(name)] = (name, pins.get(OUTPUTS[master]))
    for name, (master, pins) in sorted(spares.items()):
        group = group_of(name)
        if group is None:
            problems.append("%s belongs to no group" % name)
            continue
        tie = ties.get(group, (None, None))[1]
        output = OUTPUTS.get(master)
        if output is None:
            problems.append("%s is a %s, which is no spare cell" % (name, master))
            continue
        for pin, net in sorted(pins.items()):
            if pin == output:
                if master == KIT[0][2]:
                    if net is None:
                        problems.append("%s/%s drives no net" % (name, pin))
                elif name in used:
                    continue
                elif net is not None and [member for member in members.get(net, []) if member != (name, pin)]:
                    problems.append("%s/%s drives %s" % (name, pin, net))
            elif name in used:
                if net is None:
                    problems.append("%s/%s is open" % (name, pin))
            elif net is None or net != tie:
                problems.append("%s/%s is on %s, not on the tie net of %s" % (name, pin, net or "no net", group))
    for group, (cell, tie) in sorted(ties.items(), key=lambda item: str(item[0])):
        if tie is None or cell in used:
            continue
        for inst, pin in members.get(tie, []):
            if group_of(inst) != group:
                problems.append("%s/%s drives %s, which reaches %s%s" %
                                (cell, OUTPUTS[KIT[0][2]], tie, "port " if inst == "PIN" else inst + "/", pin))
    return problems


def read_used(path):
    """Instance names in a list of used spares, in list order: the first
    field of every line that is neither blank nor a comment"""
    names = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                names.append(fields[0])
    return names


def allowed(used):
    """Names of a used list that may leave their tie net: spare gates and
    tie cells, never a spare flop"""
    kinds = {name: GROUP.match(name).group(2) for name in used if GROUP.match(name)}
    return {name for name, kind in kinds.items() if kind in KINDS and kind != "sdfh"}


def used_problems(used, masters):
    """Each name of a used list that is listed twice, is no spare, is not in
    the layout, is a spare flop or has another master than its kind's.

    masters: {name: master} of every spare in the layout
    """
    problems = []
    seen = set()
    for name in used:
        if name in seen:
            problems.append("%s is listed twice as used" % name)
            continue
        seen.add(name)
        match = GROUP.match(name)
        if not match or match.group(2) not in KINDS:
            problems.append("%s is listed as used but is no spare cell" % name)
        elif name not in masters:
            problems.append("%s is listed as used but is not in the layout" % name)
        elif match.group(2) == "sdfh":
            problems.append("%s is listed as used, but a spare flop must stay unused" % name)
        elif masters[name] != KINDS[match.group(2)]:
            problems.append("%s is listed as used but is a %s, not a %s" % (name, masters[name], KINDS[match.group(2)]))
    return problems


def idle_used(spares, members, used):
    """Used spares that are still as placed: every input on the tie net and
    the output open, or for a tie cell a net that stays in its group"""
    ties = {group_of(name): pins.get(OUTPUTS[master]) for name, (master, pins) in spares.items()
            if master == KIT[0][2]}
    idle = []
    for name in sorted(used):
        master, pins = spares.get(name, (None, {}))
        output = OUTPUTS.get(master)
        if output is None:
            continue
        loads = [member for member in members.get(pins.get(output), []) if member != (name, output)]
        if master == KIT[0][2]:
            busy = any(group_of(inst) != group_of(name) for inst, _ in loads)
        else:
            tie = ties.get(group_of(name))
            busy = bool(loads) or any(pin != output and net != tie for pin, net in pins.items())
        if not busy:
            idle.append(name)
    return idle


def group_problems(names):
    """Every member of each group that is present"""
    problems = []
    groups = sorted({group_of(name) for name in names if group_of(name)})
    for group in groups:
        for member in MEMBERS:
            if "%s_%s" % (group, member) not in names:
                problems.append("%s_%s is missing" % (group, member))
    return problems


def def_connections(design, masters, names):
    """Spare pins and the nets they touch, from a DEF"""
    spares = {}
    for name in names:
        master = design["components"][name]["master"]
        info = masters.get(master, {"pins": {}, "supply": set()})
        spares[name] = (master, {pin: None for pin in info["pins"] if pin not in info["supply"]})
    members = {}
    for net, connections in design["nets"].items():
        touched = False
        for inst, pin in connections:
            if inst in spares and pin in spares[inst][1]:
                spares[inst][1][pin] = net
                touched = True
        if touched or is_spare(net):
            members[net] = connections
    return spares, members


def def_problems(design, masters, plan_design=None, used=None):
    """Plan against a DEF: each spare missing, moved, not fixed or connected
    to anything but its own group's tie net, and spares outside the plan.
    The plan comes from plan_design where given, the placed DEF of the same
    floorplan, as the stage made it. The spares in used, a metal-only
    stage's list, may be connected; used spares that are still as placed
    are returned as idle."""
    result = plan(plan_design or design, masters)
    problems = []
    planned = set()
    components = design["components"]
    for name, master, x, y, orient, _ in result["cells"]:
        planned.add(name)
        component = components.get(name)
        if component is None:
            problems.append("%s (%s) is missing" % (name, master))
            continue
        if component["master"] != master:
            problems.append("%s is a %s, planned as %s" % (name, component["master"], master))
        if (component["x"], component["y"], component["orient"]) != (x, y, orient):
            problems.append("%s moved to %s %s %s, planned at %d %d %s" %
                            (name, component["x"], component["y"], component["orient"], x, y, orient))
        if component["status"] not in ("FIXED", "COVER"):
            problems.append("%s is %s, not FIXED" % (name, component["status"]))
    present = [name for name in components if is_spare(name)]
    problems += ["%s is not in the plan" % name for name in sorted(set(present) - planned)]
    used = used or []
    problems += used_problems(used, {name: components[name]["master"] for name in present})
    spares, members = def_connections(design, masters, present)
    problems += connection_problems(spares, members, allowed(used))
    result["idle"] = idle_used(spares, members, allowed(used))
    return result, problems


# Faulty copies for the negative tests

def fault(source, out, kind, target=None, pin="A"):
    """One spare connected to a neighbouring net, moved one site, left out,
    or driving the data input of a scan flop"""
    text = open(source).read()
    target = target or "%sg01_nand2_1" % PREFIX
    if kind == "moved":
        pattern = re.compile(r"(- %s \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \S+ ;)" % target)
        text, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + 54, match.group(3)),
                                   text, count=1)
        detail = "%s one site east" % target
    elif kind == "missing":
        text, count = re.subn(r"\n\s*- %s \S+ \+ FIXED \( -?\d+ -?\d+ \) \S+ ;" % target, "", text, count=1)
        components = re.search(r"\nCOMPONENTS (\d+) ;", text)
        text = text[:components.start()] + "\nCOMPONENTS %d ;" % (int(components.group(1)) - 1) + text[components.end():]
        text = re.sub(r" \( %s \S+ \)" % target, "", text)
        detail = "%s left out" % target
    elif kind == "driving":
        text, count, detail = drive_flop(text, target, source)
    else:
        # Move the input from the tie net onto the first one-line net that a
        # scan flop drives, which is a functional net and a chain link
        text, count = re.subn(r" \( %s %s \)" % (target, pin), "", text, count=1)
        nets = text.index("\nNETS ")
        # A routed DEF carries the wires on the lines after the net's head
        match = re.compile(r"\n    - (\S+) [^\n]* QN \) [^\n]*\+ USE SIGNAL( ;|\n)").search(text, nets)
        if not match:
            raise SystemExit("spares: no scan net to join in %s" % source)
        joined = match.group(0).replace(" + USE SIGNAL", " ( %s %s ) + USE SIGNAL" % (target, pin), 1)
        text = text[:match.start()] + joined + text[match.end():]
        detail = "%s/%s moved from its tie net to %s" % (target, pin, match.group(1))
    if count != 1:
        raise SystemExit("spares: %s not found in %s" % (target, source))
    with open(out, "w") as handle:
        handle.write(text)
    print("spares: wrote %s, %s" % (out, detail))


def drive_flop(text, target, source):
    """Take the D pin of the first scan flop on a one-line net head off its
    net and hand it to the spare's output: a new net for a gate, the tie net
    for a tie cell. The spare's inputs stay tied."""
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", section))
    if target not in masters:
        return text, 0, ""
    output = OUTPUTS.get(masters[target])
    if output is None:
        raise SystemExit("spares: %s is a %s, which is no spare cell" % (target, masters[target]))
    nets = text.index("\nNETS ")
    head = re.compile(r"\n    - (\S+) ([^\n]*)\+ USE SIGNAL( ;|\n)")
    flop = None
    for match in head.finditer(text, nets):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "D" and masters.get(inst, "").startswith("SDF") and not is_spare(inst):
                flop, old = inst, match
                break
        if flop:
            break
    if flop is None:
        raise SystemExit("spares: no scan flop data input on a one-line net in %s" % source)
    line = old.group(0).replace(" ( %s D )" % flop, "", 1)
    text = text[:old.start()] + line + text[old.end():]

    # Join the tie net, or open a net of its own behind END NETS' count
    if masters[target] == KIT[0][2]:
        tie = re.compile(r"(\n    - (\S+) \( %s %s \))" % (target, output))
        text, count = tie.subn(lambda match: "%s ( %s D )" % (match.group(1), flop), text, count=1)
        net = tie.search(text).group(2) if count else None
    else:
        net = "eco_%s_%s" % (target, output)
        count = 1
        total = re.search(r"\nNETS (\d+) ;", text)
        text = text[:total.start()] + "\nNETS %d ;" % (int(total.group(1)) + 1) + text[total.end():]
        close = text.index("\nEND NETS")
        text = text[:close] + "\n    - %s ( %s %s ) ( %s D ) + USE SIGNAL ;" % (net, target, output, flop) + text[close:]
    return text, count, "%s/%s drives %s/D on %s, taken off %s" % (target, output, flop, net, old.group(1))


def main():
    parser = argparse.ArgumentParser(description="Spare cell plan and check")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="the DEF's spares against the plan")
    check.add_argument("def_file")
    check.add_argument("--lef", action="append", default=[])
    check.add_argument("--plan", help="DEF of the same floorplan to take the plan from")
    check.add_argument("--used", help="list of the spares that a metal-only stage used")
    bad = commands.add_parser("fault", help="copy of a DEF with one bad spare")
    bad.add_argument("def_file")
    bad.add_argument("out")
    bad.add_argument("--kind", choices=("connected", "moved", "missing", "driving"), required=True)
    bad.add_argument("--spare", help="spare to spoil instead of spare_g01_nand2_1")
    bad.add_argument("--pin", default="A", help="input that a connected spare moves off its tie net")
    args = parser.parse_args()

    if args.command == "fault":
        fault(args.def_file, args.out, args.kind, args.spare, args.pin)
        return 0
    used = None
    if args.used:
        try:
            used = read_used(args.used)
        except OSError as error:
            print("spares: FAIL (no list of used spares: %s)" % error)
            return 1
    design = read_def(args.def_file)
    plan_design = read_def(args.plan) if args.command == "check" and args.plan else None
    result, problems = def_problems(design, read_lefs(args.lef), plan_design, used)
    dbu = design["dbu"]
    print("spares: %d groups (%d on the %.2f um grid), %d cells, %.1f um from the farthest of %d row points" %
          (result["groups"], result["tiles"], result["pitch"] / dbu, len(result["cells"]),
           result["reach"] / dbu, result["samples"]))
    if used is not None:
        print("spares: %d used spares listed in %s, %d of them may leave their tie nets" %
              (len(used), args.used, len(allowed(used))))
        for name in result["idle"]:
            print("spares: note: %s is listed as used but is still tied and drives nothing" % name)
    for problem in problems:
        print("spares: %s" % problem)
    print("spares: %s" % ("FAIL (%d problems)" % len(problems) if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
