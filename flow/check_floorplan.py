#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import os
import re
import sys

import spares

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

UTILIZATION = {"bvp_lane": 54.0, "bvp_row_builder": 52.0}
# Names of the utilization checks in the list of misses
UTILIZATION_ITEM = {"bvp_lane": "lane-utilization", "bvp_row_builder": "row-builder-utilization"}
# Scan flops, taps and placement repair add to the synthesized area that
# sized the core.
UTILIZATION_GROWTH = 8.0
HALO = 2.0
TOP_HALO = 1.08
PIN_FRONT = 8.0
CHANNEL_MAX = 12.0
TOP_LAYER = {"bvp_lane": "M6", "bvp_row_builder": "M6", "bvp_top": "M7"}
UPRIGHT = {"N", "S", "FN", "FS"}

PIN_SIDES = {
    "bvp_lane": [
        ("beat_in_*", {"west"}), ("beat_out_*", {"east"}),
        ("credit_*", {"north"}), ("cfg_*", {"north"}), ("lane_id*", {"north"}),
        ("result_*", {"north"}),
    ],
    "bvp_row_builder": [
        ("cell_*", {"north"}), ("frame_*", {"west"}), ("cfg_*", {"west"}),
        ("result_*", {"south", "west"}),
    ],
    "bvp_top": [
        ("pt_*", {"west"}), ("reg_*", {"west"}), ("cell_*", {"north"}), ("clk", {"south"}),
    ],
}


class Failures:
    def __init__(self):
        self.items = []
        self.checked = {}

    def check(self, condition, message, item=None):
        print("  %s %s" % ("pass" if condition else "FAIL", message))
        if item:
            self.checked[item] = condition
        if not condition:
            self.items.append((item, message))


def read_misses(path):
    """Names of the listed misses: the first word of each line that is not blank or a comment."""
    names = set()
    with open(path) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[0])
    return names


# LEF: sizes and pin directions

def read_lefs(extra):
    sizes = {}
    directions = {}
    files = [os.path.join(PLATFORM, "lef", name) for name in sorted(os.listdir(os.path.join(PLATFORM, "lef")))]
    files += extra
    for path in files:
        if not path.endswith(".lef"):
            continue
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


# DEF reading

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "dbu": 1000, "rows": []}
    section = None
    buffer = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((int(words[3]), int(words[4]), count * step))
                for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        buffer = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            buffer += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, buffer = buffer.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][unescape(name)] = (master, int(x), int(y), orient)
                else:
                    match = re.match(r"- (\S+) (\S+)", record)
                    design["components"][unescape(match.group(1))] = (match.group(2), None, None, None)
            elif section == "PINS":
                name = unescape(re.match(r"- (\S+)", record).group(1))
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
                net = re.search(r"\+ NET (\S+)", record)
                use = re.search(r"\+ USE (\S+)", record)
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "box": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
                    "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
                    "net": unescape(net.group(1)) if net else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS":
                name = unescape(re.match(r"- (\S+)", record).group(1))
                connections = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", record)]
                layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", record))
                design["nets"][name] = {"connections": connections, "layers": layers}
    return design


def pin_edge(design, name):
    pin = design["pins"][name]
    if pin["at"] is None:
        return None
    x, y = pin["at"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


# Checks

def check_utilization(level, design, sizes, failures):
    if level not in UTILIZATION:
        print("  none: the specification sets no utilization for %s, which holds the partitions" % level)
        return
    dbu = design["dbu"]
    cell_area = macro_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("FILLER", "DECAP")):
            continue
        if width * height > 20.0:
            macro_area += width * height
        else:
            cell_area += width * height
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = UTILIZATION[level]
    failures.check(target - 1.0 <= utilization <= target + UTILIZATION_GROWTH,
                   "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) within %.1f%% to %.1f%%" %
                   (utilization, cell_area, macro_area, core_area, target - 1.0, target + UTILIZATION_GROWTH),
                   UTILIZATION_ITEM[level])


def macros_of(design, sizes):
    found = []
    dbu = design["dbu"]
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if width * height <= 20.0:
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, master, x, y, orient, int(round(width * dbu)), int(round(height * dbu))))
    return found


