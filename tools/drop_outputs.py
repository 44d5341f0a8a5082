#!/usr/bin/env python3
# Drop output ports from a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(args.top), text)
    if not start:
        sys.exit("drop_outputs: FAIL, no module %s in %s" % (args.top, args.netlist))
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # Turn each port into a wire, so that its driver stays and nothing reads it
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit("drop_outputs: FAIL, %s is no port of %s" % (port, args.top))
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit("drop_outputs: FAIL, no single output declaration of %s" % port)
        print("drop_outputs: %s is now a wire of %s" % (port, args.top))

    with open(args.out, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
