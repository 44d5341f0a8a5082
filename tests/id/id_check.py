#!/usr/bin/env python3
# ID field checks of a patched revision

import argparse
import difflib
import os
import re
import sys

REGISTER_BANK = "rtl/bvp_reg_bank.sv"
RTL_ID = re.compile(r"^\s*localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f_]+);\s*$")
BENCH_ID = ("tb/bvp_tb.sv", re.compile(r"^\s*localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f_]+);\s*$"))
MODEL_ID = ("model/make_cases.py", re.compile(r"^ID_VALUE = 0x([0-9A-Fa-f_]+)\s*$"))
PREFIX = 0x425650

OP_READ = 0x04
ID_ADDRESS = 0x0000


def say(name, text):
    print(f"{name}: {text}", flush=True)


def fail(name, reason):
    say(name, f"FAIL ({reason})")
    sys.exit(1)


def hex_word(text):
    value = int(text.replace("_", ""), 16)
    if not 0 <= value < 1 << 32:
        raise ValueError(f"{text} is not a 32-bit word")
    return value


def fields(value):
    return f"0x{value:08X} (revision {(value >> 4) & 0xF}, variant {value & 0xF})"


def files_under(root):
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def single_value(path, pattern):
    values = [match.group(1) for match in map(pattern.match, read_lines(path)) if match]
    if len(values) != 1:
        return None
    return hex_word(values[0])


# Patched sources against their reference

def check_source(args):
    name = args.name
    expected = hex_word(args.id)
    reference = os.path.join(args.reference, "rtl")
    patched = os.path.join(args.patched, "rtl")
    for folder in (reference, patched):
        if not os.path.isdir(folder):
            fail(name, f"no folder {folder}")

    # Compare the file sets and contents
    before = files_under(reference)
    after = files_under(patched)
    added = sorted(after - before)
    removed = sorted(before - after)
    if added or removed:
        fail(name, "RTL files added: " + (", ".join(added) or "none") + "; removed: " + (", ".join(removed) or "none"))
    changed = []
    for path in sorted(before):
        with open(os.path.join(reference, path), "rb") as old, open(os.path.join(patched, path), "rb") as new:
            if old.read() != new.read():
                changed.append(os.path.join("rtl", path))
    say(name, f"{len(before)} RTL files compared with {args.reference}, changed: {', '.join(changed) or 'none'}")
    others = [path for path in changed if path != REGISTER_BANK]
    if others:
        fail(name, f"the ID patch changes RTL besides {REGISTER_BANK}: {', '.join(others)}")
    if REGISTER_BANK not in changed:
        fail(name, f"{REGISTER_BANK} is unchanged, so the ID is still the released one")

    # Only the ID_VALUE line of the register bank may change
    old_lines = read_lines(os.path.join(args.reference, REGISTER_BANK))
    new_lines = read_lines(os.path.join(args.patched, REGISTER_BANK))
    edits = [opcode for opcode in difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False).get_opcodes()
             if opcode[0] != "equal"]
    shown = []
    for tag, old_start, old_end, new_start, new_end in edits:
        shown += [f"-{line.strip()}" for line in old_lines[old_start:old_end]]
        shown += [f"+{line.strip()}" for line in new_lines[new_start:new_end]]
    single = len(edits) == 1 and edits[0][0] == "replace" and edits[0][2] - edits[0][1] == 1 \
        and edits[0][4] - edits[0][3] == 1
    if not single:
        fail(name, f"{REGISTER_BANK} changes more than the ID_VALUE line: {' | '.join(shown)}")
    _, old_start, _, new_start, _ = edits[0]
    old_match = RTL_ID.match(old_lines[old_start])
    new_match = RTL_ID.match(new_lines[new_start])
    if not old_match or not new_match:
        fail(name, f"the changed line of {REGISTER_BANK} is not the ID_VALUE line: {' | '.join(shown)}")
    old_value = hex_word(old_match.group(1))
    new_value = hex_word(new_match.group(1))
    say(name, f"{REGISTER_BANK} line {new_start + 1}: ID {fields(old_value)} becomes {fields(new_value)}")

    # The value: released bits 31:8, this revision's fields
    if new_value >> 8 != PREFIX or old_value >> 8 != PREFIX:
        fail(name, f"bits 31:8 of the ID must stay 0x{PREFIX:06X}")
    if new_value != expected:
        fail(name, f"the RTL ID is 0x{new_value:08X}, expected {fields(expected)}")

    # The bench and the generator must expect the same word
    for path, pattern in (BENCH_ID, MODEL_ID):
        value = single_value(os.path.join(args.patched, path), pattern)
        if value is None:
            fail(name, f"no single ID_VALUE line in {args.patched}/{path}")
        if value != expected:
            fail(name, f"{path} expects 0x{value:08X}, the RTL reads 0x{expected:08X}")
    say(name, f"PASS (only the ID_VALUE line changes, and the bench and the case generator expect 0x{expected:08X})")