def check_macros(level, design, sizes, failures):
    dbu = design["dbu"]
    macros = macros_of(design, sizes)
    if not macros:
        return
    halo = int((TOP_HALO if level == "bvp_top" else HALO) * dbu) - 1
    front = int(PIN_FRONT * dbu)
    x0, y0, x1, y1 = design["die"]
    for name, master, x, y, orient, width, height in macros:
        if x is None:
            failures.check(False, "macro %s is placed" % name)
            continue
        failures.check(orient in UPRIGHT, "macro %s (%s) unrotated, orientation %s" % (name, master, orient))

        # Pins on the west edge of the master, or the east one when mirrored
        if orient in ("N", "FS"):
            face = (x - front, y, x, y + height)
        else:
            face = (x + width, y, x + width + front, y + height)
        inside = face[0] >= x0 and face[2] <= x1
        blocked = [other for other, _, ox, oy, _, ow, oh in macros
                   if other != name and ox is not None and ox < face[2] and ox + ow > face[0]
                   and oy < face[3] and oy + oh > face[1]]
        failures.check(inside and not blocked,
                       "macro %s pins face %.0f um of logic%s" %
                       (name, PIN_FRONT, "" if not blocked else " (blocked by %s)" % ", ".join(blocked)))

    # No standard cell inside a halo
    intruders = 0
    example = None
    for cell, (master, cx, cy, _) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if cx is None or width * height > 20.0:
            continue
        cw, ch = int(width * dbu), int(height * dbu)
        for name, _, x, y, _, mw, mh in macros:
            if cx < x + mw + halo and cx + cw > x - halo and cy < y + mh + halo and cy + ch > y - halo:
                intruders += 1
                example = example or "%s near %s" % (cell, name)
                break
    failures.check(intruders == 0, "no cell within the %.2f um macro halo%s" %
                   (halo / dbu, "" if not intruders else " (%d, such as %s)" % (intruders, example)))


def check_pins(level, design, failures):
    for pattern, sides in PIN_SIDES.get(level, []):
        names = [n for n, p in design["pins"].items() if fnmatch.fnmatch(n, pattern) and p["use"] == "SIGNAL"]
        if not names:
            failures.check(False, "ports %s exist" % pattern)
            continue
        wrong = [n for n in names if pin_edge(design, n) not in sides]
        failures.check(not wrong, "%d ports %s on the %s edge%s" %
                       (len(names), pattern, " or ".join(sorted(sides)),
                        "" if not wrong else " (%d elsewhere, such as %s on %s)" %
                        (len(wrong), wrong[0], pin_edge(design, wrong[0]))))
    if level == "bvp_lane":
        mismatched = []
        for name, pin in design["pins"].items():
            if name.startswith("beat_in_"):
                partner = design["pins"].get(name.replace("beat_in_", "beat_out_"))
                if partner is None or partner["at"][1] != pin["at"][1] or partner["layer"] != pin["layer"]:
                    mismatched.append(name)
        failures.check(not mismatched, "beat bus out at the heights and layers of beat bus in%s" %
                       ("" if not mismatched else " (%d differ, such as %s)" % (len(mismatched), mismatched[0])))


