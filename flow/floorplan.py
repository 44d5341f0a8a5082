#!/usr/bin/env python3
# Floorplan of the Bludenz-BVP levels

import argparse
import gzip
import json
import math
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Track grids (offset, pitch) in um, as the platform makes them
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
HORIZONTAL = {"M4", "M6"}
PIN_LENGTH = 0.24
ROW = 0.27
SITE = 0.054

# Partition origins and sizes stay on this grid, so that every level shares
# the M4 to M7 tracks of the top.
GRID = 0.192

UTILIZATION = {"bvp_lane": 0.54, "bvp_row_builder": 0.52, "bvp_top": 0.50}
PLANNED_AREA = {"bvp_lane": 3630.0 + 790.0, "bvp_row_builder": 3350.0 + 8430.0, "bvp_top": 1100.0}
PARTITION_MARGIN = 1.08
TOP_MARGIN = 2.16
MACRO_HALO = 2.0
# Back-to-back SRAMs stand at least this far apart (um): at 0.031 um their M4
# supply bars broke the M4 spacing rule
SRAM_SPACING = 0.1
TOP_HALO = 1.08
CHANNEL = 10.176
WEST_COLUMN = 40.0
NORTH_STRIP = 5.0
# The SRAMs take 84 um, and the 20 um strip under them carries the traffic
# between the three columns, which M6 alone cannot carry across the SRAMs.
ROW_BUILDER_HEIGHT = 108.288
ASPECT = 2.2

# Partition outlines at RTL freeze
# Later changes inside a partition keep these, so that no pin, partition or
# strap of the top moves. The derived size is still printed beside them.
FROZEN_OUTLINE = {"bvp_lane": (110.784, 112.128), "bvp_row_builder": (270.144, 108.288)}
RESULT_SPAN_PINS = 408
TAP_DISTANCE = 25

MACRO_MASTERS = {
    "bvp_lane": ["fakeregfile_128x64", "fakeregfile_64x64"],
    "bvp_row_builder": ["fakeram_256x128"],
}


def core_box(width, height, margin):
    """Core area as the floorplan makes it: whole sites and rows inside the margin."""
    sites = math.floor((width - 2 * margin) / SITE + 1e-9)
    rows = math.floor((height - 2 * margin) / ROW + 1e-9)
    return margin, margin, round(margin + sites * SITE, 3), round(margin + rows * ROW, 3)


def on_site(x, x0):
    return round(x0 + round((x - x0) / SITE) * SITE, 3)


# Keep every M3 and M5 track off a macro's pin edge, so that the router
# reaches the M4 pin squares from outside instead of dropping a via into them
# beside the macro's own M4 supply bars.
def pins_clear(x, width, orient):
    pin_left = x + (width - 0.024 if orient in ("MY", "R180") else 0.0)
    for layer in ("M3", "M5"):
        offset, pitch = TRACKS[layer]
        gap = (pin_left - offset) % pitch
        if not (0.004 <= gap <= pitch - 0.024 - 0.004):
            return False
    return True


def clear_x(x, width, orient, direction=1):
    for step in range(0, 400):
        candidate = round(x + direction * step * 0.001, 3)
        if pins_clear(candidate, width, orient):
            return candidate
    raise SystemExit("floorplan: no clear pin position near %.3f" % x)


# SRAM pins are M4 squares on the macro's edge, and the router reaches them
# only where they sit on an M4 track, so macro origins keep to that pitch.
def on_m4(y, up=True):
    pitch = TRACKS["M4"][1]
    steps = math.ceil(y / pitch - 1e-9) if up else math.floor(y / pitch + 1e-9)
    return round(steps * pitch, 3)


