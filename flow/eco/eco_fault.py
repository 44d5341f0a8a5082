#!/usr/bin/env python3
# Faulty copies of a DEF for the ECO check

import argparse
import re

PLACED = re.compile(r"^(\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", type=int, default=0, help="cells to move one site east")
    parser.add_argument("--clock-buffer", action="store_true", help="add a buffer in front of one clock pin")
    args = parser.parse_args()

    moved = 0
    buffer_added = False
    clock_target = None
    lines = open(args.source).read().split("\n")
    out = []
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
            if args.clock_buffer:
                count = int(line.split()[1]) + 1
                line = f"COMPONENTS {count} ;"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            if section == "components" and args.clock_buffer:
                out.append("    - eco_fault_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;")
            section = None
        match = PLACED.match(line)
        if section == "components" and match and moved < args.move:
            master = match.group(3)
            if not re.match(r"^(TAPCELL|FILLER|DECAP|fake)", master):
                line = f"{match.group(1)}{int(match.group(4)) + 54} {match.group(5)}{match.group(6)}"
                moved += 1
        out.append(line)

    # Put the buffer between a clock leaf net and one flop's clock pin
    if args.clock_buffer:
        text = "\n".join(out)
        match = re.search(r"\n    - (clknet_leaf_\S+)((?:\n|.)*?) \( (\S+) CLK \)", text)
        if not match:
            raise SystemExit("eco fault: no clock leaf net with a flop clock pin")
        net, middle, flop = match.group(1), match.group(2), match.group(3)
        start, end = match.span()
        text = (text[:start] + f"\n    - {net}{middle} ( eco_fault_clock_buffer A )" + text[end:])
        nets = re.search(r"\nNETS (\d+) ;", text)
        text = text[:nets.start()] + f"\nNETS {int(nets.group(1)) + 1} ;" + text[nets.end():]
        end_nets = text.index("\nEND NETS")
        text = (text[:end_nets] + f"\n    - eco_fault_clock_net ( eco_fault_clock_buffer Y ) ( {flop} CLK ) + USE CLOCK ;"
                + text[end_nets:])
        buffer_added = True
        out = text.split("\n")
        print(f"eco fault: clock buffer between {net} and {flop}/CLK")
    open(args.out, "w").write("\n".join(out))
    print(f"eco fault: {moved} cells moved one site, clock buffer {'added' if buffer_added else 'not added'}, wrote {args.out}")


main()
