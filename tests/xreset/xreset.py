#!/usr/bin/env python3
"""Reset check from an unknown state"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
OUTPUTS = ("pt_ready", "cell_valid", "cell_row_end", "cell_frame_end", "reg_ack", "scan_out")


def say(name, text):
    print(f"{name}: {text}", flush=True)


def pairs(values, option):
    result = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator:
            sys.exit(f"{option} takes NAME=PATH, not {value}")
        result[key] = path
    return result


def read_list(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="append", default=[], help="LEVEL=FILE.f")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=NETLIST.v")
    parser.add_argument("--common", action="append", default=[], help="file list used at every level")
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--patch", help="patch to apply to a copy of the RTL")
    parser.add_argument("--expect-unknown", help="output that the patch must leave unknown")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expected-id", required=True, help="word that the ID register must read, in hex")
    parser.add_argument("--source-tree", default=".",
                        help="folder that holds the RTL and file lists, such as a patched copy")
    args = parser.parse_args()

    name = "xreset-fault" if args.expect_unknown else "xreset"

    def fail(reason):
        say(name, f"FAIL ({reason})")
        sys.exit(1)

    if not re.fullmatch(r"[0-9A-Fa-f]{8}", args.expected_id.removeprefix("0x")):
        fail(f"--expected-id takes a 32-bit word in hex, not '{args.expected_id}'")
    expected_id = int(args.expected_id, 16)

    tree = args.source_tree
    rtl = {level: os.path.join(tree, path) for level, path in pairs(args.rtl, "--rtl").items()}
    common = [os.path.join(tree, path) for path in args.common]
    netlists = pairs(args.netlist, "--netlist")

    # Inputs
    for path in list(rtl.values()) + list(netlists.values()) + common + args.library:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if args.patch and not os.path.isfile(args.patch):
        fail(f"missing patch {args.patch}")
    for level, path in sorted(netlists.items()):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        say(name, f"{level} from the netlist {path} ({stamp})")
    levels = sorted(level for level in rtl if level not in netlists)
    say(name, f"{', '.join(levels) or 'no level'} from RTL" + (f" in {tree}" if tree != "." else ""))
    say(name, f"ID expected to read {expected_id:08x}")

    os.makedirs(args.work, exist_ok=True)
    sources = []
    for level in levels:
        sources += read_list(rtl[level])
    for path in common:
        sources += read_list(path)
    sources = list(dict.fromkeys(sources))

    # Patched copy of the RTL
    rtl_root = tree
    if args.patch:
        copy = os.path.join(args.work, "source")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(tree, "rtl"), os.path.join(copy, "rtl"))
        with open(args.patch) as patch:
            status = subprocess.run(["patch", "-p1", "-d", copy], stdin=patch,
                                    capture_output=True, text=True)
        if status.returncode != 0:
            fail(f"{args.patch} does not apply: {status.stdout.strip()} {status.stderr.strip()}")
        say(name, f"applied {args.patch} to a copy of the RTL in {copy}")
        rtl_root = copy
    sources = [os.path.join(rtl_root if path.startswith("rtl/") else tree, path) for path in sources]

    files = os.path.join(args.work, "files.f")
    with open(files, "w") as out:
        for path in sorted(netlists.values()):
            out.write(os.path.abspath(path) + "\n")
        for path in sources:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.join(HERE, "xreset_tb.sv") + "\n")
        for path in args.library:
            out.write(f"-v {os.path.abspath(path)}\n")

    # Simulate
    command = [word.replace("{files}", files).replace("{top}", "xreset_tb")
               for word in shlex.split(args.simulator)] + [f"+expected_id={expected_id:08x}"]
    log_path = os.path.join(args.work, "simulation.log")
    say(name, f"simulating, log in {log_path}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulator did not finish in {args.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("xreset:"):
            say(name, line[len("xreset: "):])
        elif line.startswith("ERROR"):
            say(name, f"simulator: {line}")
    say(name, f"simulation took {time.time() - start:.0f} s, exit code {status}")

    # Verdict
    unknown = {}
    for line in lines:
        match = re.match(r"xreset: (\w+) checked in (\d+) cycles, unknown in (\d+)", line)
        if match and int(match.group(2)) > 0:
            unknown[match.group(1)] = int(match.group(3))
    done = any(line.startswith("xreset: bench done") for line in lines)
    missing = [output for output in OUTPUTS if output not in unknown]
    if not done or missing:
        fail(f"the bench did not finish, no result for {', '.join(missing) or 'the run'}")
    errors = [line for line in lines if line.startswith("ERROR")]
    found = [output for output in OUTPUTS if unknown[output]]

    if args.expect_unknown:
        if args.expect_unknown not in found:
            fail(f"the patched RTL leaves {args.expect_unknown} defined, so the check misses the fault")
        say(name, f"PASS (the check fails on the patched RTL: {args.expect_unknown} unknown in "
                  f"{unknown[args.expect_unknown]} cycles)")
        return
    if found:
        fail(f"unknown after reset: " + ", ".join(f"{output} in {unknown[output]} cycles"
                                                   for output in found))
    if status != 0 or errors:
        fail(f"simulator exit code {status}, {len(errors)} errors, first: "
             f"{errors[0] if errors else 'none'}")
    say(name, f"PASS (every control output 0 or 1 in every checked cycle)")


if __name__ == "__main__":
    main()