def snap(value, grid=GRID, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return round(steps * grid, 4)


def on_track(layer, coordinate, up=True):
    offset, pitch = TRACKS[layer]
    steps = (coordinate - offset) / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(offset + steps * pitch, 4)


# Library sizes

def lef_sizes():
    sizes = {}
    folder = os.path.join(PLATFORM, "lef")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Netlist reading

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")


def read_netlist(path, top, sizes):
    ports = []
    masters = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = PORT_RE.match(line)
            if match:
                direction, _, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if msb is None:
                        ports.append((name, direction, None))
                    else:
                        high, low = int(msb), int(lsb)
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append((name, direction, bit))
                continue
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return ports, masters


def scan_area(master, sizes):
    # Flops are swapped to the scan flop after the floorplan, so size for it.
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        master = "SDFHx%s_ASAP7_75t_%s" % match.groups()
    width, height = sizes[master]
    return width * height


def level_area(level, netlist, sizes):
    if not netlist or not os.path.exists(netlist):
        print("  %s: no netlist, planned area %.0f um2" % (level, PLANNED_AREA[level]))
        return None
    ports, masters = read_netlist(netlist, level, sizes)
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    partitions = {}
    for master, count in masters.items():
        if master not in sizes:
            partitions[master] = count
            continue
        width, height = sizes[master]
        if width * height > 20.0:
            macro_area += width * height * count
            macros[master] = count
        else:
            cells += count
            cell_area += scan_area(master, sizes) * count
    print("  %s: %d cells, %.0f um2 with scan flops, %d macros %.0f um2" %
          (level, cells, cell_area, sum(macros.values()), macro_area))
    return {"ports": ports, "cells": cells, "cell_area": cell_area,
            "macro_area": macro_area, "macros": macros, "partitions": partitions}


# Pin rows

def pin_names(ports, prefixes):
    names = []
    for name, _, bit in ports:
        if any(name == p or (p.endswith("*") and name.startswith(p[:-1])) for p in prefixes):
            names.append(name if bit is None else "%s[%d]" % (name, bit))
    return names


def spread(names, start, end, layers, stride):
    """Put pins on tracks of alternating layers between start and end (um)."""
    positions = []
    cursor = {layer: on_track(layer, start) for layer in layers}
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        position = cursor[layer]
        cursor[layer] = round(position + stride * TRACKS[layer][1], 4)
        positions.append((name, layer, position))
    last = max(position for _, _, position in positions) if positions else start
    if last > end:
        raise SystemExit("floorplan: %d pins from %.2f need %.2f um, past %.2f" %
                         (len(names), start, last - start, end))
    return positions


def span_length(count, layers, stride):
    per_layer = math.ceil(count / len(layers))
    return max(per_layer * stride * TRACKS[layer][1] for layer in layers)


def pin_commands(edge, positions, width, height):
    lines = []
    for name, layer, position in positions:
        if edge == "west":
            x, y, size = PIN_LENGTH / 2, position, (PIN_LENGTH, None)
        elif edge == "east":
            x, y, size = width - PIN_LENGTH / 2, position, (PIN_LENGTH, None)
        elif edge == "south":
            x, y, size = position, PIN_LENGTH / 2, (None, PIN_LENGTH)
        else:
            x, y, size = position, height - PIN_LENGTH / 2, (None, PIN_LENGTH)
        wire = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}[layer]
        pin_w = size[0] if size[0] else wire
        pin_h = size[1] if size[1] else wire
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" %
                     (name, layer, x, y, pin_w, pin_h))
    return lines


# Geometry

def frozen_outline(level, width, height):
    frozen = FROZEN_OUTLINE[level]
    print("  %s: derived %.2f x %.2f, frozen %.2f x %.2f" % (level, width, height, *frozen))
    return frozen