# Regenerated cases against the released ones

def stimulus_read(word):
    """Returns (address, expected, mask) of a read operation, or None."""
    if word >> 640 != OP_READ:
        return None
    return word & 0xFFFF, (word >> 16) & 0xFFFFFFFF, (word >> 48) & 0xFFFFFFFF


def compare_case(path_old, path_new, old_id, new_id):
    """Returns the ID reads and the other differences of one .stim or .cells file."""
    old_lines = read_lines(path_old)
    new_lines = read_lines(path_new)
    problems = []
    if not new_lines or not new_lines[0].startswith("// Generated by "):
        problems.append("no generator header")
    if len(old_lines) != len(new_lines):
        problems.append(f"{len(old_lines)} lines against {len(new_lines)}")
        return 0, problems
    id_reads = 0
    stimulus = path_new.endswith(".stim")
    for number, (old, new) in enumerate(zip(old_lines[1:], new_lines[1:]), 2):
        read = stimulus_read(int(new, 16)) if stimulus else None
        if not read or read[0] != ID_ADDRESS:
            if old != new:
                problems.append(f"line {number} differs")
            continue

        # An ID read may change in its expected word alone, from the old ID to the new
        _, expected, mask = read
        old_read = stimulus_read(int(old, 16))
        if (expected ^ new_id) & mask:
            problems.append(f"line {number}: the ID read expects 0x{expected:08X}")
        elif (int(old, 16) ^ int(new, 16)) & ~(0xFFFFFFFF << 16) or not old_read or (old_read[1] ^ old_id) & mask:
            problems.append(f"line {number}: the ID read differs beyond the ID")
        else:
            id_reads += 1
    return id_reads, problems


def check_cases(args):
    name = args.name
    old_id = hex_word(args.old_id)
    new_id = hex_word(args.new_id)
    for folder in (args.released, args.new):
        if not os.path.isdir(folder):
            fail(name, f"no folder {folder}")
    pattern = re.compile(r".*\.(stim|cells)$")
    released = sorted(f for f in os.listdir(args.released) if pattern.match(f))
    new = sorted(f for f in os.listdir(args.new) if pattern.match(f))
    if not new:
        fail(name, f"no cases in {args.new}")
    if released != new:
        fail(name, f"{args.new} holds {', '.join(sorted(set(new) ^ set(released)))} beyond or short of {args.released}")

    # Compare each case with its released copy
    failed = []
    total_reads = 0
    for file_name in new:
        id_reads, problems = compare_case(os.path.join(args.released, file_name), os.path.join(args.new, file_name),
                                          old_id, new_id)
        total_reads += id_reads
        if problems:
            failed.append(file_name)
            say(name, f"{file_name}: {'; '.join(problems[:3])}"
                      + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))
        elif file_name.endswith(".stim") and id_reads:
            say(name, f"{file_name}: {id_reads} ID reads expect 0x{new_id:08X}, every other line as released")
    if failed:
        fail(name, f"{len(failed)} of {len(new)} files differ from {args.released} beyond the ID: {', '.join(failed)}")
    if total_reads == 0:
        fail(name, f"no ID read in {args.new}, so the cases do not check the ID")
    say(name, f"PASS ({len(new)} files as in {args.released} but for the header and {total_reads} ID reads "
              f"of 0x{new_id:08X} in place of 0x{old_id:08X})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="id-check", help="name that starts every line")
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("source", help="the ID patch changes the ID_VALUE line alone")
    source.add_argument("--reference", required=True, help="tree holding the RTL before the ID patch")
    source.add_argument("--patched", required=True, help="tree holding the RTL, bench and model after it")
    source.add_argument("--id", required=True, help="ID of the revision, in hex")
    cases = commands.add_parser("cases", help="regenerated cases differ from the released ones in the ID alone")
    cases.add_argument("--released", required=True)
    cases.add_argument("--new", required=True)
    cases.add_argument("--old-id", required=True)
    cases.add_argument("--new-id", required=True)
    args = parser.parse_args()
    try:
        {"source": check_source, "cases": check_cases}[args.command](args)
    except (OSError, ValueError) as error:
        fail(args.name, str(error))


if __name__ == "__main__":
    main()
