#!/usr/bin/env python3
"""Copy of a netlist with one scan flop cut out of its chain"""

import argparse
import re
import sys

import netlist


def say(text):
    print(f"break-chain: {text}", flush=True)


def connection(text, instance, pin):
    """Span of the net text on one pin of one instance"""
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
        if not match:
            raise netlist.NetlistError(f"instance {instance} not found")
        start = match.start()
    end = text.find(";", start)
    pin_start = text.find(f".{pin}(", start, end)
    if pin_start < 0:
        raise netlist.NetlistError(f"{instance} has no pin {pin}")
    net_start = pin_start + len(pin) + 2
    net_end = text.find(")", net_start)
    return net_start, net_end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    modules = netlist.read(args.netlist)
    chain = netlist.trace(modules[args.level]).chains[args.chain]
    if chain.error or chain.length <= args.position + 1:
        say(f"chain {args.chain} cannot be cut at {args.position}")
        sys.exit(1)

    # Feed the flop after the skipped one from the skipped flop's own scan input
    skipped = chain.elements[args.position]
    follower = chain.elements[args.position + 1]
    source_start, source_end = connection(text, skipped, "SI")
    net = text[source_start:source_end]
    target_start, target_end = connection(text, follower, "SI")
    say(f"chain {args.chain}: {follower} SI from {text[target_start:target_end]} to {net}, "
        f"so {skipped} leaves the chain")
    text = text[:target_start] + net + text[target_end:]
    with open(args.out, "w") as out:
        out.write(text)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