def derive(areas):
    sizes = {}

    # Lane: its width and height give the die its aspect ratio
    lane = areas.get("bvp_lane")
    lane_area = (lane["cell_area"] + lane["macro_area"]) if lane else PLANNED_AREA["bvp_lane"]
    lane_core = lane_area / UTILIZATION["bvp_lane"]
    fixed_w = 2 * TOP_MARGIN + WEST_COLUMN + 4 * CHANNEL + 8 * PARTITION_MARGIN
    fixed_h = 2 * TOP_MARGIN + CHANNEL + ROW_BUILDER_HEIGHT + NORTH_STRIP + 2 * PARTITION_MARGIN
    # 4 w + fixed_w = ratio * (fixed_h + core / w), solved for the lane's core width w
    a, b, c = 4.0, fixed_w - ASPECT * fixed_h, -ASPECT * lane_core
    core_w = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    lane_w = snap(core_w + 2 * PARTITION_MARGIN, up=True)
    lane_h = snap(lane_core / core_w + 2 * PARTITION_MARGIN, up=True)
    lane_w, lane_h = frozen_outline("bvp_lane", lane_w, lane_h)
    sizes["bvp_lane"] = {"width": lane_w, "height": lane_h, "area": lane_area}

    # Row builder: height set by the SRAMs, width by its utilization
    builder = areas.get("bvp_row_builder")
    builder_area = (builder["cell_area"] + builder["macro_area"]) if builder else PLANNED_AREA["bvp_row_builder"]
    core_h = ROW_BUILDER_HEIGHT - 2 * PARTITION_MARGIN
    builder_w = snap(builder_area / UTILIZATION["bvp_row_builder"] / core_h + 2 * PARTITION_MARGIN, up=True)
    builder_w, _ = frozen_outline("bvp_row_builder", builder_w, ROW_BUILDER_HEIGHT)
    sizes["bvp_row_builder"] = {"width": builder_w, "height": ROW_BUILDER_HEIGHT, "area": builder_area}

    # Top: west column, four lanes along the south, row builder along the north
    die_w = snap(TOP_MARGIN + WEST_COLUMN + CHANNEL + 4 * lane_w + 3 * CHANNEL + TOP_MARGIN, up=True)
    die_h = snap(TOP_MARGIN + lane_h + CHANNEL + ROW_BUILDER_HEIGHT + NORTH_STRIP + TOP_MARGIN, up=True)
    # Partitions inside the core, east and north aligned, origins on the shared grid
    _, _, core_x1, core_y1 = core_box(die_w, die_h, TOP_MARGIN)
    lanes = []
    x = core_x1 - lane_w
    for index in range(3, -1, -1):
        lanes.insert(0, (snap(x - GRID / 2), snap(TOP_MARGIN, up=True)))
        x = lanes[0][0] - CHANNEL - lane_w
    builder_x = snap(core_x1 - builder_w - GRID / 2)
    builder_y = snap(core_y1 - NORTH_STRIP - ROW_BUILDER_HEIGHT - GRID / 2)
    sizes["bvp_top"] = {"width": die_w, "height": die_h, "lanes": lanes,
                        "row_builder": (builder_x, builder_y)}
    return sizes


def builder_columns(width, lane_x, builder_x, lane_w):
    """Choose the SRAM pair columns and the lanes' result pin offset together.

    Every lane below the row builder must bring its result pins up into a
    logic region of the row builder, never under an SRAM.
    """
    sram_w = 16.72
    core_x0, core_y0, core_x1, core_y1 = core_box(width, ROW_BUILDER_HEIGHT, PARTITION_MARGIN)
    strip = on_m4(core_y1 - 84.0, up=False) - MACRO_HALO - core_y0
    # Leave room for each SRAM origin moved to clear its pins, and for the
    # space between back-to-back SRAMs
    logic = core_x1 - core_x0 - 6 * sram_w - 0.6 - 2 * SRAM_SPACING
    span = span_length(RESULT_SPAN_PINS, ["M5"], 2)
    best = None
    for west in range(8, 41):
        for gap_one in range(0, 61):
            for gap_two in range(0, 61):
                column = (logic - west - gap_one - gap_two) / 3
                if column < 24:
                    continue
                regions = [(core_x0, core_x0 + west)]
                if strip >= 10.0:
                    regions.append((core_x0, core_x1))
                x = core_x0 + west
                for pair, gap in enumerate((gap_one, gap_two, 0)):
                    x += sram_w
                    regions.append((x, x + column))
                    x += column + sram_w
                    if gap > 0:
                        regions.append((x, x + gap))
                    x += gap
                for offset_steps in range(0, int((lane_w - span - 4) / (5 * GRID))):
                    offset = 2 + offset_steps * 5 * GRID
                    south_lanes = []
                    good = True
                    for index, lx in enumerate(lane_x):
                        start = lx + offset - builder_x
                        end = start + span
                        if end < -1.0:
                            continue
                        if not any(lo + MACRO_HALO <= start and end <= hi - MACRO_HALO for lo, hi in regions):
                            good = False
                            break
                        south_lanes.append(index)
                    if not good:
                        continue
                    score = (round(column), -abs(gap_one - gap_two), -abs(offset + span / 2 - lane_w / 2))
                    if best is None or score > best[0]:
                        best = (score, west, (gap_one, gap_two), column, offset, south_lanes, regions)
    if best is None:
        raise SystemExit("floorplan: no row builder column plan puts every lane's results under logic")
    _, west, gaps, column, offset, south_lanes, regions = best
    return {"west": west, "gaps": gaps, "column": column, "result_offset": offset,
            "result_span": span, "south_lanes": south_lanes, "regions": regions}


