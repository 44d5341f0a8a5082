#!/usr/bin/env python3
# Splice rerouted nets into the start DEF

import argparse
import re
import sys


def say(text):
    print(f"splice: {text}", flush=True)


def fail(text):
    raise SystemExit(f"splice: FAIL ({text})")


def plain(name):
    return name.replace("\\", "")


def sections(path, wanted):
    """Statements of the wanted sections, by name, as the lines that hold them"""
    found = {name: {} for name in wanted}
    section = None
    lines = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if section is None:
                if words and words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            lines.append(line)
            if line.rstrip().endswith(";"):
                head = " ".join(lines).split()
                if head[0] != "-":
                    fail(f"{path}: unreadable {section} statement")
                found[section][plain(head[1])] = lines
                lines = []
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets are routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    routed = sections(args.routed, ("NETS", "VIAS"))
    start = sections(args.start, ("NETS", "VIAS"))
    for name in names:
        if name not in routed["NETS"]:
            fail(f"{name} is not in {args.routed}")
        if "ROUTED" not in "".join(routed["NETS"][name]):
            fail(f"{name} has no wiring in {args.routed}")
    new_nets = [name for name in names if name not in start["NETS"]]
    new_vias = [name for name in routed["VIAS"] if name not in start["VIAS"]]

    replaced = 0
    with open(args.start) as source, open(args.out, "w") as target:
        section = None
        skipping = False
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] == ["NETS"] and len(words) >= 2:
                    section = "NETS"
                    line = re.sub(r"NETS \d+", f"NETS {len(start['NETS']) + len(new_nets)}", line)
                elif words[:1] == ["VIAS"] and len(words) >= 2:
                    section = "VIAS"
                    line = re.sub(r"VIAS \d+", f"VIAS {len(start['VIAS']) + len(new_vias)}", line)
                target.write(line)
                continue
            if words[:2] == ["END", section]:
                if section == "NETS":
                    for name in new_nets:
                        target.writelines(routed["NETS"][name])
                else:
                    for name in new_vias:
                        target.writelines(routed["VIAS"][name])
                section = None
                target.write(line)
                continue
            if section == "NETS" and words[:1] == ["-"] and plain(words[1]) in names:
                target.writelines(routed["NETS"][plain(words[1])])
                replaced += 1
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            target.write(line)
    if replaced + len(new_nets) != len(names):
        fail(f"{replaced} nets replaced and {len(new_nets)} added, of {len(names)}")
    say(f"{replaced} nets replaced, {len(new_nets)} added, {len(new_vias)} vias added: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
