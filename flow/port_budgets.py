#!/usr/bin/env python3
# Partition port hold budgets from the top's context

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RESULT_BITS = 406
MODES = ["func", "shift"]


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# Input groups of each partition: SDC ports, sign-off entry, and the ports
# that the partition's own constraints hold by case analysis in a mode.
# The row builder's result inputs are split by the lane that drives them,
# since lanes 0 and 1 reach them through the top's north-west region and
# lanes 2 and 3 straight across the channel.
PARTITIONS = {
    "bvp_lane": {
        "instances": LANES,
        "inputs": [
            ("beat_in", ["beat_in_*"], lambda port: port == "beat_in_valid" or port.startswith("beat_in_data[")),
            ("result_ready", ["result_ready"], lambda port: port == "result_ready"),
            ("cfg", ["cfg_*"], lambda port: port.startswith(("cfg_weight[", "cfg_bias["))),
            ("rst_n", ["rst_n"], lambda port: port == "rst_n"),
            ("scan_in", ["scan_in*"], lambda port: port.startswith("scan_in[")),
        ],
        "quiet": [("lane_id", "lane_id*", "tied in the top, a constant for each lane"),
                  ("scan_en", "scan_en", "held by case analysis in both modes")],
        "case_held": {"shift": ["rst_n"]},
        "sdc_ports": {
            "beat_in": "beat_in_valid beat_in_data*",
            "result_ready": "result_ready",
            "cfg": "cfg_weight* cfg_bias*",
            "rst_n": "rst_n",
            "scan_in": "scan_in*",
            "lane_id": "lane_id*",
        },
        # Outputs that feed another partition's input group
        "outputs": [("beat_out", ["beat_out_*"], "beat_out_valid beat_out_data*", [("bvp_lane", "beat_in")]),
                    ("result", ["result_valid", "result_data*"], "result_valid result_data*",
                     [("bvp_row_builder", f"result_lane{lane}") for lane in range(4)])],
    },
    "bvp_row_builder": {
        "instances": ["u_row_builder"],
        "inputs": [(f"result_lane{lane}", ["result_valid*", "result_data*"],
                    (lambda lane: lambda port: port == f"result_valid[{lane}]" or
                     (port.startswith("result_data[") and
                      int(port[12:-1]) // RESULT_BITS == lane))(lane)) for lane in range(4)] + [
            ("frame", ["frame_valid", "frame_serial*"], lambda port: port == "frame_valid" or port.startswith("frame_serial[")),
            ("cfg_rows", ["cfg_rows*"], lambda port: port.startswith("cfg_rows[")),
            ("cell_ready", ["cell_ready"], lambda port: port == "cell_ready"),
            ("rst_n", ["rst_n"], lambda port: port == "rst_n"),
            ("scan_in", ["scan_in*"], lambda port: port.startswith("scan_in[")),
        ],
        "quiet": [("scan_en", "scan_en", "held by case analysis in both modes")],
        "case_held": {"shift": ["rst_n"]},
        "sdc_ports": dict(
            [(f"result_lane{lane}", " ".join([f"result_valid[{lane}]"] +
                                             bits("result_data", lane * RESULT_BITS, lane * RESULT_BITS + RESULT_BITS - 1)))
             for lane in range(4)] +
            [("frame", "frame_valid frame_serial*"), ("cfg_rows", "cfg_rows*"), ("cell_ready", "cell_ready"),
             ("rst_n", "rst_n"), ("scan_in", "scan_in*")]),
        "outputs": [("result_ready", ["result_ready*"], "result_ready*", [("bvp_lane", "result_ready")])],
    },
}

# Outputs that feed the top alone, with their maximum budgets (ns)
OTHER_OUTPUTS = {"bvp_lane": [("credit_*", 0.75), ("scan_out*", 0.25)],
                 "bvp_row_builder": [("frame_ready", 0.75), ("frame_drained", 0.75), ("cell_valid", 0.84),
                                     ("cell_data*", 0.84), ("cell_row_end", 0.84), ("cell_frame_end", 0.84),
                                     ("scan_out*", 0.25)]}

# Ports that the partitions' shift-mode constraints time; the rest of the
# inputs are held there or carry no data
SHIFT_GROUPS = {"bvp_lane": ["beat_in", "result_ready", "cfg", "scan_in", "lane_id"],
                "bvp_row_builder": ["result_lane0", "result_lane1", "result_lane2", "result_lane3", "frame",
                                    "cfg_rows", "cell_ready", "scan_in"]}

# Maximum budgets, which this release keeps (ns), by mode and entry
MAX_NS = {
    "bvp_lane": {"func": {"beat_in": 0.75, "result_ready": 0.75, "cfg": 0.4, "rst_n": 0.4, "scan_in": 0.25,
                          "lane_id": 0.4, "scan_en": 0.25, "beat_out": 0.75, "result": 0.75, "*": 0.25},
                 "shift": {"*": 3.0}},
    "bvp_row_builder": {"func": {"result_lane0": 0.75, "frame": 0.75, "cfg_rows": 0.4, "cell_ready": 0.86,
                                 "rst_n": 0.25, "scan_in": 0.25, "scan_en": 0.25, "result_ready": 0.75, "*": 0.25},
                        "shift": {"*": 3.0}},
}

HOLD_UNCERTAINTY_PS = 8.0
LEAST_MARGIN_PS = 10.0


def partition_of(instance):
    return "bvp_row_builder" if instance == "u_row_builder" else "bvp_lane"


def group_of(partition, port):
    for name, _, match in PARTITIONS[partition]["inputs"]:
        if match(port):
            return name
    return None


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_sessions(folders):
    """Rows of every session folder, each labelled with its revision."""
    arrivals, quiet, offsets = [], [], []
    for label in folders:
        revision, folder = label.split("=", 1) if "=" in label else ("base", label)
        folder = Path(folder)
        for name in ("context.tsv", "no_change.tsv", "offsets.tsv", "failures.txt"):
            if not (folder / name).is_file():
                sys.exit(f"port budgets: FAIL {folder} has no {name}, so its session did not end")
        if (folder / "failures.txt").read_text().strip():
            sys.exit(f"port budgets: FAIL {folder}: {(folder / 'failures.txt').read_text().strip()}")
        for rows, name in ((arrivals, "context.tsv"), (quiet, "no_change.tsv"), (offsets, "offsets.tsv")):
            table = read_tsv(folder / name)
            for row in table:
                row["revision"] = revision
            rows.extend(table)
        print(f"port budgets: read {folder} ({revision})")
    if not arrivals:
        sys.exit("port budgets: FAIL no arrivals were read")
    return arrivals, quiet, offsets


def driver_kind(partition, group, instance, source):
    if group == "scan_in":
        return "scan chain"
    if group in ("cfg", "cfg_rows", "rst_n"):
        return "reset or configuration column"
    if source != "-":
        if group == "beat_in":
            return "previous lane"
        if group == "result_ready":
            return "row builder result_ready"
        return "lane result bus"
    if group == "beat_in":
        return "top register"
    if group == "cell_ready":
        return "top port"
    return "top register"


def summarize(args):
    arrivals, quiet, offsets = read_sessions(args.sessions)
    groups = {}
    unknown = []
    for row in arrivals:
        partition = partition_of(row["instance"])
        group = group_of(partition, row["port"])
        if group is None:
            unknown.append(f"{row['instance']}/{row['port']}")
            continue
        if row["mode"] in PARTITIONS[partition]["case_held"] and \
                group in PARTITIONS[partition]["case_held"][row["mode"]]:
            continue
        groups.setdefault((partition, group, row["mode"]), []).append(row)
    if unknown:
        sys.exit(f"port budgets: FAIL {len(unknown)} partition inputs belong to no group, {unknown[0]} first")

    quiet_names = {(partition, name) for partition in PARTITIONS for name, _, _ in PARTITIONS[partition]["quiet"]}
    for row in quiet:
        partition = partition_of(row["instance"])
        port = re.sub(r"\[\d+\]$", "", row["port"])
        if port == "clk":
            continue
        if (partition, port) not in quiet_names:
            sys.exit(f"port budgets: FAIL {row['instance']}/{row['port']} carries no data change ({row['reason']}) "
                     f"in {row['mode']} at {row['corner']}, but its group expects one")

    with open(args.out, "w", newline="") as handle:
        out = csv.writer(handle, delimiter="\t", lineterminator="\n")
        out.writerow(["# Written by flow/port_budgets.py summarize from the port context sessions of " + args.run])
        out.writerow(["partition", "group", "mode", "pins", "least_ps", "p1_ps", "median_ps", "least_at", "driver",
                      "least_wire_ps"])
        for (partition, group, mode), rows in sorted(groups.items()):
            values = sorted(float(row["context_ps"]) for row in rows)
            least = min(rows, key=lambda row: float(row["context_ps"]))
            wires = [float(row["wire_ps"]) for row in rows if row["wire_ps"] != "-"]
            kinds = sorted({driver_kind(partition, group, row["instance"], row["source"]) for row in rows})
            out.writerow([partition, group, mode, len(rows), f"{values[0]:.1f}",
                          f"{values[int(len(values) * 0.01)]:.1f}", f"{statistics.median(values):.1f}",
                          f"{least['revision']} {least['corner']} {least['instance']}/{least['port']}",
                          ", ".join(kinds), f"{min(wires):.1f}" if wires else "-"])
        for partition in PARTITIONS:
            for name, entry, reason in PARTITIONS[partition]["quiet"]:
                out.writerow([partition, name, "all", 0, "-", "-", "-", "-", reason, "-"])
    print(f"port budgets: {len(groups)} groups in {args.out}")

    with open(args.offsets, "w", newline="") as handle:
        out = csv.writer(handle, delimiter="\t", lineterminator="\n")
        out.writerow(["# Written by flow/port_budgets.py summarize from the port context sessions of " + args.run])
        out.writerow(["revision", "mode", "corner", "instance", "mean_arrival_ps", "offset_from_top_ps"])
        for row in offsets:
            out.writerow([row["revision"], row["mode"], row["corner"], row["instance"], row["mean_arrival_ps"],
                          row["offset_from_top_ps"]])
    print(f"port budgets: offsets in {args.offsets}")


def margins(offsets_path, gap_ps):
    """Margin of each partition: its instances' clock-offset spread at FF, plus the gap, at least 10 ps."""
    spread = {}
    for row in read_tsv_commented(offsets_path):
        if row["corner"] != "FF" or row["mode"] != "func" or row["instance"] == "top":
            continue
        spread.setdefault(partition_of(row["instance"]), []).append(float(row["offset_from_top_ps"]))
    result = {}
    for partition, values in spread.items():
        width = max(values) - min(values)
        result[partition] = (width, max(LEAST_MARGIN_PS, math.ceil(width + gap_ps)))
    return result


def read_tsv_commented(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def generate(args):
    context = read_tsv_commented(args.context)
    margin = margins(args.offsets, args.gap_ps)
    least = {(row["partition"], row["group"], row["mode"]): row for row in context if row["mode"] != "all"}

    # Input budgets: the least context arrival less the margin, in ps,
    # capped at the group's maximum budget, so that -min never passes -max
    budget = {}
    for (partition, group, mode), row in least.items():
        value = math.floor((float(row["least_ps"]) - margin[partition][1]) * 10) / 10
        ceiling = 1000 * MAX_NS[partition][mode].get(group, MAX_NS[partition][mode]["*"])
        budget[(partition, group, mode)] = min(value, ceiling)
    for partition, spec in PARTITIONS.items():
        for mode in MODES:
            groups = [name for name, _, _ in spec["inputs"]]
            if mode == "shift":
                groups = [name for name in groups if name in SHIFT_GROUPS[partition]]
            for name in groups:
                if (partition, name, mode) not in budget:
                    sys.exit(f"port budgets: FAIL no context arrival for {partition} {name} in {mode}")

    # Output budgets of the drivers: the receiver's budget less the least
    # wire between the pins and the hold uncertainty, counted once here, and
    # never looser than 0 ps
    outputs = {}
    for partition, spec in PARTITIONS.items():
        for name, entry, ports, receivers in spec["outputs"]:
            for mode in MODES:
                needs = []
                for receiver, group in receivers:
                    if (receiver, group, mode) not in budget:
                        continue
                    wire = least[(receiver, group, mode)]["least_wire_ps"]
                    wire = float(wire) if wire != "-" else 0.0
                    needs.append(budget[(receiver, group, mode)] - wire - HOLD_UNCERTAINTY_PS)
                if needs:
                    outputs[(partition, name, mode)] = -max(0.0, math.ceil(max(needs) * 10) / 10)

    table = Path(args.table)
    with open(table, "w", newline="") as handle:
        out = csv.writer(handle, delimiter="\t", lineterminator="\n")
        out.writerow([f"# Written by flow/port_budgets.py generate from {args.context} and {args.offsets}, "
                      f"gap {args.gap_ps} ps"])
        out.writerow(["partition", "group", "direction", "mode", "least_ps", "margin_ps", "budget_ps"])
        for (partition, group, mode), value in sorted(budget.items()):
            out.writerow([partition, group, "input", mode, least[(partition, group, mode)]["least_ps"],
                          f"{margin[partition][1]:.0f}", f"{value:.1f}"])
        for (partition, name, mode), value in sorted(outputs.items()):
            out.writerow([partition, name, "output", mode, "-", "-", f"{value:.1f}"])
    print(f"port budgets: table in {table}")

    for partition, spec in PARTITIONS.items():
        for mode in MODES:
            write_sdc(Path(args.sdc_dir) / f"{partition}.{mode}.budgets.sdc", partition, spec, mode, budget, outputs,
                      margin, args)
        write_toml(Path(args.toml_dir) / f"{partition}.budgets.toml", partition, spec, budget, outputs, args)


def wrap(words, indent, width=100):
    lines, line = [], indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    lines.append(line.rstrip())
    return " \\\n".join(lines)


def write_sdc(path, partition, spec, mode, budget, outputs, margin, args):
    lines = [f"# {partition}, hold budgets of the ports, {mode} mode",
             f"# Generated by flow/port_budgets.py from {args.context}; do not edit.",
             f"# Each input budget is the least arrival that the top's context gives the group, less a",
             f"# margin of {margin[partition][1]:.0f} ps. Each output that feeds another partition keeps the",
             "# budget that its receiver assumes. The constraints that source this file set core.",
             ""]
    for name, _, _ in spec["inputs"]:
        key = (partition, name, mode)
        if key not in budget:
            continue
        ports = spec["sdc_ports"][name].split()
        lines.append(f"# {name.replace('_', ' ')}")
        lines.append(f"set_input_delay {{*}}$core -min {budget[key]:.1f} [get_ports {{" + wrap(ports, "  ").lstrip() + "}]")
    for name, _, ports, _ in spec["outputs"]:
        key = (partition, name, mode)
        if key in outputs:
            lines.append(f"# {name.replace('_', ' ')}")
            lines.append(f"set_output_delay {{*}}$core -min {outputs[key]:.1f} [get_ports {{{ports}}}]")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"port budgets: {path}")


def write_toml(path, partition, spec, budget, outputs, args):
    lines = [f"# {partition}, port budgets of sign-off",
             f"# Generated by flow/port_budgets.py from {args.context}; do not edit.",
             "# Sign-off reads the first value as the highest -min allowed, and an entry can only",
             "# tighten \"*\", so \"*\" carries the largest input budget of the mode. Groups that share",
             "# a port name share an entry, at the largest of their budgets."]
    for mode in MODES:
        maxima = MAX_NS[partition][mode]
        default = maxima["*"]
        inputs = {}
        for name, entries, _ in spec["inputs"]:
            key = (partition, name, mode)
            if key in budget:
                for entry in entries:
                    inputs[entry] = max(inputs.get(entry, budget[key]), budget[key])
        output_entries = {}
        for name, entries, _, _ in spec["outputs"]:
            for entry in entries:
                output_entries[entry] = (outputs.get((partition, name, mode), 0.0), maxima.get(name, default))
        largest = max(list(inputs.values()) + [0.0])
        lines += ["", f"# {mode} mode", "[[timing.port]]", 'name = "*"', f'modes = ["{mode}"]',
                  f"input_ns = [{largest / 1000:.4f}, {default}]", f"output_ns = [0.0, {default}]",
                  'driver = "BUFx2_ASAP7_75t_R"', "load_ff = 4.0"]
        for name, entries, _ in spec["inputs"]:
            for entry in entries:
                if entry not in inputs:
                    continue
                value = inputs.pop(entry)
                lines += ["", "[[timing.port]]", f'name = "{entry}"', f'modes = ["{mode}"]',
                          f"input_ns = [{value / 1000:.4f}, {maxima.get(name, default)}]"]
                if entry in output_entries:
                    output, output_max = output_entries.pop(entry)
                    lines.append(f"output_ns = [{output / 1000:.4f}, {output_max}]")
        for name, entry, reason in spec["quiet"]:
            lines += ["", f"# {name.replace('_', ' ')}: {reason}", "[[timing.port]]", f'name = "{entry}"',
                      f'modes = ["{mode}"]', f"input_ns = [0.0, {maxima.get(name, default)}]"]
        for entry, (output, output_max) in output_entries.items():
            lines += ["", "[[timing.port]]", f'name = "{entry}"', f'modes = ["{mode}"]',
                      f"output_ns = [{output / 1000:.4f}, {output_max}]"]
        for entry, output_max in OTHER_OUTPUTS[partition]:
            lines += ["", "[[timing.port]]", f'name = "{entry}"', f'modes = ["{mode}"]',
                      f"output_ns = [0.0, {output_max if mode == 'func' else default}]"]
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"port budgets: {path}")


def check(args):
    arrivals, quiet, offsets = read_sessions(args.sessions)
    table = read_tsv_commented(args.table)
    budget = {(row["partition"], row["group"], row["mode"]): float(row["budget_ps"])
              for row in table if row["direction"] == "input"}
    left = {}
    below = []
    for row in arrivals:
        partition = partition_of(row["instance"])
        group = group_of(partition, row["port"])
        if group is None:
            sys.exit(f"port budgets: FAIL {row['instance']}/{row['port']} belongs to no group")
        key = (partition, group, row["mode"])
        if key not in budget:
            continue
        margin = float(row["context_ps"]) - budget[key]
        if key not in left or margin < left[key][0]:
            left[key] = (margin, f"{row['revision']} {row['corner']} {row['instance']}/{row['port']}")
        if margin < 0:
            below.append(f"{row['revision']} {row['mode']} {row['corner']} {row['instance']}/{row['port']}: "
                         f"arrival {float(row['context_ps']):.1f} ps, budget {budget[key]:.1f} ps")
    missing = [key for key in budget if key not in left]

    # Clock offsets: the spread of each partition's instances at FF must stay
    # inside the margin that its budgets were given, less the views' gap
    gap = 0.0
    with open(args.table) as handle:
        found = re.search(r"gap ([-0-9.]+) ps", handle.readline())
    if not found:
        sys.exit(f"port budgets: FAIL {args.table} does not state the gap in its first line")
    gap = float(found.group(1))
    margin = {row["partition"]: float(row["margin_ps"]) for row in table
              if row["direction"] == "input" and row["margin_ps"] != "-"}
    spread_failures = []
    for revision in sorted({row["revision"] for row in offsets}):
        for partition in PARTITIONS:
            values = [float(row["offset_from_top_ps"]) for row in offsets
                      if row["revision"] == revision and row["mode"] == "func" and row["corner"] == "FF"
                      and row["instance"] != "top" and partition_of(row["instance"]) == partition]
            if not values:
                spread_failures.append(f"no clock offset of {partition} at FF in the {revision} revision")
                continue
            width = max(values) - min(values)
            print(f"port budgets: {revision} {partition} clock offsets at FF {min(values):.1f} to {max(values):.1f} ps, "
                  f"spread {width:.1f} ps, margin {margin[partition]:.0f} ps less a gap of {gap:.1f} ps")
            if width > margin[partition] - gap:
                spread_failures.append(f"{revision} {partition} clock offsets spread {width:.1f} ps, more than the "
                                       f"margin of {margin[partition]:.0f} ps less the gap")
    with open(args.out, "w", newline="") as handle:
        out = csv.writer(handle, delimiter="\t", lineterminator="\n")
        out.writerow(["partition", "group", "mode", "budget_ps", "margin_left_ps", "least_at"])
        for key in sorted(left):
            out.writerow([*key, f"{budget[key]:.1f}", f"{left[key][0]:.1f}", left[key][1]])
            print(f"port budgets: {key[0]:15s} {key[1]:13s} {key[2]:5s} budget {budget[key]:6.1f} ps, "
                  f"margin left {left[key][0]:6.1f} ps at {left[key][1]}")
    for key in missing:
        print(f"port budgets: FAIL no pin of {key[0]} {key[1]} in {key[2]} was measured")
    for line in below[:20]:
        print(f"port budgets: FAIL {line}")
    for line in spread_failures:
        print(f"port budgets: FAIL {line}")
    if below or missing or spread_failures:
        print(f"port budgets: FAIL ({len(below)} pins below their budget, {len(missing)} groups unmeasured, "
              f"{len(spread_failures)} clock-offset spreads outside the margin)")
        sys.exit(1)
    print(f"port budgets: PASS, least margin left {min(value[0] for value in left.values()):.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("summarize")
    step.add_argument("sessions", nargs="+", help="REVISION=FOLDER of each port context session")
    step.add_argument("--run", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--offsets", required=True)
    step.set_defaults(func=summarize)
    step = commands.add_parser("generate")
    step.add_argument("--context", required=True)
    step.add_argument("--offsets", required=True)
    step.add_argument("--gap-ps", type=float, required=True)
    step.add_argument("--table", required=True)
    step.add_argument("--sdc-dir", required=True)
    step.add_argument("--toml-dir", required=True)
    step.set_defaults(func=generate)
    step = commands.add_parser("check")
    step.add_argument("sessions", nargs="+")
    step.add_argument("--table", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(func=check)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