# Tcl writers

def write(path, lines):
    # Leave an unchanged file alone, so that make reruns only what changed
    text = "\n".join(lines) + "\n"
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as out:
        out.write(text)
    print("  wrote %s" % path)


def floorplan_mk(path, width, height, margin):
    write(path, [
        "# Generated by flow/floorplan.py",
        "export DIE_AREA = 0 0 %.3f %.3f" % (width, height),
        "export CORE_AREA = %.3f %.3f %.3f %.3f" % (margin, margin, width - margin, height - margin),
    ])


def tapcell_tcl(path):
    write(path, [
        "# Generated by flow/floorplan.py",
        "",
        "# Cut rows around macros and place taps",
        "tapcell -distance %d -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \\" % TAP_DISTANCE,
        "  -halo_width_x %.2f -halo_width_y %.2f" % (MACRO_HALO, MACRO_HALO),
    ])


def partition_pdn_tcl(path, macro_masters):
    lines = [
        "# Generated by flow/floorplan.py",
        "",
        "# Connect supplies",
        "add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Core grid, rails to M6 straps that the top joins",
        "define_pdn_grid -name core -voltage_domains CORE -pins M6",
        "add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5",
        "add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504",
        "add_pdn_connect -grid core -layers {M1 M2}",
        "add_pdn_connect -grid core -layers {M2 M5}",
        "add_pdn_connect -grid core -layers {M5 M6}",
    ]
    if macro_masters:
        lines += [
            "",
            "# SRAM grid: M5 straps over the M4 supply bars of each macro",
            "define_pdn_grid -macro -name sram -cells {%s} -halo {%.2f} -voltage_domains CORE" %
            (" ".join(macro_masters), MACRO_HALO),
            "add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0",
            "add_pdn_connect -grid sram -layers {M4 M5}",
            "add_pdn_connect -grid sram -layers {M5 M6}",
        ]
    write(path, lines)


def macro_tcl(path, placements, title, order=None):
    lines = [
        "# Generated by flow/floorplan.py",
        "",
        "# %s" % title,
        "proc instances_of {master {pattern {}}} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] ne $master} {",
        "      continue",
        "    }",
        "    set key [$inst getName]",
        "    if {$pattern ne {} && [regexp $pattern $key -> first second]} {",
        "      set key [format %04d%04d $second $first]",
        "    }",
        "    lappend found [list $key [$inst getName]]",
        "  }",
        "  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]",
        "}",
        "",
    ]
    for master, slots in placements:
        lines.append("# Place %s" % master)
        if order:
            lines.append("# %s" % order[1])
            lines.append("set names [instances_of %s {%s}]" % (master, order[0]))
        else:
            lines.append("set names [instances_of %s]" % master)
        lines.append("if {[llength $names] != %d} {" % len(slots))
        lines.append("  error \"floorplan: expected %d %s, found [llength $names]\"" % (len(slots), master))
        lines.append("}")
        for index, (x, y, orient) in enumerate(slots):
            lines.append("place_macro -macro_name [lindex $names %d] -location {%.3f %.3f} -orientation %s -exact" %
                         (index, x, y, orient))
        lines.append("")
    lines.append("# Fix the macros")
    lines.append("foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }")
    lines.append("}")
    write(path, lines)


