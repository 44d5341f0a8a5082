#!/usr/bin/env python3
# Design descriptions from the RTL file lists

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LISTS = {
    "bvp_top": "rtl/top.f",
    "bvp_lane": "rtl/lane.f",
    "bvp_row_builder": "rtl/row_builder.f",
}
MACRO_LIST = "rtl/macros.f"

BENCH_TOP = "bvp_tb"
BENCH_FILES = ["tb/bvp_tb_port_monitor.sv", "tb/bvp_tb.sv"]
BENCH_DATA = ["tests/cases"]
BENCH_SECONDS = 40

# The sign-off bench takes twelve runs at most, so score_word_wrap runs in make bench only
RUNS = ["workload", "pillar16", "pillar32", "pillar4", "registers", "backpressure", "long_pillars",
        "empty_and_dropped", "config_change", "resets", "mixed", "score_word"]
INSTANCES = {"bvp_lane": "dut.u_lane0", "bvp_row_builder": "dut.u_row_builder"}


def read_list(path):
    with open(os.path.join(ROOT, path)) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith(("#", "//"))]


def modules_defined(path):
    with open(os.path.join(ROOT, path)) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def modules_used(path):
    with open(os.path.join(ROOT, path)) as handle:
        text = re.sub(r"//.*", "", handle.read())
    return set(re.findall(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?\w+\s*\(", text, re.M | re.S))


def closure(files, pool):
    """Adds the files of pool that define modules instantiated by files."""
    defined = {}
    for path in pool:
        for module in modules_defined(path):
            defined.setdefault(module, path)
    result = list(files)
    added = []
    changed = True
    while changed:
        changed = False
        for path in list(result):
            for module in modules_used(path):
                source = defined.get(module)
                if source and source not in result:
                    result.insert(0, source)
                    added.append(source)
                    changed = True
    return result, added


def every_file(lists):
    """Partitions first, then the top, each file once."""
    result = []
    for name in ("bvp_lane", "bvp_row_builder", "bvp_top"):
        for entry in read_list(lists[name]):
            if entry not in result:
                result.append(entry)
    return result


def design(name, lists, memories):
    every = every_file(lists)
    if name == "bvp_top":
        own = every
        macros = list(memories)
        for partition in INSTANCES:
            files, _ = closure(read_list(lists[partition]), every)
            macros.append({"name": partition, "model": files})
    else:
        own, added = closure(read_list(lists[name]), every)
        for path in added:
            print(f"{name}: {path} added from another list, because the level instantiates what it defines")
        text = "".join(open(os.path.join(ROOT, path)).read() for path in own)
        macros = [macro for macro in memories if re.search(rf"\b{macro['name']}\b", text)]
    rest = [path for path in every if path not in own]

    clocks = [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}]
    if name == "bvp_top":
        clocks.append({"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0})
    plusargs = [f"+test={run}" for run in RUNS]
    bench = {"top": BENCH_TOP, "files": BENCH_FILES if name == "bvp_top" else rest + BENCH_FILES,
             "inc": [], "data": BENCH_DATA, "seconds": BENCH_SECONDS, "plusargs": plusargs,
             "timescale": "1ns/1ps"}
    if name in INSTANCES:
        bench["instance"] = INSTANCES[name]

    result = {
        "top": name,
        "files": own,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/bvp_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": None, "sdc": [f"constraints/{name}.func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if name == "bvp_top":
        result["more_resets"] = [{"port": "reg_rst_n", "active": "low", "sync": False}]
    return result


def main():
    memories = []
    for path in read_list(MACRO_LIST):
        memories.append({"name": os.path.splitext(os.path.basename(path))[0], "model": [path]})
    for name in LISTS:
        print(f"writing designs/{name}.json")
        with open(os.path.join(ROOT, "designs", f"{name}.json"), "w") as handle:
            json.dump(design(name, LISTS, memories), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
