#!/usr/bin/env python3
# Layout digest of a routed DEF

import argparse
import hashlib
import re
import sys

# Sections that a metal-only stage must start from unchanged. Every
# statement counts, in any order: components with their masters, places and
# orientations (fill and spares included), pins, and every net's connections
# with its wires and vias.
SECTIONS = ("DIEAREA", "ROWS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
STATEMENT_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}


def say(text):
    print(f"layout digest: {text}", flush=True)


def statements(path):
    """Yields (section, statement) with whitespace collapsed"""
    section = None
    pending = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in STATEMENT_SECTIONS and len(words) >= 2:
                    section = words[0]
                    pending = []
                elif words[0] == "DIEAREA":
                    yield "DIEAREA", " ".join(words)
                elif words[0] == "ROW":
                    yield "ROWS", " ".join(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if pending:
                    raise SystemExit(f"layout digest: FAIL ({path}: {section} ends inside a statement)")
                section = None
                continue
            pending.extend(words)
            if pending[-1].endswith(";"):
                if pending[0] != "-":
                    raise SystemExit(f"layout digest: FAIL ({path}: unreadable {section} statement {' '.join(pending)[:80]})")
                yield section, " ".join(pending)
                pending = []
    if section is not None:
        raise SystemExit(f"layout digest: FAIL ({path}: {section} does not end)")


def digest(path):
    hashes = {name: [] for name in SECTIONS}
    for section, statement in statements(path):
        hashes[section].append(hashlib.sha256(statement.encode()).hexdigest())
    result = {}
    for name in SECTIONS:
        total = hashlib.sha256()
        for item in sorted(hashes[name]):
            total.update(item.encode())
        result[name] = (len(hashes[name]), total.hexdigest())
    for name in ("COMPONENTS", "NETS"):
        if result[name][0] == 0:
            raise SystemExit(f"layout digest: FAIL ({path} has no {name})")
    return result


def write(result, handle):
    for name in SECTIONS:
        count, value = result[name]
        handle.write(f"{name} {count} {value}\n")


def read(path):
    result = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            name, count, value = line.split()
            result[name] = (int(count), value)
    if set(result) != set(SECTIONS):
        raise SystemExit(f"layout digest: FAIL ({path} does not give every section: {sorted(set(SECTIONS) - set(result))})")
    return result


# A copy with one wire of one net shifted by a track, for the stop's own test
def fault(path, out, net_name):
    shifted = False
    with open(path) as source, open(out, "w") as target:
        section = None
        inside = False
        for line in source:
            words = line.split()
            if words and words[0] == "NETS":
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            if section == "NETS" and words[:2] == ["-", net_name]:
                inside = True
            if inside and not shifted and ("ROUTED" in words or "NEW" in words):
                match = re.search(r"\( (\d+) (\d+) \)", line)
                if match:
                    x, y = match.group(1), int(match.group(2))
                    line = line.replace(match.group(0), f"( {x} {y + 144} )", 1)
                    shifted = True
            if inside and line.rstrip().endswith(";"):
                inside = False
            target.write(line)
    if not shifted:
        raise SystemExit(f"layout digest: FAIL (no wire of net {net_name} to shift in {path})")
    say(f"wrote {out} with a wire of {net_name} shifted by 144 units")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("write", help="digest of a DEF")
    make.add_argument("def_file")
    make.add_argument("--out")
    make.add_argument("--title", default="")
    check = commands.add_parser("check", help="compare a DEF with a recorded digest")
    check.add_argument("def_file")
    check.add_argument("--expect", required=True)
    broken = commands.add_parser("fault", help="copy of a DEF with one wire shifted")
    broken.add_argument("def_file")
    broken.add_argument("out")
    broken.add_argument("--net", required=True)
    arguments = parser.parse_args()

    if arguments.command == "write":
        result = digest(arguments.def_file)
        handle = open(arguments.out, "w") if arguments.out else sys.stdout
        if arguments.title:
            handle.write(f"# {arguments.title}\n")
        write(result, handle)
        return 0
    if arguments.command == "fault":
        fault(arguments.def_file, arguments.out, arguments.net)
        return 0

    expected = read(arguments.expect)
    result = digest(arguments.def_file)
    differ = [name for name in SECTIONS if result[name] != expected[name]]
    for name in SECTIONS:
        count, value = result[name]
        mark = "differs" if name in differ else "same"
        say(f"{name:16} {count:8d} statements  {value[:16]}  {mark}")
    if differ:
        say(f"FAIL ({arguments.def_file} is not the recorded start: {', '.join(differ)} differ)")
        return 1
    say(f"PASS ({arguments.def_file} equals the recorded start)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