def lane_plan(data, size, columns, out):
    width, height = size["width"], size["height"]
    ports = data["ports"] if data else []
    core_x0, core_y0, core_x1, core_y1 = core_box(width, height, PARTITION_MARGIN)

    # Macros: feature register files face a central column, the score file
    # stands flush with the east edge facing west.
    column = 30.0
    centre = snap(width / 2, 0.054)
    macros = [
        ("fakeregfile_128x64", [
            (clear_x(centre - column / 2 - 8.36, 8.36, "MY"), on_m4(core_y0), "MY"),
            (clear_x(centre + column / 2, 8.36, "R0"), on_m4(core_y0), "R0"),
        ]),
        ("fakeregfile_64x64", [
            (clear_x(core_x1 - 8.36, 8.36, "R0", -1), on_m4(core_y0), "R0"),
        ]),
    ]
    macro_tcl(os.path.join(out, "macros.tcl"), macros, "Register files along the south edge")

    # Pins: beat bus west and east at the same heights, the rest north
    lines = ["# Generated by flow/floorplan.py", ""]
    beat_in = pin_names(ports, ["beat_in_valid", "beat_in_data"])
    beat_out = pin_names(ports, ["beat_out_valid", "beat_out_data"])
    # Start above the register files, since the score file stands flush with
    # the east edge and would shut in any pin beside it
    start = on_m4(core_y0) + 33.6 + MACRO_HALO + 1.0
    west = spread(beat_in, start, height - PARTITION_MARGIN - 1.0, ["M4", "M6"], 2)
    east = [(beat_out[i], layer, y) for i, (_, layer, y) in enumerate(west[:len(beat_out)])]
    lines.append("# Beat bus in, west edge")
    lines += pin_commands("west", west, width, height)
    lines.append("")
    lines.append("# Beat bus out, east edge, at the same heights")
    lines += pin_commands("east", east, width, height)

    offset = columns["result_offset"]
    result = pin_names(ports, ["result_valid", "result_ready", "result_data"])
    north = spread(result, offset, offset + columns["result_span"] + 1, ["M5"], 2)
    lines.append("")
    lines.append("# Result bus, north edge, below the row builder's logic")
    lines += pin_commands("north", north, width, height)

    rest = pin_names(ports, ["credit_point", "credit_segment", "cfg_weight", "cfg_bias", "lane_id",
                             "clk", "rst_n", "scan_en", "scan_in", "scan_out"])
    result_end = offset + columns["result_span"] + 1.0
    room_east = core_x1 - result_end - 1.0
    first = rest[:int(len(rest) * room_east / (room_east + offset - 2.0))] if room_east > 0 else []
    second = rest[len(first):]
    lines.append("")
    lines.append("# Credits, configuration, clock and scan, north edge")
    if first:
        lines += pin_commands("north", spread(first, result_end + 1.0, core_x1, ["M5"], 2), width, height)
    if second:
        lines += pin_commands("north", spread(second, core_x0 + 1.0, offset - 1.0, ["M5"], 2), width, height)
    write(os.path.join(out, "pins.tcl"), lines)
    return {"macros": macros, "pins": {"west": len(west), "east": len(east), "north": len(north) + len(rest)}}


def builder_plan(data, size, columns, lane_pins, lane_x, builder_x, out):
    width, height = size["width"], size["height"]
    ports = data["ports"] if data else []
    sram_w, sram_h = 16.72, 84.0
    core_x0, core_y0, core_x1, core_y1 = core_box(width, height, PARTITION_MARGIN)
    y = on_m4(core_y1 - sram_h, up=False)

    # Three facing pairs, pins toward the column between them
    # Move each origin only east, so that back-to-back SRAMs never overlap
    slots = []
    x = core_x0 + columns["west"]
    for pair in range(3):
        x = clear_x(x, sram_w, "MY")
        slots.append((x, y, "MY"))
        x = clear_x(x + sram_w + columns["column"], sram_w, "R0")
        slots.append((x, y, "R0"))
        x += sram_w + max((list(columns["gaps"]) + [0])[pair], SRAM_SPACING)
    macro_tcl(os.path.join(out, "macros.tcl"), [("fakeram_256x128", slots)],
              "SRAMs in facing pairs against the north edge",
              (r"g_bank\\?\[(\d+)\\?\]\.g_part\\?\[(\d+)\\?\]",
               "Order by part, then bank: each pair holds one third of the cell word of both banks, so that\n"
               "# writes and reads of that third stay in the column between them."))

    lines = ["# Generated by flow/floorplan.py", ""]

    # Results of the lanes below, straight above each lane's result pins
    south_count = 0
    west_lanes = []
    for index, lx in enumerate(lane_x):
        names = pin_names(ports, ["result_valid", "result_ready", "result_data"])
        mine = [n for n in names if lane_bit(n) == index]
        if index in columns["south_lanes"]:
            shift = lx - builder_x
            positions = []
            for (lane_name, layer, x_lane), name in zip(lane_pins, order_like(mine, index)):
                positions.append((name, layer, round(x_lane + shift, 4)))
            lines.append("# Results of lane %d, south edge" % index)
            lines += pin_commands("south", positions, width, height)
            lines.append("")
            south_count += len(positions)
        else:
            west_lanes.append(index)

    # Results of the lanes to the west, west edge
    west_names = []
    for index in west_lanes:
        names = pin_names(ports, ["result_valid", "result_ready", "result_data"])
        west_names += order_like([n for n in names if lane_bit(n) == index], index)
    control = pin_names(ports, ["frame_*", "cfg_*", "clk", "scan_en", "scan_in", "scan_out"])
    start = PARTITION_MARGIN + 1.0
    west = spread(west_names + control, start, height - start, ["M4", "M6"], 2)
    lines.append("# Results of lanes %s, frame tokens, configuration, clock and scan, west edge" %
                 " and ".join(str(i) for i in west_lanes))
    lines += pin_commands("west", west, width, height)

    # Cell output, north edge, with the reset that gates cell_valid beside it
    # The reset reaches cell_valid through one gate inside the output budget,
    # so its pin must not be a die width away.
    cells = pin_names(ports, ["rst_n"]) + pin_names(ports, ["cell_*"])
    north_start = on_track("M5", width - PARTITION_MARGIN - 1.0 - span_length(len(cells), ["M5"], 2))
    north = spread(cells, north_start, width, ["M5"], 2)
    lines.append("")
    lines.append("# Cell output, north edge")
    lines += pin_commands("north", north, width, height)
    write(os.path.join(out, "pins.tcl"), lines)
    return {"macros": [("fakeram_256x128", slots)],
            "pins": {"south": south_count, "west": len(west), "north": len(north)},
            "west_lanes": west_lanes}


