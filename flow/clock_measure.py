"""Clock and hold tables of a level"""

import argparse
import csv
import math
import os
import sys

PERCENTILES = (1, 5, 25, 50, 75, 95, 99)
STATISTICS = ["min"] + [f"p{share}" for share in PERCENTILES] + ["max", "mean"]
STATISTIC_COLUMNS = [f"{name}_ps" for name in STATISTICS]
HISTOGRAM_EDGES = (-40, -30, -20, -10, 0, 10, 20, 30, 40)
BANDS = ((float("-inf"), 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, float("inf")))
REGISTER_STARTS = {"register_out", "macro"}
REGISTER_ENDS = {"scan_in", "data_in", "register_other", "clock_gate", "macro"}
HOPS = ("all", "functional", "scan_hop", "macro")
SHARES = ("all", "self", "leaf", "clock_gate", "branch", "none", "unclocked")
SUBSETS = (
    ("all", lambda row: True),
    ("scan_in", lambda row: row["end_kind"] == "scan_in"),
    ("data_in", lambda row: row["end_kind"] == "data_in"),
    ("macro", lambda row: row["end_kind"] == "macro"),
    ("port", lambda row: row["end_kind"] == "port"),
    ("from_port", lambda row: row["start_kind"] == "port"),
    ("from_register", lambda row: row["start_kind"] in REGISTER_STARTS),
)
PARTITIONS = {"bvp_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "bvp_row_builder": ["u_row_builder"]}


class InputError(Exception):
    pass


def read_table(path, numeric=()):
    """Rows of a tab-separated file as dicts; every line must have every field."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header == [""]:
            raise InputError(f"{path} is empty")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            for name in numeric:
                if row[name] == "-":
                    row[name] = None
                    continue
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise InputError(f"{path} line {number}: {name} is '{row[name]}'") from None
            rows.append(row)
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def percentile(ordered, share):
    if len(ordered) == 1:
        return ordered[0]
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(values):
    ordered = sorted(values)
    result = {"count": len(ordered)}
    if not ordered:
        return result
    result["min"] = ordered[0]
    for share in PERCENTILES:
        result[f"p{share}"] = percentile(ordered, share)
    result["max"] = ordered[-1]
    result["mean"] = sum(ordered) / len(ordered)
    return result


def histogram(values):
    counts = [0] * (len(HISTOGRAM_EDGES) + 1)
    for value in values:
        index = 0
        while index < len(HISTOGRAM_EDGES) and value >= HISTOGRAM_EDGES[index]:
            index += 1
        counts[index] += 1
    return counts


def histogram_labels():
    edges = HISTOGRAM_EDGES
    labels = [f"<{edges[0]}"]
    labels += [f"{low}..{high}" for low, high in zip(edges, edges[1:])]
    labels.append(f">={edges[-1]}")
    return labels


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row in rows:
            writer.writerow(["" if value is None else (f"{value:.2f}" if isinstance(value, float) else value)
                             for value in row])


class ClockTree:
    """Drivers of the clock nets, from the leaf up to the root."""

    def __init__(self, tree_rows, pin_rows):
        self.parent = {row["driver"]: row["parent"] for row in tree_rows}
        self.cell = {row["driver"]: row["cell"] for row in tree_rows}
        self.leaf = {row["pin"]: row["leaf"] for row in pin_rows}
        self.chains = {}

    def chain(self, leaf):
        if leaf not in self.chains:
            chain = []
            driver = leaf
            while driver in self.parent and driver not in chain:
                chain.append(driver)
                driver = self.parent[driver]
            chain.append(driver)
            self.chains[leaf] = chain
        return self.chains[leaf]

    def nearest_gate(self, chain):
        for driver in chain:
            if self.cell.get(driver, "").startswith("ICG"):
                return driver
        return None

    def share(self, launch_pin, capture_pin):
        """Sharing class, lowest common driver and its depth below the clock port."""
        launch_leaf = self.leaf.get(launch_pin, "-")
        capture_leaf = self.leaf.get(capture_pin, "-")
        if launch_leaf == "-" or capture_leaf == "-":
            return "unclocked", "-", None
        if launch_pin == capture_pin:
            return "self", launch_leaf, len(self.chain(launch_leaf)) - 1
        if launch_leaf == capture_leaf:
            return "leaf", launch_leaf, len(self.chain(launch_leaf)) - 1
        launch_chain = self.chain(launch_leaf)
        capture_chain = self.chain(capture_leaf)
        upper = set(capture_chain)
        common = next((driver for driver in launch_chain if driver in upper), None)
        if common is None:
            return "none", "-", None
        depth = len(launch_chain) - 1 - launch_chain.index(common)
        launch_gate = self.nearest_gate(launch_chain)
        if launch_gate is not None and launch_gate == self.nearest_gate(capture_chain):
            return "clock_gate", common, depth
        return "branch", common, depth


def session_dir(args, stage, mode, corner):
    return os.path.join(args.dir, f"{stage}_{mode}_{corner}")


def load_session(args, stage, mode, corner):
    folder = session_dir(args, stage, mode, corner)
    session = {
        "summary": read_table(os.path.join(folder, "summary.tsv"),
                              ("hold_wns_ps", "endpoints", "registers", "hold_buffers")),
        "endpoints": read_table(os.path.join(folder, "endpoints.tsv"), ("slack_ps", "crpr_ps", "hold_buffers")),
        "pins": read_table(os.path.join(folder, "clock_pins.tsv"), ("early_ps", "late_ps", "mid_ps")),
        "tree": read_table(os.path.join(folder, "clock_tree.tsv")),
    }
    session["buffers"] = read_table(os.path.join(folder, "hold_buffers.tsv"), ("fanout", "buffers_after", "slack_ps"))
    summary = session["summary"][0]
    if (summary["level"], summary["stage"], summary["mode"], summary["corner"]) != (args.level, stage, mode, corner):
        raise InputError(f"{folder}/summary.tsv is of {summary['level']} {summary['stage']} {summary['mode']} "
                         f"{summary['corner']}")
    if int(summary["endpoints"]) != len(session["endpoints"]):
        raise InputError(f"{folder}/endpoints.tsv has {len(session['endpoints'])} rows, "
                         f"the session found {int(summary['endpoints'])}")
    session["tree_index"] = ClockTree(session["tree"], session["pins"])
    session["by_endpoint"] = {row["endpoint"]: row for row in session["endpoints"]}
    session["launch_of"] = {row["startpoint"]: (row["start_kind"], row["launch_clock_pin"])
                            for row in session["endpoints"]}
    session["arrival"] = {row["pin"]: row for row in session["pins"] if row["mid_ps"] is not None}
    return session


def hop(start_kind, end_kind):
    """Scan hop between flops, a path from or to a macro, or any other path."""
    if start_kind == "macro" or end_kind == "macro":
        return "macro"
    return "scan_hop" if start_kind == "register_out" and end_kind == "scan_in" else "functional"


def register_pairs(session):
    """Register-to-register endpoints with their clock pins, arrivals and sharing."""
    pairs = []
    tree = session["tree_index"]
    arrival = session["arrival"]
    for row in session["endpoints"]:
        if row["start_kind"] not in REGISTER_STARTS or row["end_kind"] not in REGISTER_ENDS:
            continue
        launch, capture = row["launch_clock_pin"], row["capture_clock_pin"]
        clocked = launch in arrival and capture in arrival
        share, common, depth = tree.share(launch, capture) if clocked else ("unclocked", "-", None)
        pairs.append({
            "endpoint": row["endpoint"], "end_kind": row["end_kind"], "startpoint": row["startpoint"],
            "hop": hop(row["start_kind"], row["end_kind"]),
            "slack_ps": row["slack_ps"], "launch_clock_pin": launch, "capture_clock_pin": capture,
            "launch_early_ps": arrival[launch]["early_ps"] if clocked else None,
            "capture_late_ps": arrival[capture]["late_ps"] if clocked else None,
            "crpr_ps": row["crpr_ps"],
            "skew_ps": arrival[capture]["mid_ps"] - arrival[launch]["mid_ps"] if clocked else None,
            "share": share, "common_driver": common, "common_depth": depth, "hold_buffers": row["hold_buffers"],
        })
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--dir", required=True, help="measure folder of the level, with one folder a session")
    parser.add_argument("--flat", required=True, help="flat timing folder with MODE_FF/hold_endpoints.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["fast", "slow", "typical"])
    args = parser.parse_args()
    try:
        run(args)
    except InputError as error:
        print(f"clock-measure: FAIL {args.level}: {error}")
        sys.exit(1)


def run(args):
    level = args.level
    out = args.dir

    # Read every session
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            sessions["final", mode, corner] = load_session(args, "final", mode, corner)
        sessions["cts", mode, "fast"] = load_session(args, "cts", mode, "fast")
    print(f"clock-measure: {level}: read {len(sessions)} sessions")
    write_csv(os.path.join(out, "sessions.csv"),
              ["level", "stage", "mode", "corner", "hold_wns_ps", "endpoints", "clock_pins", "hold_buffers"],
              [[level, stage, mode, corner, session["summary"][0]["hold_wns_ps"]]
               + [int(session["summary"][0][field]) for field in ("endpoints", "registers", "hold_buffers")]
               for (stage, mode, corner), session in sessions.items()])

    # Hold buffers: the worst path at FF over both modes, and the worst slack
    # through each buffer at the other corners
    counts = {session["summary"][0]["hold_buffers"] for key, session in sessions.items() if key[0] == "final"}
    if len(counts) != 1:
        raise InputError(f"the final sessions count different numbers of hold buffers {sorted(counts)}")
    worst = {}
    corner_slack = {}
    for mode in args.modes:
        for corner in args.corners:
            for row in sessions["final", mode, corner]["buffers"]:
                slack = row["slack_ps"] if row["slack_ps"] is not None else float("inf")
                key = (row["buffer"], corner)
                corner_slack[key] = min(slack, corner_slack.get(key, float("inf")))
                if corner == "fast" and (row["buffer"] not in worst or slack < worst[row["buffer"]][0]):
                    worst[row["buffer"]] = (slack, mode, row)

    others = [corner for corner in args.corners if corner != "fast"]
    buffer_rows = []
    for name in sorted(worst, key=lambda item: (len(item), item)):
        slack, mode, row = worst[name]
        endpoints = sessions["final", mode, "fast"]["by_endpoint"]
        launches = sessions["final", mode, "fast"]["launch_of"]
        path_hop = "untimed"
        share = "untimed"
        if row["startpoint"] != "-":
            end_row = endpoints.get(row["endpoint"])
            if row["startpoint"] in launches:
                start_kind, launch = launches[row["startpoint"]]
            elif "/" not in row["startpoint"]:
                start_kind, launch = "port", "-"
            else:
                instance = row["startpoint"].rsplit("/", 1)[0]
                start_kind = "register_out"
                launch = instance + "/CLK" if instance + "/CLK" in sessions["final", mode, "fast"]["arrival"] else "-"
            path_hop = hop(start_kind, end_row["end_kind"] if end_row else "-")
            capture = end_row["capture_clock_pin"] if end_row else "-"
            if launch == "-" or capture == "-":
                share = "port"
            else:
                share = sessions["final", mode, "fast"]["tree_index"].share(launch, capture)[0]
        buffer_rows.append([name, row["cell"], int(row["fanout"]), row["load_kind"], row["load_pin"],
                            row["chain_end_kind"], row["chain_end_pin"], row["end_kind"], row["end_pin"],
                            int(row["buffers_after"]), row["slack_ps"], mode if row["slack_ps"] is not None else "-",
                            row["startpoint"], row["endpoint"], path_hop, share]
                           + [None if math.isinf(corner_slack[name, corner]) else corner_slack[name, corner]
                              for corner in others])
    write_csv(os.path.join(out, "hold_buffers.csv"),
              ["buffer", "cell", "fanout", "load_kind", "load_pin", "chain_end_kind", "chain_end_pin", "end_kind",
               "end_pin", "buffers_after", "slack_ps", "mode", "startpoint", "endpoint", "hop", "share"]
              + [f"slack_{corner}_ps" for corner in others], buffer_rows)

    kinds = sorted({row[3] for row in buffer_rows} | {row[5] for row in buffer_rows} | {row[7] for row in buffer_rows})
    kind_rows = []
    for kind in kinds:
        kind_rows.append([level, kind, sum(row[3] == kind for row in buffer_rows),
                          sum(row[5] == kind for row in buffer_rows), sum(row[7] == kind for row in buffer_rows)])
    kind_rows.append([level, "all", len(buffer_rows), len(buffer_rows), len(buffer_rows)])
    write_csv(os.path.join(out, "hold_buffer_kinds.csv"),
              ["level", "kind", "immediate_load", "hold_chain_end", "final_endpoint"], kind_rows)

    served = {}
    for row in buffer_rows:
        served.setdefault((row[14], row[15]), []).append(row)
    slow_column = 16 + others.index("slow") if "slow" in others else None
    path_rows = []
    for (path_hop, share), rows in sorted(served.items()):
        fast = sorted(row[10] for row in rows if row[10] is not None)
        slow = sorted(row[slow_column] for row in rows if slow_column and row[slow_column] is not None)
        path_rows.append([level, path_hop, share, len(rows), fast[0] if fast else None,
                          percentile(fast, 50) if fast else None, slow[0] if slow else None,
                          percentile(slow, 50) if slow else None])
    write_csv(os.path.join(out, "hold_buffer_paths.csv"),
              ["level", "hop", "share", "buffers", "ff_slack_min_ps", "ff_slack_p50_ps", "ss_slack_min_ps",
               "ss_slack_p50_ps"], path_rows)
    print(f"clock-measure: {level}: {len(buffer_rows)} hold buffers, "
          + ", ".join(f"{row[1]} {row[4]}" for row in kind_rows if row[1] != "all" and row[4]) + " by final endpoint")

    # Register pairs at FF and their sharing
    pair_header = ["mode", "endpoint", "end_kind", "startpoint", "hop", "slack_ps", "launch_clock_pin",
                   "capture_clock_pin", "launch_early_ps", "capture_late_ps", "crpr_ps", "skew_ps", "share",
                   "common_driver", "common_depth", "hold_buffers"]
    pair_rows = []
    share_rows = []
    for mode in args.modes:
        pairs = register_pairs(sessions["final", mode, "fast"])
        if not pairs:
            raise InputError(f"no register pair in the {mode} mode at FF")
        unclocked = sum(pair["share"] == "unclocked" for pair in pairs)
        print(f"clock-measure: {level}: {mode}: {len(pairs)} register pairs at FF, {unclocked} without a clock arrival")
        for pair in pairs:
            pair_rows.append([mode] + [pair[field] for field in pair_header[1:]])
        for path_hop in HOPS:
            subset = [pair for pair in pairs if path_hop == "all" or pair["hop"] == path_hop]
            for share in SHARES:
                chosen = [pair for pair in subset if share == "all" or pair["share"] == share]
                if (share != "all" or path_hop != "all") and not chosen:
                    continue
                buffers = sum(int(pair["hold_buffers"]) for pair in chosen)
                share_rows.append([level, mode, path_hop, share, len(chosen),
                                   100.0 * len(chosen) / len(subset) if subset else None, buffers])
    write_csv(os.path.join(out, "register_pairs.csv"), pair_header, pair_rows)
    write_csv(os.path.join(out, "sharing.csv"),
              ["level", "mode", "hop", "share", "pairs", "share_pct", "hold_buffers_on_paths"], share_rows)

    # Skew of the register pairs at every corner
    skew_rows = []
    histogram_rows = []
    for mode in args.modes:
        for corner in args.corners:
            pairs = register_pairs(sessions["final", mode, corner])
            for path_hop in HOPS:
                for share in SHARES:
                    values = [pair["skew_ps"] for pair in pairs if (share == "all" or pair["share"] == share)
                              and (path_hop == "all" or pair["hop"] == path_hop) and pair["skew_ps"] is not None]
                    if (share != "all" or path_hop != "all") and not values:
                        continue
                    stats = distribution(values)
                    skew_rows.append([level, mode, corner, path_hop, share, stats["count"]]
                                     + [stats.get(key) for key in STATISTICS])
                    histogram_rows.append([level, mode, corner, path_hop, share] + histogram(values))
    write_csv(os.path.join(out, "skew.csv"),
              ["level", "mode", "corner", "hop", "share", "pairs"] + STATISTIC_COLUMNS, skew_rows)
    write_csv(os.path.join(out, "skew_histogram.csv"),
              ["level", "mode", "corner", "hop", "share"] + histogram_labels(), histogram_rows)

    # Hold margins: estimate against extraction, level against flat, bands
    margin_rows = []
    band_rows = []
    for mode in args.modes:
        final = {row["endpoint"]: row for row in sessions["final", mode, "fast"]["endpoints"]}
        estimate = {row["endpoint"]: row for row in sessions["cts", mode, "fast"]["endpoints"]}
        matched = [name for name in final if name in estimate]
        for subset, belongs in SUBSETS:
            losses = [final[name]["slack_ps"] - estimate[name]["slack_ps"] for name in matched
                      if belongs(final[name])]
            if subset != "all" and not losses:
                continue
            stats = distribution(losses)
            margin_rows.append([level, mode, "final_minus_estimate", "-", subset, stats["count"]]
                               + [stats.get(key) for key in STATISTICS])
        print(f"clock-measure: {level}: {mode}: {len(matched)} of {len(final)} endpoints also timed at the tree stage")

        flat_path = os.path.join(args.flat, f"{mode}_FF", "hold_endpoints.tsv")
        flat = read_table(flat_path, ("slack_ps",))
        instances = PARTITIONS.get(level, ["top"])
        for instance in instances:
            prefix = "" if instance == "top" else instance + "/"
            flat_slack = {}
            for row in flat:
                name = row["endpoint"]
                if instance == "top":
                    if any(name.startswith(other + "/") for names in PARTITIONS.values() for other in names):
                        continue
                    flat_slack[name] = row["slack_ps"]
                elif name.startswith(prefix):
                    flat_slack[name[len(prefix):]] = row["slack_ps"]
            common = [name for name in final if name in flat_slack]
            if not common:
                raise InputError(f"{flat_path} has no endpoint of {instance} that the level times")
            for subset, belongs in SUBSETS:
                losses = [flat_slack[name] - final[name]["slack_ps"] for name in common if belongs(final[name])]
                if subset != "all" and not losses:
                    continue
                stats = distribution(losses)
                margin_rows.append([level, mode, "flat_minus_level", instance, subset, stats["count"]]
                                   + [stats.get(key) for key in STATISTICS])
            print(f"clock-measure: {level}: {mode}: {len(common)} of {len(final)} endpoints matched in flat "
                  f"timing at {instance}")

        for low, high in BANDS:
            chosen = [row for row in final.values() if low <= row["slack_ps"] < high]
            band_rows.append([level, mode, "-inf" if math.isinf(low) else int(low),
                              "inf" if math.isinf(high) else int(high), len(chosen),
                              sum(row["start_kind"] in REGISTER_STARTS and row["end_kind"] in REGISTER_ENDS
                                  for row in chosen),
                              sum(row["hold_buffers"] > 0 for row in chosen),
                              int(sum(row["hold_buffers"] for row in chosen))])
    write_csv(os.path.join(out, "margins.csv"),
              ["level", "mode", "measure", "instance", "endpoints_of", "endpoints"] + STATISTIC_COLUMNS, margin_rows)
    write_csv(os.path.join(out, "bands.csv"),
              ["level", "mode", "slack_from_ps", "slack_below_ps", "endpoints", "register_pairs",
               "with_hold_buffers", "hold_buffers"], band_rows)

    for mode in args.modes:
        for row in margin_rows:
            if row[1] == mode and row[4] == "all":
                print(f"clock-measure: {level}: {mode}: {row[2]} {row[3]}: median {row[10]:+.1f} ps, "
                      f"p5 {row[8]:+.1f}, worst {row[6]:+.1f} over {row[5]} endpoints")
    print(f"clock-measure: {level}: tables in {out}")


if __name__ == "__main__":
    main()