def check_layers(level, design, config, failures):
    top = TOP_LAYER[level]
    limit = LAYER_ORDER.index(top)
    setting = None
    if config and os.path.exists(config):
        with open(config) as text:
            for line in text:
                match = re.match(r"\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)", line)
                if match:
                    setting = match.group(1)
    failures.check(setting == top, "MAX_ROUTING_LAYER is %s (flow sets %s)" % (top, setting))
    high_pins = [n for n, p in design["pins"].items()
                 if p["layer"] and p["layer"] in LAYER_ORDER and LAYER_ORDER.index(p["layer"]) > limit]
    failures.check(not high_pins, "no port above %s%s" % (top, "" if not high_pins else " (%s)" % high_pins[0]))
    high_nets = [n for n, net in design["nets"].items()
                 if any(LAYER_ORDER.index(layer) > limit for layer in net["layers"] if layer in LAYER_ORDER)]
    failures.check(not high_nets, "no signal wire above %s%s" % (top, "" if not high_nets else " (%s)" % high_nets[0]))
    supply = [n for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")]
    if level != "bvp_top":
        failures.check(bool(supply) and all(design["pins"][n]["layer"] == "M6" for n in supply),
                       "supply pins on M6 for the top to join (%d pins)" % len(supply))


def check_channels(level, design, sizes, failures):
    if level != "bvp_top":
        print("  none: channels are judged at the top")
        return
    dbu = design["dbu"]
    blocks = [(name, x, y, w, h) for name, master, x, y, _, w, h in macros_of(design, sizes)
              if master in ("bvp_lane", "bvp_row_builder")]
    lanes = sorted([b for b in blocks if "lane" in b[0]], key=lambda b: b[1])
    builder = [b for b in blocks if "row_builder" in b[0]]
    failures.check(len(lanes) == 4 and len(builder) == 1, "four lanes and one row builder placed")
    for left, right in zip(lanes, lanes[1:]):
        gap = (right[1] - left[1] - left[3]) / dbu
        failures.check(0 < gap <= CHANNEL_MAX, "channel %s to %s %.2f um" % (left[0], right[0], gap))
    if builder:
        _, bx, by, bw, bh = builder[0]
        for lane in lanes:
            if lane[1] + lane[3] > bx:
                gap = (by - lane[2] - lane[4]) / dbu
                failures.check(0 < gap <= CHANNEL_MAX, "channel %s to the row builder %.2f um" % (lane[0], gap))


def check_chains(level, design, directions, failures):
    components = design["components"]
    scan_flops = {n for n, (m, *_r) in components.items() if m.startswith("SDFH") and not spares.is_spare(n)}
    plain = [n for n, (m, *_r) in components.items() if m.startswith("DFFHQN")]
    inputs = sorted((n for n in design["pins"] if re.match(r"scan_in\[\d+\]$", n)),
                    key=lambda n: int(re.search(r"\d+", n).group()))
    blocks = {n for n, (m, *_r) in components.items() if m in ("bvp_lane", "bvp_row_builder")}
    if not scan_flops:
        failures.check(False, "scan flops present")
        return

    # Net of each instance pin
    pin_net = {}
    net_sinks = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pin_net[(inst, pin)] = net
            net_sinks.setdefault(net, []).append((inst, pin))

    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for inst, pin in net_sinks.get(net, []):
                if inst == "PIN" and design["pins"].get(pin, {}).get("net") is not None:
                    if "INPUT" in directions.get("__port__", {}).get(pin, "INPUT"):
                        return pin
            drivers = [(i, p) for i, p in net_sinks.get(net, [])
                       if i != "PIN" and directions.get(components[i][0], {}).get(p) == "OUTPUT"]
            if not drivers:
                return None
            inst = drivers[0][0]
            master = components[inst][0]
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
        return None

    # Nets that carry scan_en through buffers and inverter pairs, which gate
    # each chain's last output. Repair also uses the clock inverters
    # (CKINVDC) on this net.
    enables = set()
    pending = [(design["pins"].get("scan_en", {}).get("net"), 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current is None or (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if not inverted:
            enables.add(current)
        for inst, pin in net_sinks.get(current, []):
            if inst != "PIN" and pin == "A" and re.match(r"(BUF|HB\dx)", components[inst][0]):
                pending.append((pin_net.get((inst, "Y")), inverted))
            elif inst != "PIN" and pin == "A" and re.match(r"(CK)?INV", components[inst][0]):
                pending.append((pin_net.get((inst, "Y")), 1 - inverted))
    gates = {}
    for inst, (master, *_rest) in components.items():
        if master.startswith("AND2"):
            for pin, other in (("A", "B"), ("B", "A")):
                if pin_net.get((inst, other)) in enables:
                    gates[inst] = pin

    def through_buffers(net):
        """Scan inputs and ports that a net reaches directly or through buffers, inverters and scan enable gates."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in net_sinks.get(current, []):
                if inst == "PIN":
                    reached.append(("PIN", pin))
                elif (pin == "SI" and inst in scan_flops) or inst in blocks:
                    reached.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|HB\dx|(CK)?INV)", components[inst][0]):
                    pending.append(pin_net.get((inst, "Y")))
                elif gates.get(inst) == pin:
                    pending.append(pin_net.get((inst, "Y")))
        return reached

    visited = set()
    roots = {}
    for port in inputs:
        index = int(re.search(r"\d+", port).group())
        net = design["pins"][port]["net"]
        chain = []
        end = None
        entered = [i for i, p in through_buffers(net) if i in blocks] if net else []
        if entered:
            print("  pass chain %d enters %s, checked at that level" % (index, entered[0]))
            continue
        while net is not None:
            reached = through_buffers(net)
            sinks = [i for i, p in reached if p == "SI"]
            if ("PIN", "scan_out[%d]" % index) in reached:
                end = "scan_out[%d]" % index
            if not sinks or len(chain) > len(scan_flops):
                break
            if len(sinks) > 1:
                failures.check(False, "chain %d branches at net %s" % (index, net))
                break
            flop = sinks[0]
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        visited.update(chain)
        chain_roots = {clock_root(flop) for flop in chain}
        roots[index] = chain_roots
        failures.check(bool(chain) and end is not None and len(chain_roots) == 1,
                       "chain %d: scan_in[%d] through %d flops to %s, clock %s" %
                       (index, index, len(chain), end, ", ".join(sorted(str(r) for r in chain_roots))))
    missing = scan_flops - visited
    failures.check(not missing, "every scan flop on a chain%s" %
                   ("" if not missing else " (%d off, such as %s)" % (len(missing), sorted(missing)[0])))
    synchronizers = [n for n in plain if re.search(r"sync", n)]
    failures.check(all(n not in visited for n in synchronizers),
                   "%d synchronizer stages kept off the chains" % len(synchronizers))
    if level == "bvp_top":
        failures.check({frozenset(r) for r in roots.values()} >= {frozenset({"clk"}), frozenset({"reg_clk"})},
                       "chains for clk and reg_clk")


def check_spares(def_file, lefs, failures):
    try:
        design = spares.read_def(def_file)
        result, problems = spares.def_problems(design, spares.read_lefs(lefs))
    except (ValueError, KeyError) as error:
        failures.check(False, "spare cells planned from the floorplan (%s)" % error)
        return
    for problem in problems:
        failures.check(False, problem)
    dbu = design["dbu"]
    failures.check(not problems, "%d spare cells in %d groups on their planned sites, each tied to its own group, "
                   "farthest row point %.1f um from a group" %
                   (len(result["cells"]), result["groups"], result["reach"] / dbu))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--no-chains", action="store_true", help="the chains are not stitched yet")
    parser.add_argument("--misses", help="list of misses whose failures are reported but do not fail the check")
    args = parser.parse_args()

    print("check_floorplan: %s, %s" % (args.level, args.def_file))
    if not os.path.exists(args.def_file):
        print("check_floorplan: FAIL, no DEF %s" % args.def_file)
        return 1
    sizes, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None or not design["components"]:
        print("check_floorplan: FAIL, the DEF has no die area or no components")
        return 1
    unknown = {m for m, *_r in design["components"].values() if m not in sizes}
    if unknown:
        print("check_floorplan: FAIL, masters without LEF: %s" % ", ".join(sorted(unknown)[:5]))
        return 1
    directions["__port__"] = {}

    # Core from the extent of the rows
    row_height = int(round(0.27 * design["dbu"]))
    rows = design["rows"] or [(design["die"][0], design["die"][1], design["die"][2] - design["die"][0])]
    design["core"] = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
                      max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + row_height)

    failures = Failures()
    print("check_floorplan: utilization")
    check_utilization(args.level, design, sizes, failures)
    print("check_floorplan: macros and halos")
    check_macros(args.level, design, sizes, failures)
    print("check_floorplan: pin sides")
    check_pins(args.level, design, failures)
    print("check_floorplan: routing layers")
    check_layers(args.level, design, args.config, failures)
    print("check_floorplan: channels")
    check_channels(args.level, design, sizes, failures)
    if not args.no_chains:
        print("check_floorplan: scan chains")
        check_chains(args.level, design, directions, failures)
    print("check_floorplan: spare cells")
    check_spares(args.def_file, args.lef, failures)

    # A listed miss fails no run while it stays missed, and a listed miss that
    # is met fails, so that the list is brought up to date
    listed = read_misses(args.misses) if args.misses else set()
    missed = [message for item, message in failures.items if item in listed]
    failed = [message for item, message in failures.items if item not in listed]
    met = sorted(item for item, condition in failures.checked.items() if condition and item in listed)
    for message in missed:
        print("check_floorplan: MISS, listed in %s: %s" % (args.misses, message))
    for item in met:
        print("check_floorplan: FAIL, %s is listed as missed in %s but is met" % (item, args.misses))
    if failed or met:
        print("check_floorplan: FAIL, %d of the checks above" % (len(failed) + len(met)))
        return 1
    if missed:
        print("check_floorplan: PASS but for %d listed miss(es)" % len(missed))
        return 0
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