def lane_bit(name):
    """Lane of a row builder result pin, from the bus layout of the interface."""
    match = re.match(r"(result_valid|result_ready|result_data)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(2))
    return bit // 406 if match.group(1) == "result_data" else bit


def order_like(names, lane):
    """Order a lane's bits as the lane's own result pins are ordered."""
    def key(name):
        bus, bit = re.match(r"(\w+)\[(\d+)\]$", name).groups()
        bit = int(bit)
        if bus == "result_valid":
            return (0, 0)
        if bus == "result_ready":
            return (1, 0)
        return (2, bit - 406 * lane)
    return sorted(names, key=key)


def top_pdn_tcl(path, builder_x, builder_w):
    # Double the M7 straps over the row builder's span
    # The row builder's 43.5 mW comes in through the top's M7 straps alone, and
    # at 8.64 um they dropped 2.3% over it (run signoff-bvp_top-2). A second set
    # halfway between the straps of the first runs over its whole width.
    offset, pitch = 2.0, 8.64
    first = math.ceil((builder_x - TOP_MARGIN - offset - pitch / 2) / pitch - 1e-9)
    last = math.floor((builder_x + builder_w - pitch / 2 - TOP_MARGIN - offset - pitch / 2) / pitch + 1e-9)
    extra_offset = round(offset + pitch / 2 + first * pitch, 3)
    write(path, [
        "# Generated by flow/floorplan.py",
        "",
        "# Connect supplies",
        "add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Top grid: rails and M5 and M6 straps in the top's own rows, M7 over the",
        "# whole die with the feed points",
        "define_pdn_grid -name top -voltage_domains CORE -pins M7",
        "add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5",
        "add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504",
        "add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch %.2f -offset %.1f" % (pitch, offset),
        "# Straps between those over the row builder, which takes its supply through them",
        "add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch %.2f -offset %.3f -number_of_straps %d"
        % (pitch, extra_offset, last - first + 1),
        "add_pdn_connect -grid top -layers {M1 M2}",
        "add_pdn_connect -grid top -layers {M2 M5}",
        "add_pdn_connect -grid top -layers {M5 M6}",
        "# Space the M6 to M7 cuts wider than the generator's default to meet V6 spacing",
        "add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}",
        "",
        "# Partitions: the M7 straps join their M6 supply pins. The halo keeps the",
        "# top's M5 and M6 straps off the partitions' edge pins.",
        "define_pdn_grid -macro -name partitions -cells {bvp_lane bvp_row_builder} -halo {%.2f} -voltage_domains CORE"
        % TOP_HALO,
        "add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}",
    ])


def top_plan(data, top, lane, builder, lane_out, builder_out, out):
    width, height = top["width"], top["height"]
    ports = data["ports"] if data else []
    core_x0, core_y0, core_x1, core_y1 = core_box(width, height, TOP_MARGIN)

    # Partitions: lanes west to east by name, the row builder along the north
    macros = [
        ("bvp_lane", [(x, y, "R0") for x, y in top["lanes"]]),
        ("bvp_row_builder", [(top["row_builder"][0], top["row_builder"][1], "R0")]),
    ]
    macro_tcl(os.path.join(out, "macros.tcl"), macros, "Lanes along the south edge, row builder along the north")

    lines = ["# Generated by flow/floorplan.py", ""]

    # Cell output: straight above the row builder's own cell pins
    builder_x, builder_y = top["row_builder"]
    cell_pins = {}
    with open(os.path.join(builder_out, "pins.tcl")) as pins:
        for line in pins:
            match = re.match(r"place_pin -pin_name \{(cell_\w+(?:\[\d+\])?)\} -layer (\w+) -location \{([\d.]+) ", line)
            if match:
                cell_pins[match.group(1)] = (match.group(2), float(match.group(3)))
    north = [(name, layer, round(x + builder_x, 4)) for name, (layer, x) in cell_pins.items()
             if name in pin_names(ports, ["cell_*"])]
    lines.append("# Cell output, north edge, above the row builder's cell pins")
    lines += pin_commands("north", north, width, height)

    # Point stream low on the west edge, next to lane 0's beat bus
    west_start = TOP_MARGIN + 2.0
    points = pin_names(ports, ["pt_*"])
    west = spread(points, west_start, height / 2, ["M4", "M6"], 2)
    lines.append("")
    lines.append("# Point stream, west edge")
    lines += pin_commands("west", west, width, height)

    # Register port, reset and scan above it
    others = pin_names(ports, ["reg_*", "rst_n", "scan_en", "scan_in", "scan_out"])
    start = max(y for _, _, y in west) + 2.0
    upper = spread(others, start, height - TOP_MARGIN, ["M4", "M6"], 2)
    lines.append("")
    lines.append("# Register port, reset and scan, west edge")
    lines += pin_commands("west", upper, width, height)

    # Clock on the south edge, in the channel between the two middle lanes
    # From the south-west corner the tree reached the far lane's pin at about
    # 410 ps and the row builder's at 361 ps (slow corner, release 1.0), and
    # the top's registers were balanced to 670 ps. From the middle, no
    # partition pin is more than about 320 um of wire away.
    lanes_x = sorted(x for x, _ in top["lanes"])
    middle = len(lanes_x) // 2
    gap_start = lanes_x[middle - 1] + lane["width"] + TOP_HALO
    gap_end = lanes_x[middle] - TOP_HALO
    clock = pin_names(ports, ["clk"])
    south = spread(clock, (gap_start + gap_end) / 2, gap_end, ["M5"], 2)
    lines.append("")
    lines.append("# Clock, south edge, between the middle lanes")
    lines += pin_commands("south", south, width, height)
    write(os.path.join(out, "pins.tcl"), lines)
    return {"macros": macros, "pins": {"north": len(north), "west": len(west) + len(upper), "south": len(south)}}


def top_tapcell_tcl(path):
    write(path, [
        "# Generated by flow/floorplan.py",
        "",
        "# Cut rows around the partitions and place taps",
        "tapcell -distance %d -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \\" % TAP_DISTANCE,
        "  -halo_width_x %.2f -halo_width_y %.2f" % (TOP_HALO, TOP_HALO),
    ])


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan Tcl of each level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane", help="synthesized lane netlist")
    parser.add_argument("--row-builder", help="synthesized row builder netlist")
    parser.add_argument("--top", help="synthesized top netlist")
    args = parser.parse_args()

    sizes = lef_sizes()
    print("floorplan: reading netlists")
    netlists = {"bvp_lane": args.lane, "bvp_row_builder": args.row_builder, "bvp_top": args.top}
    areas = {}
    for level, path in netlists.items():
        data = level_area(level, path, sizes)
        if data:
            areas[level] = data

    plan = derive(areas)
    lane, builder, top = plan["bvp_lane"], plan["bvp_row_builder"], plan["bvp_top"]
    lane_x = [x for x, _ in top["lanes"]]
    builder_x, builder_y = top["row_builder"]
    columns = builder_columns(builder["width"], lane_x, builder_x, lane["width"])
    print("floorplan: lane %.2f x %.2f, row builder %.2f x %.2f, die %.2f x %.2f (%.2f:1)" %
          (lane["width"], lane["height"], builder["width"], builder["height"],
           top["width"], top["height"], top["width"] / top["height"]))
    print("floorplan: row builder columns %.1f, gaps %s, west strip %.1f, lanes %s enter from the south" %
          (columns["column"], columns["gaps"], columns["west"], columns["south_lanes"]))

    record = {"levels": {}}
    out = os.path.join(args.build, "bvp_lane", "floorplan")
    os.makedirs(out, exist_ok=True)
    floorplan_mk(os.path.join(out, "floorplan.mk"), lane["width"], lane["height"], PARTITION_MARGIN)
    tapcell_tcl(os.path.join(out, "tapcell.tcl"))
    partition_pdn_tcl(os.path.join(out, "pdn.tcl"), MACRO_MASTERS["bvp_lane"])
    lane_detail = lane_plan(areas.get("bvp_lane"), lane, columns, out)
    lane_pins_north = []
    with open(os.path.join(out, "pins.tcl")) as pins:
        for line in pins:
            match = re.match(r"place_pin -pin_name \{(result_\w+(?:\[\d+\])?)\} -layer (\w+) -location \{([\d.]+) ", line)
            if match:
                lane_pins_north.append((match.group(1), match.group(2), float(match.group(3))))
    record["levels"]["bvp_lane"] = {"width": lane["width"], "height": lane["height"],
                                    "margin": PARTITION_MARGIN, "utilization": UTILIZATION["bvp_lane"],
                                    "area": lane["area"], **lane_detail}

    out = os.path.join(args.build, "bvp_row_builder", "floorplan")
    os.makedirs(out, exist_ok=True)
    floorplan_mk(os.path.join(out, "floorplan.mk"), builder["width"], builder["height"], PARTITION_MARGIN)
    tapcell_tcl(os.path.join(out, "tapcell.tcl"))
    partition_pdn_tcl(os.path.join(out, "pdn.tcl"), MACRO_MASTERS["bvp_row_builder"])
    builder_detail = builder_plan(areas.get("bvp_row_builder"), builder, columns, lane_pins_north,
                                  lane_x, builder_x, out)
    record["levels"]["bvp_row_builder"] = {"width": builder["width"], "height": builder["height"],
                                           "margin": PARTITION_MARGIN,
                                           "utilization": UTILIZATION["bvp_row_builder"],
                                           "area": builder["area"], "columns": columns, **builder_detail}

    out = os.path.join(args.build, "bvp_top", "floorplan")
    os.makedirs(out, exist_ok=True)
    floorplan_mk(os.path.join(out, "floorplan.mk"), top["width"], top["height"], TOP_MARGIN)
    top_tapcell_tcl(os.path.join(out, "tapcell.tcl"))
    top_pdn_tcl(os.path.join(out, "pdn.tcl"), builder_x, builder["width"])
    top_detail = top_plan(areas.get("bvp_top"), top, lane, builder,
                          os.path.join(args.build, "bvp_lane", "floorplan"),
                          os.path.join(args.build, "bvp_row_builder", "floorplan"), out)
    record["levels"]["bvp_top"] = {**top_detail, "width": top["width"], "height": top["height"], "margin": TOP_MARGIN,
                                   "lanes": top["lanes"], "row_builder": top["row_builder"],
                                   "lane_size": [lane["width"], lane["height"]],
                                   "row_builder_size": [builder["width"], builder["height"]]}
    record["halo"] = MACRO_HALO
    record["channel_max"] = 12.0
    record["routing"] = {"bvp_lane": "M6", "bvp_row_builder": "M6", "bvp_top": "M7"}
    os.makedirs(os.path.join(args.build, "pnr"), exist_ok=True)
    with open(os.path.join(args.build, "pnr", "floorplan.json"), "w") as out_json:
        json.dump(record, out_json, indent=1)
    print("floorplan: done")


if __name__ == "__main__":
    sys.exit(main())
