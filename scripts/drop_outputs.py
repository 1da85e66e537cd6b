#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {arguments.top} in {arguments.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Port list
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        if port not in names:
            sys.exit(f"drop_outputs: {arguments.top} has no port {port}")
        names.remove(port)

    # Declarations
    for port in arguments.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, found = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body, count=1)
        if not found:
            sys.exit(f"drop_outputs: {port} is not declared as an output of {arguments.top}")

    new_header = f"module {arguments.top}(" + ",\n    ".join(names) + ");"
    with open(arguments.output, "w") as output:
        output.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
